// Register port front end

module top_csr_front (
  input  logic        csr_clk,
  input  logic        rst_n,
  input  logic        ack_clear_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        request_toggle,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  output logic        front_in_reset,
  input  logic        acknowledge_toggle,
  input  logic        core_in_reset,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_WAIT,
    FRONT_RETRY,
    FRONT_ACK
  } front_state_t;

  front_state_t state;
  logic         acknowledge_sync;
  logic         core_reset_seen;
  logic         toggles_agree;
  logic         issue;

  // Synchronize the core toggle and reset flag
  sync_cell u_acknowledge_sync (
    .clk (csr_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  sync_cell u_core_reset_sync (
    .clk (csr_clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  // Raise the reset flag a cycle before the request toggle clears
  always_ff @(posedge csr_clk) begin
    front_in_reset <= !ack_clear_n;
  end

  // Start an access only with the toggles settled and both sides running
  assign toggles_agree = (request_toggle == acknowledge_sync);
  assign issue = ((state == FRONT_IDLE && csr_req) || state == FRONT_RETRY) && !core_reset_seen && toggles_agree;

  always_ff @(posedge csr_clk) begin
    if (!rst_n || core_reset_seen) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (issue && state == FRONT_IDLE) begin
      held_write <= csr_write;
      held_addr <= csr_addr;
      held_wdata <= csr_wdata;
    end
  end

  // Track the access
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      state <= FRONT_IDLE;
    end else begin
      case (state)
        FRONT_IDLE: begin
          if (issue) begin
            state <= FRONT_WAIT;
          end
        end
        FRONT_WAIT: begin
          if (core_reset_seen) begin
            state <= FRONT_RETRY;
          end else if (toggles_agree) begin
            state <= FRONT_ACK;
          end
        end
        FRONT_RETRY: begin
          if (issue) begin
            state <= FRONT_WAIT;
          end
        end
        default: begin
          if (!csr_req) begin
            state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the handshake from registers
  always_ff @(posedge csr_clk) begin
    if (!ack_clear_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else if (state == FRONT_WAIT && !core_reset_seen && toggles_agree) begin
      csr_ack <= 1'b1;
      csr_rdata <= core_rdata;
    end else if (state == FRONT_ACK && !csr_req) begin
      csr_ack <= 1'b0;
    end
  end

endmodule
