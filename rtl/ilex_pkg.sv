// -----------------------------------------------------------------------------
// ilex_pkg.sv : shared sizes and codes of Ilex-L1D
// -----------------------------------------------------------------------------

package ilex_pkg;

  // Address split
  localparam int ADDR_W       = 40;
  localparam int WORD_ADDR_W  = 37;   // addr[39:3]
  localparam int TAG_W        = 25;   // addr[39:15]
  localparam int SET_W        = 6;    // addr[14:9]
  localparam int WORD_W       = 3;    // addr[8:6]
  localparam int BANK_W       = 3;    // addr[5:3]
  localparam int BANK_ADDR_W  = TAG_W + SET_W + WORD_W;   // {tag, set, word}

  localparam int DATA_W       = 64;
  localparam int BE_W         = 8;
  localparam int ID_W         = 8;
  localparam int BEAT_W       = 128;

  // Organisation
  localparam int BANKS        = 8;
  localparam int PAIRS        = 4;
  localparam int SETS         = 64;
  localparam int WORDS        = 8;
  localparam int QUEUE_DEPTH  = 4;
  localparam int WB_SLOTS     = 16;   // per write-back half

  // Tag macro word: {tag, state, parity}
  localparam int TAG_RAM_W    = 28;
  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_VALID   = 2'b01;

  // Miss kinds
  localparam logic [1:0] MISS_LOAD       = 2'b00;
  localparam logic [1:0] MISS_STORE_PART = 2'b01;
  localparam logic [1:0] MISS_STORE_FULL = 2'b10;

  // Ring frame: {command, hop, register, data}
  localparam int RING_CMD_W   = 2;
  localparam int RING_HOP_W   = 3;
  localparam int RING_REG_W   = 4;
  localparam int RING_DATA_W  = 32;
  localparam int RING_FRAME_W = RING_CMD_W + RING_HOP_W + RING_REG_W + RING_DATA_W;

  localparam logic [1:0] RING_CMD_IDLE  = 2'b00;
  localparam logic [1:0] RING_CMD_READ  = 2'b01;
  localparam logic [1:0] RING_CMD_WRITE = 2'b10;
  localparam logic [1:0] RING_CMD_DONE  = 2'b11;

  // Scan
  localparam int PAIR_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS  = 12;
  localparam int SCAN_CHAINS      = PAIRS * PAIR_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
