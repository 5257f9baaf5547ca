package wbm_pkg;

  // sizing
  localparam int BANKS = 4;
  localparam int BANK_W = $clog2(BANKS);
  localparam int TASKS_PER_BANK = 128;
  localparam int TASKS = TASKS_PER_BANK * BANKS;
  localparam int TASK_W = $clog2(TASKS);
  localparam int PORTS = 4;
  localparam int PORT_W = 2;
  localparam int CONNS = 64;
  localparam int CONN_W = 6;

  // buffer and pages
  localparam int PAGES = 16384;
  localparam int PAGE_W = 14;
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int GEN_W = 8;
  localparam int WIN_W = 8;
  localparam int FILL_W = 13;
  localparam int OFF_W = 25;
  localparam int EDTL_W = 25;
  localparam int ADDR_W = 40;
  localparam int POOL_BASE_W = ADDR_W - 26;

  // session limits
  localparam int MBL_W = 24;
  localparam int MOR_W = 5;
  localparam int R2TSN_W = 16;
  localparam int R2T_LEN_W = 17;

  // partition interfaces
  localparam int TAG_W = 4;
  localparam int LK_CREDITS = 8;
  localparam int FL_CREDITS = 8;
  localparam int CFG_ADDR_W = 8;
  localparam int SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 5;

  // task context, two 64-bit halves
  localparam int CTX_ITT_W = 32;
  localparam int CTX_COUNT_W = 5;
  localparam int CTX_BITS = 1 + GEN_W + EDTL_W + OFF_W + 2 * CTX_COUNT_W + CTX_ITT_W + R2TSN_W + PORT_W + CONN_W;

  typedef struct packed {
    logic [CTX_COUNT_W-1:0] completed;
    logic [OFF_W-1:0] next_offset;
    logic [EDTL_W-1:0] edtl;
    logic [GEN_W-1:0] gen;
    logic open;
  } ctx_lo_t;

  typedef struct packed {
    logic [2:0] unused;
    logic [CTX_COUNT_W-1:0] completed_base;
    logic [CONN_W-1:0] conn;
    logic [PORT_W-1:0] port;
    logic [R2TSN_W-1:0] r2tsn;
    logic [CTX_ITT_W-1:0] itt;
  } ctx_hi_t;

  // task port operations
  localparam logic [2:0] TP_CTX_READ = 3'd0;
  localparam logic [2:0] TP_CTX_WRITE = 3'd1;
  localparam logic [2:0] TP_SLOT_ALLOC = 3'd2;
  localparam logic [2:0] TP_ABORT = 3'd3;
  localparam logic [2:0] TP_SLOT_READ = 3'd4;

  // task events
  localparam logic [1:0] TEV_R2T_DONE = 2'd0;
  localparam logic [1:0] TEV_SLOT_FREE = 2'd1;
  localparam logic [1:0] TEV_ABORT_DONE = 2'd2;

  // slice error events
  localparam logic [1:0] EVT_HEADER_DIGEST = 2'd0;
  localparam logic [1:0] EVT_DATA_DIGEST = 2'd1;
  localparam logic [1:0] EVT_PROTOCOL = 2'd2;

endpackage
