// Core registers

module top_csr_core
  import gbe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flag_set_n,
  input  logic        request_toggle,
  input  logic        held_write,
  input  logic [15:0] held_addr,
  input  logic [31:0] held_wdata,
  input  logic        front_in_reset,
  output logic        acknowledge_toggle,
  output logic        core_in_reset,
  output logic [31:0] read_data,
  input  logic [2:0]  phase,
  input  logic        busy,
  input  logic        row_event,
  input  logic        spill_event,
  input  logic        result_event,
  input  logic        end_event,
  output logic        enable_next
);

  localparam int ACK_CLEAR_DELAY = 4;

  logic        request_sync;
  logic [ACK_CLEAR_DELAY-1:0] reset_age;
  logic        acknowledge_clear;
  logic        front_reset_seen;
  logic        access;
  logic        write_access;
  logic        enable;
  logic [31:0] rows;
  logic [31:0] spills;
  logic [31:0] groups;
  logic [31:0] queries;
  logic [31:0] read_value;
  logic [7:0]  revision_low;
  logic [7:0]  revision_high;
  logic [7:0]  revision;

  // Synchronize the front end toggle and reset flag
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  sync_cell u_front_reset_sync (
    .clk (clk),
    .d   (front_in_reset),
    .q   (front_reset_seen)
  );

  // Raise the reset flag from the synchronizer output, in the cycle in which
  // the core enters reset.
  always_ff @(posedge clk) begin
    core_in_reset <= !flag_set_n;
  end

  // The front end must see the flag before the cleared acknowledge toggle.
  // The toggle is cleared ACK_CLEAR_DELAY + 1 cycles after the flag rises,
  // and no access is performed until that clear has ended. Both bits cross
  // into csr_clk with their paths bounded to one core period, so the flag
  // arrives at least ACK_CLEAR_DELAY periods ahead, less the skew of their
  // launch registers, in any layout that meets the bound.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[ACK_CLEAR_DELAY-2:0], core_in_reset};
  end

  assign acknowledge_clear = reset_age[ACK_CLEAR_DELAY-1];

  // Detect the access cycle
  assign access = rst_n && !acknowledge_clear && !front_reset_seen && (request_sync != acknowledge_toggle);
  assign write_access = access && held_write;

  always_ff @(posedge clk) begin
    if (acknowledge_clear || front_reset_seen) begin
      acknowledge_toggle <= 1'b0;
    end else if (access) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Control register
  assign enable_next = (write_access && held_addr == REG_CTRL) ? held_wdata[0] : enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  // Event counters, write to clear
  top_csr_counter u_rows (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_access && held_addr == REG_ROWS),
    .event_pulse (row_event),
    .value (rows)
  );

  top_csr_counter u_spills (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_access && held_addr == REG_SPILLS),
    .event_pulse (spill_event),
    .value (spills)
  );

  top_csr_counter u_groups (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_access && held_addr == REG_GROUPS),
    .event_pulse (result_event),
    .value (groups)
  );

  top_csr_counter u_queries (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_access && held_addr == REG_QUERIES),
    .event_pulse (end_event),
    .value (queries)
  );

  // Revision field of CONFIG. Each bit has a tie cell of each value side by
  // side, and the one that REVISION names drives the read select, so that a
  // later revision is set by a change of metal and vias alone
  // (specification, section Spare cells).
  for (genvar i = 0; i < 8; i++) begin : g_revision
    TIELOx1_ASAP7_75t_R u_rev_lo (.L (revision_low[i]));
    TIEHIx1_ASAP7_75t_R u_rev_hi (.H (revision_high[i]));
    if (REVISION[i]) begin : g_high
      assign revision[i] = revision_high[i];
    end else begin : g_low
      assign revision[i] = revision_low[i];
    end
  end

  // Select the read value
  always_comb begin
    case (held_addr)
      REG_CTRL: read_value = {31'd0, enable};
      REG_STATUS: read_value = {23'd0, busy, 5'd0, phase};
      REG_ROWS: read_value = rows;
      REG_SPILLS: read_value = spills;
      REG_GROUPS: read_value = groups;
      REG_QUERIES: read_value = queries;
      REG_CONFIG: read_value = {16'd0, revision, 8'(COMBINE_DEPTH)};
      default: read_value = '0;
    endcase
  end

  // Hold the answer for the front end
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= held_write ? '0 : read_value;
    end
  end

endmodule
