// Aggregator dispatch and query control

module agg_control
  import gbe_pkg::*;
#(
  localparam int WORD_W = 209
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                head_valid,
  input  logic [1:0]          head_kind,
  input  logic [KEY_W-1:0]    head_key,
  input  logic [LEN_W-1:0]    head_length,
  input  logic [MEAS_A_W-1:0] head_measure_a,
  input  logic [MEAS_B_W-1:0] head_measure_b,
  input  logic [1:0]          head_reason,
  input  logic [2:0]          head_level,
  output logic                pop,
  output logic                row_load,
  output logic                key_load,

  input  logic                accept_ready,
  input  logic                direct_room,
  input  logic                result_valid,
  output logic                direct_load,
  output logic [WORD_W-1:0]   direct_word,

  input  logic                ctl_flush,
  output logic                ctl_flush_done,
  output logic                ctl_idle,

  input  logic                input_busy,
  input  logic                combine_busy,
  input  logic                accum_busy,
  input  logic                output_busy,
  input  logic                sweeping
);

  logic                 hold;
  logic                 spill_pop;
  logic                 done_pop;
  logic                 flush_busy;
  logic                 flush_finish;
  logic [1:0]           done_count;
  logic                 end_pending;
  logic                 end_load;
  logic [31:0]          query_rows;
  logic [31:0]          query_spills;
  logic [31:0]          query_groups;
  logic [WORD_W-1:0]    spill_word;
  logic [WORD_W-1:0]    end_word;

  // Stop popping while the SRAMs clear, a flush runs or the query closes
  assign hold = sweeping || ctl_flush || flush_busy || end_pending;

  // Pop the head when its path can take it
  always_comb begin
    pop = 1'b0;
    if (head_valid && !hold) begin
      case (head_kind)
        RET_UPDATE: pop = accept_ready;
        RET_KEY:    pop = accept_ready;
        RET_SPILL:  pop = direct_room && !result_valid;
        default:    pop = 1'b1;
      endcase
    end
  end

  assign row_load = pop && (head_kind == RET_UPDATE);
  assign key_load = pop && (head_kind == RET_KEY);
  assign spill_pop = pop && (head_kind == RET_SPILL);
  assign done_pop = pop && (head_kind == RET_DONE);

  // Spill word
  assign spill_word = WORD_W'({head_level, head_reason, head_measure_b, head_measure_a, head_length, head_key, OUT_SPILL});

  // End-of-query word once every result is on the output path
  assign end_load = end_pending && !combine_busy && !accum_busy && direct_room;
  assign end_word = WORD_W'({query_groups, query_spills, query_rows, OUT_EOQ});

  assign direct_load = spill_pop || end_load;
  assign direct_word = end_load ? end_word : spill_word;

  // Count the query
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      end_pending <= 1'b0;
      query_rows <= '0;
      query_spills <= '0;
      query_groups <= '0;
    end else if (end_load) begin
      end_pending <= 1'b0;
      query_rows <= '0;
      query_spills <= '0;
      query_groups <= '0;
    end else begin
      if (done_pop) begin
        done_count <= done_count + 1'b1;
        if (done_count == 2'd3) begin
          end_pending <= 1'b1;
        end
      end
      if (row_load || spill_pop) begin
        query_rows <= query_rows + 1'b1;
      end
      if (spill_pop) begin
        query_spills <= query_spills + 1'b1;
      end
      if (key_load) begin
        query_groups <= query_groups + 1'b1;
      end
    end
  end

  // Flush and its done pulse
  assign flush_finish = flush_busy && !combine_busy && !accum_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
      ctl_flush_done <= 1'b0;
    end else begin
      if (ctl_flush) begin
        flush_busy <= 1'b1;
      end else if (flush_finish) begin
        flush_busy <= 1'b0;
      end
      ctl_flush_done <= flush_finish && !ctl_flush;
    end
  end

  // Idle with nothing in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= !(hold || input_busy || combine_busy || accum_busy || output_busy);
    end
  end

endmodule
