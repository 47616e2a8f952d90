// Shared sizes, command codes and parameter layout of the Carmel-LMM core.
package lmm_pkg;

  // SIZES
  parameter int WAYS = 4;                       // ways per bank, 2 to 5
  parameter int WAY_BITS = (WAYS > 4) ? 3 : ((WAYS > 2) ? 2 : 1);
  parameter int BANKS = 16;
  parameter int SECTORS = 64;                   // 32-byte sectors per 2 KB row
  parameter int ROW_BITS = 18;
  parameter int DATA_MACROS = WAYS * 4;         // one macro per way and bank quad
  parameter int MISS_ENTRIES = 4;
  parameter int ENTRY_BITS = 2;
  parameter int SEQ_BITS = 8;

  // HOST COMMANDS
  typedef enum logic [3:0] {
    CMD_NOP   = 4'd0,
    CMD_ACT1  = 4'd1,
    CMD_ACT2  = 4'd2,
    CMD_RD    = 4'd3,
    CMD_WR    = 4'd4,
    CMD_MWR   = 4'd5,
    CMD_PRE   = 4'd6,
    CMD_REF   = 4'd7,
    CMD_MRW1  = 4'd8,
    CMD_MRW2  = 4'd9,
    CMD_MRR   = 4'd10,
    CMD_UNSUP = 4'd11
  } cmd_kind_t;

  // LINK OPCODES
  parameter logic [3:0] OP_FILL_REQ  = 4'd1;
  parameter logic [3:0] OP_EVICT     = 4'd2;
  parameter logic [3:0] OP_FILL_DATA = 4'd3;
  parameter logic [3:0] OP_ABORT     = 4'd4;
  parameter int FRAME_BEATS = 128;

  // TIMING PARAMETERS, core cycles
  typedef struct packed {
    logic [15:0] t_rcd;
    logic [15:0] t_rp;
    logic [15:0] t_ras;
    logic [15:0] t_rc;
    logic [15:0] t_rrd;
    logic [15:0] t_faw;
    logic [15:0] t_ccd_l;
    logic [15:0] t_ccd_s;
    logic [15:0] t_wtr_l;
    logic [15:0] t_wtr_s;
    logic [15:0] t_ccdmw;
    logic [15:0] t_rtp;
    logic [15:0] t_wr;
    logic [15:0] t_rfc;
    logic [15:0] t_refi;
  } timing_t;

  // VIOLATION RULES, bit positions in the log
  parameter int RULE_RCD   = 0;
  parameter int RULE_RP    = 1;
  parameter int RULE_RAS   = 2;
  parameter int RULE_RC    = 3;
  parameter int RULE_RRD   = 4;
  parameter int RULE_FAW   = 5;
  parameter int RULE_CCD_L = 6;
  parameter int RULE_CCD_S = 7;
  parameter int RULE_WTR_L = 8;
  parameter int RULE_WTR_S = 9;
  parameter int RULE_CCDMW = 10;
  parameter int RULE_RTP   = 11;
  parameter int RULE_WR    = 12;
  parameter int RULE_RFC   = 13;
  parameter int RULE_REFI  = 14;
  parameter int RULE_STATE = 15;
  parameter int RULES = 16;

  // EVENT COUNTERS, index into the counter bank
  parameter int EV_ACT      = 0;
  parameter int EV_READ     = 1;
  parameter int EV_WRITE    = 2;
  parameter int EV_MASKED   = 3;
  parameter int EV_PRE      = 4;
  parameter int EV_REF      = 5;
  parameter int EV_HIT      = 6;
  parameter int EV_MISS     = 7;
  parameter int EV_EVICT    = 8;
  parameter int EV_FILL     = 9;
  parameter int EV_STALL    = 10;
  parameter int EV_VIOL     = 11;
  parameter int EV_UNSUP    = 12;
  parameter int EV_DROP     = 13;
  parameter int EVENTS = 14;

  // ROW EVENTS
  // What became of a row that waits for a way, as seen by the accesses that wait on it.
  // PRE and PRE all banks drop it only while it is still open, an ACT-2 of its bank drops it
  // even after an AP has closed it.
  typedef struct packed {
    logic                bind_valid;   // the row got its way in a retry lookup
    logic [3:0]          bind_bank;
    logic [WAY_BITS-1:0] bind_way;
    logic                drop_open;    // PRE, or PRE all banks with drop_all
    logic                drop_all;
    logic                drop_every;   // ACT-2
    logic                close;        // AP
    logic [3:0]          bank;         // bank of the drop or close
  } row_event_t;

  // Each test reads only the fields it needs
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic row_bound(input row_event_t row_event, input logic [3:0] bank, input logic live);
    row_bound = live & row_event.bind_valid & (bank == row_event.bind_bank);
  endfunction

  function automatic logic row_dropped(input row_event_t row_event, input logic [3:0] bank, input logic live,
                                       input logic closed);
    logic same_bank;
    same_bank   = (bank == row_event.bank);
    row_dropped = live & ((row_event.drop_open & ~closed & (row_event.drop_all | same_bank)) | (row_event.drop_every & same_bank));
  endfunction

  function automatic logic row_closed(input row_event_t row_event, input logic [3:0] bank, input logic live);
    row_closed = live & row_event.close & (bank == row_event.bank);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // One bit per way of every bank, as in the busy flags
  function automatic logic [BANKS*WAYS-1:0] way_flag(input logic [3:0] bank, input logic [WAY_BITS-1:0] way);
    for (int index = 0; index < BANKS * WAYS; index++)
      way_flag[index] = (bank == 4'(index / WAYS)) & (way == WAY_BITS'(index % WAYS));
  endfunction

endpackage
