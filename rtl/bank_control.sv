// Bank clear, drain and idle control

module bank_control
  import gbe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ctl_drain,
  input  logic                ctl_clear,
  output logic                ctl_idle,

  input  logic                input_busy,
  input  logic                levels_busy,
  input  logic                output_busy,
  input  logic                drain_active,

  output logic                drain_start,
  output logic                clear_active,
  output logic [BUCKET_W-1:0] clear_address,
  output logic                rows_blocked
);

  logic drain_q;
  logic clear_q;
  logic drain_pending_q;
  logic clear_pending_q;
  logic clear_active_q;
  logic [BUCKET_W-1:0] sweep_q;
  logic quiet;
  logic clear_start;

  // Register the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      drain_q <= ctl_drain;
      clear_q <= ctl_clear;
    end
  end

  // Start a sweep once the levels are empty
  // The clear is pending from reset, so the sweep after reset needs no command.
  assign quiet = !levels_busy && !drain_active && !clear_active_q;
  assign drain_start = drain_pending_q && quiet;
  assign clear_start = clear_pending_q && !drain_pending_q && quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending_q <= 1'b0;
      clear_pending_q <= 1'b1;
    end else begin
      drain_pending_q <= drain_q || (drain_pending_q && !drain_start);
      clear_pending_q <= clear_q || (clear_pending_q && !clear_start);
    end
  end

  // Write zeros to every bucket
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b0;
      sweep_q <= '0;
    end else begin
      if (clear_start) begin
        clear_active_q <= 1'b1;
      end else if (sweep_q == '1) begin
        clear_active_q <= 1'b0;
      end
      if (clear_active_q) begin
        sweep_q <= sweep_q + 1'b1;
      end
    end
  end

  assign clear_active = clear_active_q;
  assign clear_address = sweep_q;

  // Hold rows back around every sweep
  assign rows_blocked = drain_pending_q || drain_active || clear_pending_q || clear_active_q;

  // Report idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= !(drain_q || clear_q || rows_blocked || input_busy || levels_busy || output_busy);
    end
  end

endmodule
