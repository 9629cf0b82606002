package ktrq_pkg;

  // field widths
  localparam int PAGE_W = 36;
  localparam int ASID_W = 16;
  localparam int TAG_W = 24;
  localparam int ACCESS_W = 4;
  localparam int PPAGE_W = 36;
  localparam int ATTR_W = 8;
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 32;

  // tlb geometry
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;

  // queues and tables
  localparam int BANKS = 4;
  localparam int BANK_W = 2;
  localparam int GROUP_W = 6;
  localparam int PENDING = 256;
  localparam int PENDING_W = 8;
  localparam int HIT_SLOTS = 8;
  localparam int MISS_SLOTS = 8;
  localparam int MISS_DEPTH = 15;
  localparam int MISS_COUNT_W = $clog2(MISS_DEPTH + 1);
  localparam int TIME_W = 16;
  localparam int AGE_W = 12;
  localparam int CREDIT_W = 4;

  // opcodes
  localparam logic [3:0] OP_LOOKUP = 4'h1;
  localparam logic [3:0] OP_CFG_WRITE = 4'h2;
  localparam logic [3:0] OP_CFG_READ = 4'h3;

  // response status
  localparam logic [1:0] ST_HIT = 2'd0;
  localparam logic [1:0] ST_FILLED = 2'd1;
  localparam logic [1:0] ST_FAULT = 2'd2;
  localparam logic [1:0] ST_CONFIG = 2'd3;

  localparam int FAULT_BIT = 7;

  // configuration registers
  localparam logic [7:0] REG_AGE_LIMIT = 8'h00;
  localparam logic [7:0] REG_INVALIDATE = 8'h01;
  localparam logic [7:0] REG_FILL_ERRORS = 8'h02;
  localparam logic [7:0] REG_REQUEST_ERRORS = 8'h03;
  localparam logic [7:0] REG_GROUP_COUNT = 8'h04;
  localparam logic [AGE_W-1:0] AGE_LIMIT_RESET = 12'd128;
  localparam logic [AGE_W-1:0] AGE_LIMIT_MIN = 12'd8;

  // request packet, as on req_data
  typedef struct packed {
    logic [27:0]         reserved;
    logic [ASID_W-1:0]   asid;
    logic [PAGE_W-1:0]   page;
    logic [TAG_W-1:0]    tag;
    logic [ACCESS_W-1:0] access;
    logic [3:0]          opcode;
  } request_t;

  // one lookup as it travels the miss path
  typedef struct packed {
    logic [ACCESS_W-1:0] access;
    logic [TAG_W-1:0]    tag;
    logic [ASID_W-1:0]   asid;
    logic [PAGE_W-1:0]   page;
  } lookup_t;

  typedef struct packed {
    lookup_t          lookup;
    logic [WAY_W-1:0] way;
  } miss_t;

  // response, as on rsp_data[69:0]
  typedef struct packed {
    logic [ATTR_W-1:0]  attr;
    logic [PPAGE_W-1:0] ppage;
    logic [TAG_W-1:0]   tag;
    logic [1:0]         status;
  } response_t;

  // fill, as on fill_data
  typedef struct packed {
    logic [ATTR_W-1:0]  attr;
    logic [PPAGE_W-1:0] ppage;
    logic [ASID_W-1:0]  asid;
    logic [PAGE_W-1:0]  page;
  } fill_t;

  // refill of one tlb way, queued behind the fill register
  typedef struct packed {
    fill_t              fill;
    logic [WAY_W-1:0]   way;
    logic [GROUP_W-1:0] group;
  } refill_t;

  // tlb way word, low 97 bits of the 128-bit sram word
  typedef struct packed {
    logic               valid;
    logic [ATTR_W-1:0]  attr;
    logic [PPAGE_W-1:0] ppage;
    logic [ASID_W-1:0]  asid;
    logic [PAGE_W-1:0]  page;
  } tlb_entry_t;

  function automatic logic [SET_W-1:0] set_of(input logic [PAGE_W-1:0] page, input logic [ASID_W-1:0] asid);
    return page[SET_W-1:0] ^ asid[SET_W-1:0];
  endfunction

  function automatic logic [BANK_W-1:0] bank_of(input logic [PAGE_W-1:0] page);
    logic [BANK_W-1:0] fold;
    fold = '0;
    for (int slice = 0; slice < PAGE_W / BANK_W; slice++) begin
      fold = fold ^ page[slice * BANK_W +: BANK_W];
    end
    return fold;
  endfunction

endpackage
