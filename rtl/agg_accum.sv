// Accumulator update

module agg_accum
  import gbe_pkg::*;
#(
  parameter int DEPTH = COMBINE_DEPTH,
  localparam int QUEUE_DEPTH = DEPTH + 1,
  localparam int QUEUE_COUNT_W = $clog2(DEPTH + 2),
  localparam int RESULT_W = 209
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     evict_push,
  input  logic                     evict_drain,
  input  logic [CODE_W-1:0]        evict_code,
  input  logic [ACC_W-1:0]         evict_payload,
  output logic [QUEUE_COUNT_W-1:0] queue_count,

  input  logic                     result_room,
  output logic                     result_issue,
  output logic                     result_valid,
  output logic [RESULT_W-1:0]      result_word,

  output logic                     sweeping,
  output logic                     busy
);

  localparam int RAMS = 8;
  localparam int QUEUE_W = 1 + CODE_W + ACC_W;

  logic [QUEUE_W-1:0]   queue_head;
  logic                 queue_empty;
  logic                 head_drain;
  logic [CODE_W-1:0]    head_code;
  logic [ACC_W-1:0]     head_payload;
  logic [2:0]           head_ram;
  logic [7:0]           head_address;
  logic                 issue;

  logic                 r1_valid;
  logic                 r1_drain;
  logic [CODE_W-1:0]    r1_code;
  logic [ACC_W-1:0]     r1_payload;

  logic                 r2_valid;
  logic                 r2_drain;
  logic [CODE_W-1:0]    r2_code;
  logic [ACC_W-1:0]     r2_payload;
  logic [ACC_W-1:0]     r2_stored;

  logic                 r3_valid;
  logic                 r3_drain;
  logic [CODE_W-1:0]    r3_code;
  logic [KEY_W-1:0]     r3_key;
  logic [LEN_W-1:0]     r3_length;
  logic [ACC_W-1:0]     r3_value;
  logic [2:0]           r3_ram;
  logic [7:0]           r3_address;

  logic [7:0]           sweep_address;
  logic                 r1_clk;
  logic                 r2_clk;
  logic                 r3_clk;

  logic [RAMS-1:0]      ram_enable;
  logic [RAMS-1:0]      ram_write;
  logic [7:0]           ram_address [RAMS];
  logic [ACC_W-1:0]     ram_write_data;
  logic [ACC_W-1:0]     ram_read_data [RAMS];

  // Merge two partials
  function automatic logic [ACC_W-1:0] merge(
    input logic [ACC_W-1:0] stored,
    input logic [ACC_W-1:0] partial
  );
    logic [COUNT_W:0]   count;
    logic [SUM_W-1:0]   sum;
    logic [MAX_W-1:0]   maximum;
    count = {1'b0, stored[COUNT_W-1:0]} + {1'b0, partial[COUNT_W-1:0]};
    if (count[COUNT_W]) begin
      count[COUNT_W-1:0] = '1;
    end
    sum = stored[COUNT_W +: SUM_W] + partial[COUNT_W +: SUM_W];
    maximum = stored[COUNT_W+SUM_W +: MAX_W];
    if ($signed(partial[COUNT_W+SUM_W +: MAX_W]) > $signed(maximum)) begin
      maximum = partial[COUNT_W+SUM_W +: MAX_W];
    end
    return {maximum, sum, count[COUNT_W-1:0]};
  endfunction

  // Eviction queue
  agg_fifo #(
    .WIDTH (QUEUE_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (evict_push),
    .push_data ({evict_drain, evict_code, evict_payload}),
    .pop       (issue),
    .head      (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  assign {head_drain, head_code, head_payload} = queue_head;
  assign head_ram = head_code[3:1];
  assign head_address = {head_code[10:9], head_code[8:4], head_code[0]};

  // Issue the head read unless its RAM is written or its code is in flight.
  // A code in the write stage needs no compare, as its write holds off any
  // read of the same RAM.
  assign issue = !queue_empty
                 && !sweeping
                 && !(r3_valid && (r3_ram == head_ram))
                 && !(r1_valid && (r1_code == head_code))
                 && !(r2_valid && (r2_code == head_code))
                 && (!head_drain || result_room);

  assign result_issue = issue && head_drain;

  // Read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= issue;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_drain <= head_drain;
    r1_code <= head_code;
    r1_payload <= head_payload;
  end

  // Capture the addressed RAM, which holds its data for this cycle only
  clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_drain <= r1_drain;
    r2_code <= r1_code;
    r2_payload <= r1_payload;
    r2_stored <= ram_read_data[r1_code[3:1]];
  end

  // Merge, or keep the stored value for a result
  clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_drain <= r2_drain;
    r3_code <= r2_code;
    r3_key <= r2_payload[KEY_W-1:0];
    r3_length <= r2_payload[KEY_W +: LEN_W];
    r3_value <= r2_drain ? r2_stored : merge(r2_stored, r2_payload);
  end

  assign r3_ram = r3_code[3:1];
  assign r3_address = {r3_code[10:9], r3_code[8:4], r3_code[0]};

  // Clear sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Drive the RAM ports, write before read
  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      if (sweeping) begin
        ram_enable[ram] = 1'b1;
        ram_write[ram] = 1'b1;
        ram_address[ram] = sweep_address;
      end else if (r3_valid && (r3_ram == 3'(ram))) begin
        ram_enable[ram] = 1'b1;
        ram_write[ram] = 1'b1;
        ram_address[ram] = r3_address;
      end else begin
        ram_enable[ram] = issue && (head_ram == 3'(ram));
        ram_write[ram] = 1'b0;
        ram_address[ram] = head_address;
      end
    end
  end

  assign ram_write_data = (sweeping || r3_drain) ? ACC_EMPTY : r3_value;

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    sram_256x128 u_ram (
      .clk        (clk),
      .enable     (ram_enable[ram]),
      .write      (ram_write[ram]),
      .address    (ram_address[ram]),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[ram])
    );
  end

  // Result word
  assign result_valid = r3_valid && r3_drain;
  assign result_word = {r3_value[COUNT_W+SUM_W +: MAX_W],
                        r3_value[COUNT_W +: SUM_W],
                        r3_value[COUNT_W-1:0],
                        r3_code,
                        r3_length,
                        r3_key,
                        OUT_RESULT};

  assign busy = !queue_empty || r1_valid || r2_valid || r3_valid || sweeping;

endmodule
