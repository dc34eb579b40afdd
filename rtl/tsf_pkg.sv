// Interlaken-TSF shared definitions

package tsf_pkg;

  // cluster and walks
  parameter int CORES          = 8;
  parameter int CORE_BITS      = $clog2(CORES);
  parameter int WALKS_PER_CORE = 6;
  parameter int WALK_BITS      = $clog2(WALKS_PER_CORE);

  // addresses
  parameter int ADDR_BITS  = 40;
  parameter int LINE_BITS  = 34;
  parameter int TXN_BITS   = 8;
  parameter int SNOOP_BITS = TXN_BITS + ADDR_BITS;

  // filter geometry
  parameter int BANKS      = 4;
  parameter int WAYS       = 4;
  parameter int SETS       = 256;
  parameter int BANK_BITS  = 2;
  parameter int SET_BITS   = 8;
  parameter int TAG_BITS   = 24;
  parameter int ENTRY_BITS = 34;
  parameter int MACROS     = BANKS * WAYS;

  // write queue
  parameter int QUEUE_DEPTH = 16;

  // shootdown engine
  parameter int SHOOTDOWNS          = 16;
  parameter int SHOOTDOWN_WAITING   = 4;
  parameter int SHOOTDOWN_FREE_BITS = $clog2(SHOOTDOWNS + SHOOTDOWN_WAITING + 1);
  parameter int VICTIMS             = 15;
  parameter int FLUSH_CODE          = 15;
  parameter int DEP_BITS            = VICTIMS + 1;
  parameter int COUNT_BITS          = 4;

  // completion
  parameter int CPL_DELAY = 36;
  parameter int CPL_SLOTS = 48;
  parameter int CPL_BITS  = TXN_BITS + COUNT_BITS;
  parameter int SLOT_BITS = $clog2(CPL_SLOTS);

  // invalidate and acknowledge
  parameter int INV_BITS = 2 + 4 + LINE_BITS;
  parameter int ACK_BITS = 1 + 4;
  parameter int INV_CREDITS = 4;

  // invalidate kinds
  parameter logic [1:0] KIND_SHOOTDOWN   = 2'd0;
  parameter logic [1:0] KIND_VICTIM      = 2'd1;
  parameter logic [1:0] KIND_FLUSH       = 2'd2;
  parameter logic [1:0] KIND_RESET_FLUSH = 2'd3;

  // fill operations
  parameter logic OP_READ  = 1'b0;
  parameter logic OP_CACHE = 1'b1;

  // ring
  parameter int RING_BITS  = 16;
  parameter int RING_DELAY = 8;
  parameter int REG_ADDR_BITS = 8;

  // scan
  parameter int SCAN_CHAINS = 14;

  // register map
  parameter logic [7:0] REG_ID            = 8'h00;
  parameter logic [7:0] REG_CONTROL       = 8'h01;
  parameter logic [7:0] REG_STATUS        = 8'h02;
  parameter logic [7:0] REG_MBIST_FAIL    = 8'h03;
  parameter logic [7:0] REG_MBIST_CYCLES  = 8'h04;
  parameter logic [7:0] REG_SNOOPS        = 8'h10;
  parameter logic [7:0] REG_SNOOP_HITS    = 8'h11;
  parameter logic [7:0] REG_CACHE_UPDATES = 8'h12;
  parameter logic [7:0] REG_CACHE_RETRIES = 8'h13;
  parameter logic [7:0] REG_VICTIMS       = 8'h14;
  parameter logic [7:0] REG_PARITY_ERRORS = 8'h15;
  parameter logic [7:0] REG_FLUSHES       = 8'h16;
  parameter logic [15:0] ID_VALUE         = 16'h75F1;

  // snoop lookup result, cycle 4
  typedef struct packed {
    logic                  valid;
    logic [TXN_BITS-1:0]   txn;
    logic [LINE_BITS-1:0]  line;
    logic                  hit;
    logic [CORES-1:0]      sharers;
    logic                  parity_error;
  } snoop_result_t;

  // victim of a fill commit, cycle 4
  typedef struct packed {
    logic                  valid;
    logic [LINE_BITS-1:0]  line;
    logic [CORES-1:0]      sharers;
  } victim_alloc_t;

  // one invalidate towards a core
  typedef struct packed {
    logic                  valid;
    logic [1:0]            kind;
    logic [3:0]            entry;
    logic [LINE_BITS-1:0]  line;
  } inv_msg_t;

  // one acknowledge from a core
  typedef struct packed {
    logic       valid;
    logic       pool;
    logic [3:0] entry;
  } ack_msg_t;

  // memory BIST broadcast to every collar
  typedef struct packed {
    logic       clear;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       wr_checker;
    logic       wr_invert;
    logic       cmp_en;
    logic       cmp_checker;
    logic       cmp_invert;
    logic       cmp_addr0;
  } mbist_cmd_t;

  // data background of a BIST word
  function automatic logic [ENTRY_BITS-1:0] mbist_word(input logic checkerboard, input logic invert,
                                                       input logic addr0);
    logic [ENTRY_BITS-1:0] word;
    word = checkerboard ? ({17{2'b10}} ^ {ENTRY_BITS{addr0}}) : '0;
    return word ^ {ENTRY_BITS{invert}};
  endfunction

  // even parity over tag, sharers and valid
  function automatic logic entry_parity(input logic [ENTRY_BITS-1:0] word);
    return ^word[ENTRY_BITS-1:1];
  endfunction

endpackage
