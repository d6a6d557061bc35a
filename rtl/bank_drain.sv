// Trie drain walker

module bank_drain
  import gbe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            start,
  output logic                            active,

  output logic [LEVELS-1:0]               read_enable,
  output logic [LEVELS-1:0][BUCKET_W-1:0] read_address,
  input  logic [LEVELS-1:0][2*ENTRY_W-1:0] read_data,

  input  logic [$clog2(BANK_OUT_DEPTH+1)-1:0] out_count,
  input  logic                            out_full,

  output logic                            push,
  output logic                            push_done,
  output logic [NODE_W-1:0]               push_node,
  output logic [KEY_W-1:0]                push_key,
  output logic [LEN_W-1:0]                push_length
);

  localparam int OUT_COUNT_W = $clog2(BANK_OUT_DEPTH+1);
  localparam int SLOT_W = BUCKET_W + 2;
  localparam int VALID_BIT = CHUNK_W + NODE_W;
  localparam int PARENT_LSB = CHUNK_W;

  logic                active_q;
  logic [SLOT_W-1:0]   slot_q;
  logic                issue;
  logic                finish;
  logic [OUT_COUNT_W:0] in_flight;

  logic                leaf_valid_q;
  logic [NODE_W-1:0]   leaf_node_q;

  logic                level3_valid_q;
  logic [NODE_W-1:0]   level3_node_q;
  logic                level3_way_q;
  logic [CHUNK_W-1:0]  level3_key_q;

  logic                level2_valid_q;
  logic [NODE_W-1:0]   level2_node_q;
  logic                level2_way_q;
  logic [2*CHUNK_W-1:0] level2_key_q;

  logic                level1_valid_q;
  logic [NODE_W-1:0]   level1_node_q;
  logic                level1_way_q;
  logic [3*CHUNK_W-1:0] level1_key_q;

  /* verilator lint_off UNUSEDSIGNAL */
  // Only the chunk, parent and leaf valid fields are needed to rebuild a key.
  logic [ENTRY_W-1:0]  leaf_entry;
  logic [ENTRY_W-1:0]  entry3;
  logic [ENTRY_W-1:0]  entry2;
  logic [ENTRY_W-1:0]  entry1;
  /* verilator lint_on UNUSEDSIGNAL */

  // Issue one level 4 slot while the output FIFO has room for every word in flight
  assign in_flight = (OUT_COUNT_W+1)'(out_count) + (OUT_COUNT_W+1)'(leaf_valid_q) + (OUT_COUNT_W+1)'(level3_valid_q)
                   + (OUT_COUNT_W+1)'(level2_valid_q) + (OUT_COUNT_W+1)'(level1_valid_q);
  assign issue = active_q && !slot_q[SLOT_W-1] && (in_flight < (OUT_COUNT_W+1)'(BANK_OUT_DEPTH));

  // Send the done word once the walk has left the pipeline
  assign finish = active_q && slot_q[SLOT_W-1] && !leaf_valid_q && !level3_valid_q && !level2_valid_q && !level1_valid_q && !out_full;

  // Pick the leaf and its ancestors
  assign leaf_entry = leaf_node_q[0] ? read_data[3][2*ENTRY_W-1:ENTRY_W] : read_data[3][ENTRY_W-1:0];
  assign entry3 = level3_way_q ? read_data[2][2*ENTRY_W-1:ENTRY_W] : read_data[2][ENTRY_W-1:0];
  assign entry2 = level2_way_q ? read_data[1][2*ENTRY_W-1:ENTRY_W] : read_data[1][ENTRY_W-1:0];
  assign entry1 = level1_way_q ? read_data[0][2*ENTRY_W-1:ENTRY_W] : read_data[0][ENTRY_W-1:0];

  // Read each level at the parent bucket
  assign read_enable[3] = issue;
  assign read_address[3] = slot_q[NODE_W-1:1];
  assign read_enable[2] = leaf_valid_q && leaf_entry[VALID_BIT];
  assign read_address[2] = leaf_entry[PARENT_LSB+1 +: BUCKET_W];
  assign read_enable[1] = level3_valid_q;
  assign read_address[1] = entry3[PARENT_LSB+1 +: BUCKET_W];
  assign read_enable[0] = level2_valid_q;
  assign read_address[0] = entry2[PARENT_LSB+1 +: BUCKET_W];

  // Return the rebuilt key
  assign active = active_q;
  assign push = level1_valid_q || finish;
  assign push_done = !level1_valid_q;
  assign push_node = level1_node_q;
  assign push_key = {level1_key_q, entry1[CHUNK_W-1:0]};
  assign push_length = entry1[PARENT_LSB +: LEN_W];

  // Step through the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      slot_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      slot_q <= '0;
    end else begin
      if (finish) begin
        active_q <= 1'b0;
      end
      if (issue) begin
        slot_q <= slot_q + 1'b1;
      end
    end
  end

  // Move the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid_q <= 1'b0;
      level3_valid_q <= 1'b0;
      level2_valid_q <= 1'b0;
      level1_valid_q <= 1'b0;
    end else begin
      leaf_valid_q <= issue;
      level3_valid_q <= leaf_valid_q && leaf_entry[VALID_BIT];
      level2_valid_q <= level3_valid_q;
      level1_valid_q <= level2_valid_q;
    end
  end

  // Collect chunks on the way up
  always_ff @(posedge clk) begin
    if (issue) begin
      leaf_node_q <= slot_q[NODE_W-1:0];
    end
    if (leaf_valid_q) begin
      level3_node_q <= leaf_node_q;
      level3_way_q <= leaf_entry[PARENT_LSB];
      level3_key_q <= leaf_entry[CHUNK_W-1:0];
    end
    if (level3_valid_q) begin
      level2_node_q <= level3_node_q;
      level2_way_q <= entry3[PARENT_LSB];
      level2_key_q <= {level3_key_q, entry3[CHUNK_W-1:0]};
    end
    if (level2_valid_q) begin
      level1_node_q <= level2_node_q;
      level1_way_q <= entry2[PARENT_LSB];
      level1_key_q <= {level2_key_q, entry2[CHUNK_W-1:0]};
    end
  end

endmodule
