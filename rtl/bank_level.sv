// Trie level

module bank_level
  import gbe_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    clear_active,
  input  logic [BUCKET_W-1:0]     clear_address,
  input  logic                    drain_read,
  input  logic [BUCKET_W-1:0]     drain_address,
  output logic [2*ENTRY_W-1:0]    read_data,

  input  logic                    up_valid,
  output logic                    up_block,
  input  logic [KEY_W-1:0]        up_key,
  input  logic [LEN_W-1:0]        up_length,
  input  logic [MEAS_A_W-1:0]     up_measure_a,
  input  logic [MEAS_B_W-1:0]     up_measure_b,
  input  logic [NODE_W-1:0]       up_parent,
  input  logic [1:0]              up_walk,
  input  logic [2:0]              up_spill_level,

  output logic                    down_valid,
  input  logic                    down_block,
  output logic [KEY_W-1:0]        down_key,
  output logic [LEN_W-1:0]        down_length,
  output logic [MEAS_A_W-1:0]     down_measure_a,
  output logic [MEAS_B_W-1:0]     down_measure_b,
  output logic [NODE_W-1:0]       down_node,
  output logic [1:0]              down_walk,
  output logic [2:0]              down_spill_level,

  output logic                    busy
);

  // Walk states: bit 1 marks a spilled row and bit 0 then holds the spill reason
  localparam logic [1:0] WALK_SEARCH = 2'd0;
  localparam logic [1:0] WALK_INSERT = 2'd1;
  localparam logic [1:0] WALK_SPILL_FULL = 2'd2;

  localparam int CHUNK_LSB = CHUNK_W * (LEVEL - 1);
  localparam int VALID_BIT = CHUNK_W + NODE_W;
  localparam logic [BUCKET_W-1:0] WAY_MASK = level_hash(LEVEL, NODE_W'(1), CHUNK_W'(0));

  logic [CHUNK_W-1:0]    up_chunk;
  logic [BUCKET_W-1:0]   read_address;
  logic                  hold;
  logic                  accept;
  logic                  leave;
  logic                  read_enable;

  logic                  valid_q;
  logic [KEY_W-1:0]      key_q;
  logic [LEN_W-1:0]      length_q;
  logic [MEAS_A_W-1:0]   measure_a_q;
  logic [MEAS_B_W-1:0]   measure_b_q;
  logic [NODE_W-1:0]     parent_q;
  logic [1:0]            walk_q;
  logic [2:0]            spill_level_q;
  logic [BUCKET_W-1:0]   bucket_q;

  logic                  held_q;
  logic [2*ENTRY_W-1:0]  held_data_q;
  logic                  write_q;
  logic [BUCKET_W-1:0]   write_bucket_q;
  logic [2*ENTRY_W-1:0]  write_data_q;

  logic                  sram_enable;
  logic                  sram_write;
  logic [BUCKET_W-1:0]   sram_address;
  logic [2*ENTRY_W-1:0]  sram_write_data;

  logic                  bypass;
  logic [2*ENTRY_W-1:0]  bucket_data;
  logic [ENTRY_W-1:0]    way0;
  logic [ENTRY_W-1:0]    way1;
  logic [CHUNK_W-1:0]    chunk;
  logic [ENTRY_W-1:0]    new_entry;
  logic [2*ENTRY_W-1:0]  updated_data;
  logic                  searching;
  logic                  match0;
  logic                  match1;
  logic                  hit;
  logic                  has_free;
  logic                  way;
  logic                  insert;
  logic                  spill;

  // Hash the bucket of the arriving row
  // The hash is linear in the parent, so the late way bit of the level above
  // enters as one XOR after the rest is formed from registered fields.
  assign up_chunk = up_key[CHUNK_LSB +: CHUNK_W];
  assign read_address = level_hash(LEVEL, {up_parent[NODE_W-1:1], 1'b0}, up_chunk) ^ (up_parent[0] ? WAY_MASK : '0);

  // Hand rows along
  assign hold = valid_q && down_block;
  assign up_block = write_q || hold;
  assign accept = up_valid && !up_block;
  assign leave = valid_q && !hold;
  assign read_enable = accept && !up_walk[1];

  // Drive the single port
  // A write takes the port for one cycle, and the row behind waits for it
  // through up_block.
  assign sram_enable = clear_active || drain_read || write_q || read_enable;
  assign sram_write = clear_active || write_q;
  assign sram_address = clear_active ? clear_address
                      : drain_read ? drain_address
                      : write_q ? write_bucket_q
                      : read_address;
  assign sram_write_data = clear_active ? '0 : write_data_q;

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // Merge held and bypassed data
  // A row that read the bucket one cycle before the write of the row ahead
  // lands takes the written bucket from the write register instead.
  assign bypass = write_q && (write_bucket_q == bucket_q);
  assign bucket_data = held_q ? held_data_q
                     : bypass ? write_data_q
                     : read_data;
  assign way0 = bucket_data[ENTRY_W-1:0];
  assign way1 = bucket_data[2*ENTRY_W-1:ENTRY_W];

  // Compare both ways
  assign chunk = key_q[CHUNK_LSB +: CHUNK_W];
  assign searching = (walk_q == WALK_SEARCH);
  assign match0 = searching && way0[VALID_BIT] && (way0[VALID_BIT-1:0] == {parent_q, chunk});
  assign match1 = searching && way1[VALID_BIT] && (way1[VALID_BIT-1:0] == {parent_q, chunk});
  assign hit = match0 || match1;
  assign has_free = !way0[VALID_BIT] || !way1[VALID_BIT];

  // Select the node
  assign way = !match0 && (match1 || way0[VALID_BIT]);
  assign insert = !walk_q[1] && !hit && has_free;
  assign spill = !walk_q[1] && !hit && !has_free;

  // Build the new bucket in the lowest free way
  assign new_entry = {6'd0, 1'b1, parent_q, chunk};
  assign updated_data = way0[VALID_BIT] ? {new_entry, way0} : {way1, new_entry};

  // Pass the row on
  assign down_valid = valid_q;
  assign down_key = key_q;
  assign down_length = length_q;
  assign down_measure_a = measure_a_q;
  assign down_measure_b = measure_b_q;
  assign down_node = {bucket_q, way};
  assign down_walk = walk_q[1] ? walk_q
                   : spill ? WALK_SPILL_FULL
                   : insert ? WALK_INSERT
                   : WALK_SEARCH;
  assign down_spill_level = spill ? 3'(LEVEL) : spill_level_q;

  assign busy = valid_q || write_q;

  // Track the stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      held_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      valid_q <= hold || accept;
      held_q <= hold;
      write_q <= leave && insert;
    end
  end

  // Load the arriving row
  always_ff @(posedge clk) begin
    if (accept) begin
      key_q <= up_key;
      length_q <= up_length;
      measure_a_q <= up_measure_a;
      measure_b_q <= up_measure_b;
      parent_q <= up_parent;
      walk_q <= up_walk;
      spill_level_q <= up_spill_level;
      bucket_q <= read_address;
    end
  end

  // Keep the bucket while the row waits
  // The SRAM output is valid only in the cycle after the read, so a waiting
  // row keeps its merged bucket here.
  always_ff @(posedge clk) begin
    if (hold) begin
      held_data_q <= bucket_data;
    end
  end

  // Stage the write for the next cycle
  always_ff @(posedge clk) begin
    if (leave) begin
      write_bucket_q <= bucket_q;
      write_data_q <= updated_data;
    end
  end

endmodule
