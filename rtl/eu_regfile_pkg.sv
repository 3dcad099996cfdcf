package eu_regfile_pkg;

  // sizing, set once after the first synthesis
  localparam int COLLECTORS = 8;

  // register file shape
  localparam int LANES = 16;
  localparam int BANKS = 16;
  localparam int PAIRS = 8;
  localparam int THREADS = 8;
  localparam int REGS = 64;
  localparam int SOURCES = 3;
  localparam int ROWS = 256;
  localparam int ROW_W = 8;
  localparam int WORD_W = 34;

  // collector and tag fields
  localparam int COLL_W = 4;
  localparam int SRC_W = 2;
  localparam int TAG_W = COLL_W + SRC_W;
  localparam int SLOTS = COLLECTORS * SOURCES;

  // bank queues
  localparam int REQ_DEPTH = 4;
  localparam int WQ_DEPTH = 4;
  localparam int WRITE_AGE_LIMIT = 8;

  // source kinds on the issue port
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_DIRECT = 2'd1;
  localparam logic [1:0] KIND_GATHER = 2'd2;

  // scan chains
  localparam int SCAN_CHAINS = 21;

endpackage
