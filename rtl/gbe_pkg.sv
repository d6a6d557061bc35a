// Group-by engine definitions

package gbe_pkg;

  // Row fields
  localparam int KEY_W = 64;
  localparam int LEN_W = 4;
  localparam int MEAS_A_W = 64;
  localparam int MEAS_B_W = 32;
  localparam int ROW_W = 192;
  localparam int OUT_W = 256;
  localparam int OUT_USED_W = 209;

  // Trie and group code
  localparam int BANKS = 4;
  localparam int BANK_W = 2;
  localparam int BUCKET_W = 8;
  localparam int NODE_W = 9;
  localparam int CODE_W = 11;
  localparam int CHUNK_W = 16;
  localparam int LEVELS = 4;
  localparam int ENTRY_W = 32;

  // Accumulators
  localparam int COUNT_W = 32;
  localparam int SUM_W = 64;
  localparam int MAX_W = 32;
  localparam int ACC_W = 128;
  localparam int COMBINE_DEPTH = 16;

  // Buffer depths across level boundaries
  localparam int BANK_IN_DEPTH = 6;
  localparam int BANK_OUT_DEPTH = 8;
  localparam int AGG_IN_DEPTH = 12;
  localparam int OUT_STAGE_DEPTH = 6;

  // Scan chains per level
  localparam int BANK_CHAINS = 8;
  localparam int AGG_CHAINS = 20;
  localparam int TOP_OWN_CHAINS = 12;
  localparam int TOP_CHAINS = TOP_OWN_CHAINS + BANKS * BANK_CHAINS + AGG_CHAINS;

  // Pass stream
  localparam int PASS_W = 528;

  // Return kinds on ret_ and in_
  localparam logic [1:0] RET_UPDATE = 2'd0;
  localparam logic [1:0] RET_SPILL = 2'd1;
  localparam logic [1:0] RET_KEY = 2'd2;
  localparam logic [1:0] RET_DONE = 2'd3;

  // Output word kinds
  localparam logic [1:0] OUT_RESULT = 2'd1;
  localparam logic [1:0] OUT_SPILL = 2'd2;
  localparam logic [1:0] OUT_EOQ = 2'd3;

  // Spill reasons
  localparam logic [1:0] SPILL_FULL = 2'd0;
  localparam logic [1:0] SPILL_LENGTH = 2'd1;

  // Empty accumulator
  localparam logic [MAX_W-1:0] MAX_EMPTY = 32'h8000_0000;
  localparam logic [ACC_W-1:0] ACC_EMPTY = {MAX_EMPTY, {SUM_W{1'b0}}, {COUNT_W{1'b0}}};

  // Register map
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_ROWS = 16'h0008;
  localparam logic [15:0] REG_SPILLS = 16'h000C;
  localparam logic [15:0] REG_GROUPS = 16'h0010;
  localparam logic [15:0] REG_QUERIES = 16'h0014;
  localparam logic [15:0] REG_CONFIG = 16'h0018;
  localparam logic [7:0] REVISION = 8'd0;

  // Query phases
  localparam logic [2:0] PHASE_INIT = 3'd0;
  localparam logic [2:0] PHASE_RUN = 3'd1;
  localparam logic [2:0] PHASE_WAIT = 3'd2;
  localparam logic [2:0] PHASE_FLUSH = 3'd3;
  localparam logic [2:0] PHASE_DRAIN = 3'd4;
  localparam logic [2:0] PHASE_CLEAR = 3'd5;

  // Rotate a byte left
  function automatic logic [7:0] rotl8(input logic [7:0] value, input int amount);
    logic [15:0] doubled;
    doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

  // Fold key and length to a bank number
  // The two masks are chosen so that, within one bank, a key that varies in a
  // single chunk still reaches all 256 buckets of that chunk's level.
  function automatic logic [BANK_W-1:0] bank_hash(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length);
    logic [15:0] fold16;
    logic [BANK_W-1:0] bank;
    fold16 = key[15:0] ^ key[31:16] ^ key[47:32] ^ key[63:48];
    bank[0] = ^(fold16 & 16'h55FF) ^ length[0] ^ length[2];
    bank[1] = ^(fold16 & 16'hAA33) ^ length[1] ^ length[3];
    return bank;
  endfunction

  // Bucket of a parent and chunk at one level (1 to 4)
  function automatic logic [BUCKET_W-1:0] level_hash(input int level, input logic [NODE_W-1:0] parent, input logic [CHUNK_W-1:0] chunk);
    logic [7:0] high_mix;
    logic [7:0] parent_mix;
    logic [7:0] top_bit_mix;
    case (level)
      1: begin
        high_mix = rotl8(chunk[15:8], 1);
        parent_mix = rotl8(parent[7:0], 3);
        top_bit_mix = parent[8] ? 8'h1D : 8'h00;
      end
      2: begin
        high_mix = rotl8(chunk[15:8], 2);
        parent_mix = rotl8(parent[7:0], 5);
        top_bit_mix = parent[8] ? 8'h2B : 8'h00;
      end
      3: begin
        high_mix = rotl8(chunk[15:8], 3);
        parent_mix = rotl8(parent[7:0], 7);
        top_bit_mix = parent[8] ? 8'h47 : 8'h00;
      end
      default: begin
        high_mix = rotl8(chunk[15:8], 4);
        parent_mix = rotl8(parent[7:0], 1);
        top_bit_mix = parent[8] ? 8'h8E : 8'h00;
      end
    endcase
    return chunk[7:0] ^ high_mix ^ parent_mix ^ top_bit_mix;
  endfunction

  // Zero key bytes at and above the length
  function automatic logic [KEY_W-1:0] mask_key(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length);
    logic [KEY_W-1:0] masked;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      masked[byte_index*8 +: 8] = (byte_index < length) ? key[byte_index*8 +: 8] : 8'h00;
    end
    return masked;
  endfunction

endpackage
