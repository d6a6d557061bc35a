// Bank return merge

module top_merge
  import gbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BANKS-1:0]    ret_avail,
  output logic [BANKS-1:0]    ret_grant,
  input  logic [BANKS-1:0]    ret_valid,
  input  logic [1:0]            ret_kind [BANKS],
  input  logic [NODE_W-1:0]     ret_node [BANKS],
  input  logic [KEY_W-1:0]      ret_key [BANKS],
  input  logic [LEN_W-1:0]      ret_length [BANKS],
  input  logic [MEAS_A_W-1:0]   ret_measure_a [BANKS],
  input  logic [MEAS_B_W-1:0]   ret_measure_b [BANKS],
  input  logic [1:0]            ret_reason [BANKS],
  input  logic [2:0]            ret_level [BANKS],
  input  logic                  aggregator_credit,
  output logic                  aggregator_credit_q,
  output logic                  in_valid,
  output logic [1:0]            in_kind,
  output logic [CODE_W-1:0]     in_code,
  output logic [KEY_W-1:0]      in_key,
  output logic [LEN_W-1:0]      in_length,
  output logic [MEAS_A_W-1:0]   in_measure_a,
  output logic [MEAS_B_W-1:0]   in_measure_b,
  output logic [1:0]            in_reason,
  output logic [2:0]            in_level
);

  localparam int WORD_W = 2 + NODE_W + KEY_W + LEN_W + MEAS_A_W + MEAS_B_W + 2 + 3;
  localparam int INDEX_W = $clog2(BANKS);
  localparam int AVAIL_W = $clog2(BANK_OUT_DEPTH + 1);
  localparam int CREDIT_W = $clog2(AGG_IN_DEPTH + 1);

  logic [BANKS-1:0]    avail_q;
  logic [BANKS-1:0]    requesting;
  logic [CREDIT_W-1:0] credit;
  logic [INDEX_W-1:0]  last;
  logic [INDEX_W-1:0]  upper_index;
  logic [INDEX_W-1:0]  lowest_index;
  logic                found_upper;
  logic                found_any;
  logic [INDEX_W-1:0]  pick;
  logic                granting;
  logic [WORD_W-1:0]   word [BANKS];
  logic                pair_valid [2];
  logic [WORD_W:0]     pair_word [2];
  logic [WORD_W+1:0]   merged;
  logic [NODE_W-1:0]   merged_node;

  // Register the pulses at the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_q <= '0;
      aggregator_credit_q <= 1'b0;
    end else begin
      avail_q <= ret_avail;
      aggregator_credit_q <= aggregator_credit;
    end
  end

  // Count words waiting in each bank
  for (genvar index = 0; index < BANKS; index++) begin : g_avail
    logic [AVAIL_W-1:0] available;
    logic               granted;

    assign granted = granting && (pick == INDEX_W'(index));
    assign requesting[index] = (available != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        available <= '0;
      end else if (avail_q[index] != granted) begin
        available <= granted ? available - 1'b1 : available + 1'b1;
      end
    end
  end

  // Count aggregator input credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_W'(AGG_IN_DEPTH);
    end else if (aggregator_credit_q != granting) begin
      credit <= granting ? credit - 1'b1 : credit + 1'b1;
    end
  end

  // Pick round robin, starting after the last grant
  always_comb begin
    found_upper = 1'b0;
    found_any = 1'b0;
    upper_index = '0;
    lowest_index = '0;
    for (int index = BANKS - 1; index >= 0; index--) begin
      if (requesting[index]) begin
        found_any = 1'b1;
        lowest_index = INDEX_W'(index);
        if (INDEX_W'(index) > last) begin
          found_upper = 1'b1;
          upper_index = INDEX_W'(index);
        end
      end
    end
  end

  assign pick = found_upper ? upper_index : lowest_index;
  assign granting = found_any && (credit != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_grant <= '0;
      last <= '0;
    end else begin
      for (int index = 0; index < BANKS; index++) begin
        ret_grant[index] <= granting && (pick == INDEX_W'(index));
      end
      if (granting) begin
        last <= pick;
      end
    end
  end

  // Bundle each return word
  for (genvar index = 0; index < BANKS; index++) begin : g_word
    assign word[index] = {ret_kind[index], ret_node[index], ret_key[index], ret_length[index],
                          ret_measure_a[index], ret_measure_b[index], ret_reason[index], ret_level[index]};
  end

  // Merge in two registered levels
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    top_merge_stage #(
      .WIDTH (WORD_W)
    ) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .left_valid  (ret_valid[2*pair]),
      .left_word   (word[2*pair]),
      .right_valid (ret_valid[2*pair+1]),
      .right_word  (word[2*pair+1]),
      .out_valid   (pair_valid[pair]),
      .out_word    (pair_word[pair])
    );
  end

  top_merge_stage #(
    .WIDTH (WORD_W + 1)
  ) u_final (
    .clk         (clk),
    .rst_n       (rst_n),
    .left_valid  (pair_valid[0]),
    .left_word   (pair_word[0]),
    .right_valid (pair_valid[1]),
    .right_word  (pair_word[1]),
    .out_valid   (in_valid),
    .out_word    (merged)
  );

  // Form the group code from the stage sides
  assign {in_code[CODE_W-1:NODE_W], in_kind, merged_node, in_key, in_length,
          in_measure_a, in_measure_b, in_reason, in_level} = merged;
  assign in_code[NODE_W-1:0] = merged_node;

endmodule
