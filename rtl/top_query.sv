// Query control

module top_query
  import gbe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              row_taken,
  input  logic              row_last,
  input  logic              aggregator_credit,
  input  logic [BANKS-1:0]  bank_idle,
  input  logic              aggregator_idle,
  input  logic              flush_done,
  input  logic              query_done,
  output logic              ctl_flush,
  output logic [BANKS-1:0]  ctl_drain,
  output logic [BANKS-1:0]  ctl_clear,
  output logic [2:0]        phase,
  output logic              busy
);

  // Rows in flight are bounded by the buffers between the pins and the
  // aggregator input, about 130 in all.
  localparam int FLIGHT_W = 9;
  localparam int SETTLE_W = 3;

  logic [BANKS-1:0]    bank_idle_q;
  logic                aggregator_idle_q;
  logic                flush_done_q;
  logic                query_done_q;
  logic [FLIGHT_W-1:0] in_flight;
  logic [SETTLE_W-1:0] settle;
  logic                counting;
  logic                settled;
  logic [2:0]          phase_next;

  // Register partition status at the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_idle_q <= '0;
      aggregator_idle_q <= 1'b0;
      flush_done_q <= 1'b0;
      query_done_q <= 1'b0;
    end else begin
      bank_idle_q <= bank_idle;
      aggregator_idle_q <= aggregator_idle;
      flush_done_q <= flush_done;
      query_done_q <= query_done;
    end
  end

  // Count rows taken against aggregator credits
  assign counting = (phase == PHASE_RUN) || (phase == PHASE_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n || !counting) begin
      in_flight <= '0;
    end else if (row_taken != aggregator_credit) begin
      in_flight <= row_taken ? in_flight + 1'b1 : in_flight - 1'b1;
    end
  end

  // Ignore idle for a few cycles after reset and after a clear command,
  // because a partition needs up to four cycles to lower ctl_idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '1;
    end else if (phase_next == PHASE_CLEAR && phase != PHASE_CLEAR) begin
      settle <= '1;
    end else if (!settled) begin
      settle <= settle - 1'b1;
    end
  end

  assign settled = (settle == '0);

  // Step through the phases
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_INIT: begin
        if (settled && (&bank_idle_q) && aggregator_idle_q) begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_RUN: begin
        if (row_last) begin
          phase_next = PHASE_WAIT;
        end
      end
      PHASE_WAIT: begin
        if (in_flight == '0) begin
          phase_next = PHASE_FLUSH;
        end
      end
      PHASE_FLUSH: begin
        if (flush_done_q) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (query_done_q) begin
          phase_next = PHASE_CLEAR;
        end
      end
      PHASE_CLEAR: begin
        if (settled && (&bank_idle_q)) begin
          phase_next = PHASE_RUN;
        end
      end
      default: begin
        phase_next = PHASE_INIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_INIT;
    end else begin
      phase <= phase_next;
    end
  end

  // Pulse the commands on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_flush <= 1'b0;
      ctl_drain <= '0;
      ctl_clear <= '0;
    end else begin
      ctl_flush <= (phase == PHASE_WAIT) && (phase_next == PHASE_FLUSH);
      ctl_drain <= {BANKS{(phase == PHASE_FLUSH) && (phase_next == PHASE_DRAIN)}};
      ctl_clear <= {BANKS{(phase == PHASE_DRAIN) && (phase_next == PHASE_CLEAR)}};
    end
  end

  assign busy = (phase != PHASE_RUN) || (in_flight != '0);

endmodule
