// Bank state, timing checks and the violation log for 16 banks.
module lmm_bank_tracker
  import lmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        freeze,
  input  logic        cmd_valid,
  input  cmd_kind_t   cmd_kind,
  input  logic [3:0]  cmd_bank,
  input  logic        cmd_ap,
  input  logic [4:0]  write_latency,
  input  timing_t     timing,
  input  logic        bus_valid,
  input  logic        bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] bus_addr,     // bits 1:0 ignored
  input  logic [31:0] bus_wdata,    // one bit per rule
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_rdata,
  output logic        violation_event
);

  localparam int TIME_BITS = 17;              // holds a 16-bit span plus WL + 4
  localparam int GROUPS = 4;
  localparam logic [7:0] WINDOW = 8'h01;      // 0x0100 to 0x01FF, bus_addr[15:8]

  typedef logic [TIME_BITS-1:0] host_time_t;

  function automatic logic [3:0] lowest_index(input logic [15:0] bits);
    lowest_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i])
        lowest_index = 4'(i);
    end
  endfunction

  // COMMAND STAGE
  logic       command_valid;
  cmd_kind_t  command_kind;
  logic [3:0] command_bank;
  logic       command_all;     // auto precharge, or all banks for PRE and REF
  logic [1:0] freeze_delay;
  logic       time_runs;       // host time steps at the end of this cycle
  logic       runs_next;       // and at the end of the next cycle
  host_time_t host_time;
  host_time_t host_time_next;  // host time of the next cycle

  // Commands are checked three cycles after their first edge, so host time steps on freeze delayed
  // by two cycles. That keeps the host-time distance of any two commands equal to their distance at
  // the port, and it stays equal if freeze is one cycle early or late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid  <= 1'b0;
      command_kind   <= CMD_NOP;
      freeze_delay   <= '0;
      host_time      <= '0;
      host_time_next <= TIME_BITS'(1);
    end else begin
      command_valid  <= cmd_valid;
      command_kind   <= cmd_kind;
      freeze_delay   <= {freeze_delay[0], freeze};
      host_time      <= host_time_next;
      host_time_next <= host_time_next + TIME_BITS'(runs_next);
    end
  end

  always_ff @(posedge clk) begin
    command_bank <= cmd_bank;
    command_all  <= cmd_ap;
  end

  assign time_runs = ~freeze_delay[1];
  assign runs_next = ~freeze_delay[0];

  // COMMAND DECODE
  logic              act_now;
  logic              read_now;
  logic              write_now;      // WR16 or MWR16
  logic              masked_now;
  logic              access_now;
  logic              pre_now;
  logic              pre_all_now;
  logic              ref_now;
  logic              ref_all_now;
  logic              all_now;
  logic              bank_now;       // a command to one bank
  logic [BANKS-1:0]  target;
  logic [BANKS-1:0]  scope;          // banks the command acts on
  logic [GROUPS-1:0] group_target;

  assign act_now      = command_valid & (command_kind == CMD_ACT2);
  assign read_now     = command_valid & (command_kind == CMD_RD);
  assign write_now    = command_valid & (command_kind == CMD_WR || command_kind == CMD_MWR);
  assign masked_now   = command_valid & (command_kind == CMD_MWR);
  assign access_now   = read_now | write_now;
  assign pre_now      = command_valid & (command_kind == CMD_PRE) & ~command_all;
  assign pre_all_now  = command_valid & (command_kind == CMD_PRE) & command_all;
  assign ref_now      = command_valid & (command_kind == CMD_REF) & ~command_all;
  assign ref_all_now  = command_valid & (command_kind == CMD_REF) & command_all;
  assign all_now      = pre_all_now | ref_all_now;
  assign bank_now     = act_now | access_now | pre_now | ref_now;
  assign target       = BANKS'(1) << command_bank;
  assign scope        = all_now ? '1 : target;
  assign group_target = GROUPS'(1) << command_bank[3:2];

  // WRITE-DATA SPANS
  // tWR and tWTR count from the end of write data, WL + 4 cycles after the write command. These
  // spans are never 0, so a rule that is off is flagged apart from its span.
  host_time_t wr_span;
  host_time_t wtr_long_span;
  host_time_t wtr_short_span;
  logic       wr_on;
  logic       wtr_long_on;
  logic       wtr_short_on;

  always_ff @(posedge clk) begin
    wr_span        <= TIME_BITS'(timing.t_wr) + TIME_BITS'(write_latency) + TIME_BITS'(4);
    wtr_long_span  <= TIME_BITS'(timing.t_wtr_l) + TIME_BITS'(write_latency) + TIME_BITS'(4);
    wtr_short_span <= TIME_BITS'(timing.t_wtr_s) + TIME_BITS'(write_latency) + TIME_BITS'(4);
    wr_on          <= timing.t_wr != 16'd0;
    wtr_long_on    <= timing.t_wtr_l != 16'd0;
    wtr_short_on   <= timing.t_wtr_s != 16'd0;
  end

  // BANK STATE
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] closing;           // auto precharge waiting for tRAS, tRTP and tWR
  logic [BANKS-1:0] open_target;
  logic [BANKS-1:0] pre_close;         // open banks that PRE or PRE all banks closes
  logic [BANKS-1:0] ap_close;          // open bank that RD, WR or MWR with AP closes
  logic [BANKS-1:0] ap_now;            // its precharge starts at once
  logic [BANKS-1:0] ap_done;           // a waiting auto precharge starts
  logic [BANKS-1:0] refresh_target;
  logic [BANKS-1:0] precharge_free;    // tRAS, tRTP and tWR all met
  logic [BANKS-1:0] rcd_pending;
  logic [BANKS-1:0] ras_pending;
  logic [BANKS-1:0] rc_pending;
  logic [BANKS-1:0] rp_pending;
  logic [BANKS-1:0] rtp_pending;
  logic [BANKS-1:0] wr_pending;
  logic [BANKS-1:0] ccdmw_pending;
  logic [BANKS-1:0] rfc_pending;
  logic [BANKS-1:0] wr_checked;        // tWR was not 0 at the last write of the bank
  logic             rtp_zero;

  assign open_target    = target & bank_open;
  assign pre_close      = ({BANKS{pre_now}} & open_target) | ({BANKS{pre_all_now}} & bank_open);
  assign ap_close       = {BANKS{access_now & command_all}} & open_target;
  assign refresh_target = ({BANKS{ref_now}} & target) | {BANKS{ref_all_now}};
  assign precharge_free = ~ras_pending & ~rtp_pending & ~wr_pending;
  assign rtp_zero       = (timing.t_rtp == 16'd0);
  assign ap_now         = ap_close & {BANKS{read_now & rtp_zero}} & precharge_free;
  assign ap_done        = closing & precharge_free;

  // An ACT or REF before the auto precharge starts abandons it; the command is checked against tRP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open <= '0;
      closing   <= '0;
    end else begin
      bank_open <= (bank_open | ({BANKS{act_now}} & target)) & ~pre_close & ~ap_close;
      closing   <= (closing & ~ap_done & ~({BANKS{act_now}} & target) & ~refresh_target) | (ap_close & ~ap_now);
    end
  end

  // BANK TIMERS
  localparam int BANK_TIMERS = 9;
  localparam int TIMER_RCD   = 0;
  localparam int TIMER_RAS   = 1;
  localparam int TIMER_RC    = 2;
  localparam int TIMER_RP    = 3;
  localparam int TIMER_RTP   = 4;
  localparam int TIMER_WR    = 5;
  localparam int TIMER_CCDMW = 6;
  localparam int TIMER_RFC   = 7;
  localparam int TIMER_REFI  = 8;

  logic [BANKS-1:0]                         refresh_due;   // a refresh interval ran out
  host_time_t [BANK_TIMERS-1:0]             bank_span;
  logic       [BANK_TIMERS-1:0][BANKS-1:0] bank_start;
  logic       [BANK_TIMERS-1:0][BANKS-1:0] bank_armed;
  logic       [BANK_TIMERS-1:0][BANKS-1:0] bank_match;

  assign bank_span[TIMER_RCD]   = TIME_BITS'(timing.t_rcd);
  assign bank_span[TIMER_RAS]   = TIME_BITS'(timing.t_ras);
  assign bank_span[TIMER_RC]    = TIME_BITS'(timing.t_rc);
  assign bank_span[TIMER_RP]    = TIME_BITS'(timing.t_rp);
  assign bank_span[TIMER_RTP]   = TIME_BITS'(timing.t_rtp);
  assign bank_span[TIMER_WR]    = wr_span;
  assign bank_span[TIMER_CCDMW] = TIME_BITS'(timing.t_ccdmw);
  assign bank_span[TIMER_RFC]   = TIME_BITS'(timing.t_rfc);
  assign bank_span[TIMER_REFI]  = TIME_BITS'(timing.t_refi);

  assign bank_start[TIMER_RCD]   = {BANKS{act_now}} & target;
  assign bank_start[TIMER_RAS]   = {BANKS{act_now}} & target;
  assign bank_start[TIMER_RC]    = {BANKS{act_now}} & target;
  assign bank_start[TIMER_RP]    = pre_close | ap_now | ap_done;
  assign bank_start[TIMER_RTP]   = {BANKS{read_now}} & open_target;
  assign bank_start[TIMER_WR]    = {BANKS{write_now}} & open_target;
  assign bank_start[TIMER_CCDMW] = {BANKS{masked_now}} & open_target;
  assign bank_start[TIMER_RFC]   = refresh_target;
  assign bank_start[TIMER_REFI]  = refresh_target | refresh_due;

  for (genvar r = 0; r < BANK_TIMERS; r++) begin : g_bank_rule
    host_time_t deadline;

    assign deadline = host_time + bank_span[r];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      lmm_rule_timer #(
        .TIME_BITS (TIME_BITS)
      ) u_timer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .host_time_next (host_time_next),
        .time_runs      (time_runs),
        .start          (bank_start[r][b]),
        .start_armed    (bank_span[r] != '0),
        .start_match    (bank_span[r] == TIME_BITS'(time_runs)),
        .deadline       (deadline),
        .armed          (bank_armed[r][b]),
        .match          (bank_match[r][b])
      );
    end
  end

  // The tWR timer runs with tWR 0 as well, because it holds a write's auto precharge until after
  // its data. Only the check is turned off.
  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_checked <= '0;
    else
      wr_checked <= (wr_checked & ~bank_start[TIMER_WR]) | (bank_start[TIMER_WR] & {BANKS{wr_on}});
  end

  assign rcd_pending   = bank_armed[TIMER_RCD] & ~bank_match[TIMER_RCD];
  assign ras_pending   = bank_armed[TIMER_RAS] & ~bank_match[TIMER_RAS];
  assign rc_pending    = bank_armed[TIMER_RC] & ~bank_match[TIMER_RC];
  assign rp_pending    = bank_armed[TIMER_RP] & ~bank_match[TIMER_RP];
  assign rtp_pending   = bank_armed[TIMER_RTP] & ~bank_match[TIMER_RTP];
  assign wr_pending    = bank_armed[TIMER_WR] & ~bank_match[TIMER_WR];
  assign ccdmw_pending = bank_armed[TIMER_CCDMW] & ~bank_match[TIMER_CCDMW];
  assign rfc_pending   = bank_armed[TIMER_RFC] & ~bank_match[TIMER_RFC];

  // REFRESH INTERVAL
  // A bank is checked from its first REF on. Its interval is overdue in the last cycle of the host
  // time tREFI after the REF unless a REF of the bank is checked in that cycle, and again every tREFI.
  assign refresh_due = bank_armed[TIMER_REFI] & bank_match[TIMER_REFI] & {BANKS{time_runs}} & ~refresh_target;

  // BANK GROUP TIMERS
  localparam int GROUP_TIMERS    = 4;
  localparam int TIMER_CCD_LONG  = 0;
  localparam int TIMER_CCD_SHORT = 1;
  localparam int TIMER_WTR_LONG  = 2;
  localparam int TIMER_WTR_SHORT = 3;

  host_time_t [GROUP_TIMERS-1:0]              group_span;
  logic       [GROUP_TIMERS-1:0]              group_on;
  logic       [GROUP_TIMERS-1:0][GROUPS-1:0] group_start;
  logic       [GROUP_TIMERS-1:0][GROUPS-1:0] group_armed;
  logic       [GROUP_TIMERS-1:0][GROUPS-1:0] group_match;
  logic       [GROUP_TIMERS-1:0][GROUPS-1:0] group_pending;

  assign group_span[TIMER_CCD_LONG]  = TIME_BITS'(timing.t_ccd_l);
  assign group_span[TIMER_CCD_SHORT] = TIME_BITS'(timing.t_ccd_s);
  assign group_span[TIMER_WTR_LONG]  = wtr_long_span;
  assign group_span[TIMER_WTR_SHORT] = wtr_short_span;

  assign group_on[TIMER_CCD_LONG]  = timing.t_ccd_l != 16'd0;
  assign group_on[TIMER_CCD_SHORT] = timing.t_ccd_s != 16'd0;
  assign group_on[TIMER_WTR_LONG]  = wtr_long_on;
  assign group_on[TIMER_WTR_SHORT] = wtr_short_on;

  assign group_start[TIMER_CCD_LONG]  = {GROUPS{access_now}} & group_target;
  assign group_start[TIMER_CCD_SHORT] = {GROUPS{access_now}} & group_target;
  assign group_start[TIMER_WTR_LONG]  = {GROUPS{write_now}} & group_target;
  assign group_start[TIMER_WTR_SHORT] = {GROUPS{write_now}} & group_target;

  for (genvar r = 0; r < GROUP_TIMERS; r++) begin : g_group_rule
    host_time_t deadline;

    assign deadline = host_time + group_span[r];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      lmm_rule_timer #(
        .TIME_BITS (TIME_BITS)
      ) u_timer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .host_time_next (host_time_next),
        .time_runs      (time_runs),
        .start          (group_start[r][g]),
        .start_armed    (group_on[r]),
        .start_match    (group_span[r] == TIME_BITS'(time_runs)),
        .deadline       (deadline),
        .armed          (group_armed[r][g]),
        .match          (group_match[r][g])
      );
    end

    assign group_pending[r] = group_armed[r] & ~group_match[r];
  end

  // ACT TO ACT, OTHER BANK
  // Two slots hold the last ACT of the two most recently activated banks. An ACT to the bank of
  // the newer slot renews it; an ACT to any other bank takes the older slot.
  logic [1:0]      rrd_armed;
  logic [1:0]      rrd_match;
  logic [1:0]      rrd_pending;
  logic [1:0]      rrd_start;
  logic [1:0][3:0] rrd_bank;
  logic [1:0]      rrd_other;
  logic            rrd_newer;
  logic            rrd_same;
  host_time_t      rrd_deadline;

  assign rrd_deadline = host_time + TIME_BITS'(timing.t_rrd);
  assign rrd_same     = (command_bank == rrd_bank[rrd_newer]);
  assign rrd_other[0] = (command_bank != rrd_bank[0]);
  assign rrd_other[1] = (command_bank != rrd_bank[1]);
  assign rrd_start[0] = act_now & (rrd_same ? ~rrd_newer : rrd_newer);
  assign rrd_start[1] = act_now & (rrd_same ? rrd_newer : ~rrd_newer);
  assign rrd_pending  = rrd_armed & ~rrd_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrd_newer <= 1'b0;
      rrd_bank  <= '0;
    end else if (act_now && !rrd_same) begin
      rrd_newer            <= ~rrd_newer;
      rrd_bank[~rrd_newer] <= command_bank;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_rrd
    lmm_rule_timer #(
      .TIME_BITS (TIME_BITS)
    ) u_timer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .host_time_next (host_time_next),
      .time_runs      (time_runs),
      .start          (rrd_start[s]),
      .start_armed    (timing.t_rrd != 16'd0),
      .start_match    (TIME_BITS'(timing.t_rrd) == TIME_BITS'(time_runs)),
      .deadline       (rrd_deadline),
      .armed          (rrd_armed[s]),
      .match          (rrd_match[s])
    );
  end

  // FOUR-ACT WINDOW
  logic [3:0] faw_armed;
  logic [3:0] faw_match;
  logic [3:0] faw_pending;
  logic [3:0] faw_start;
  logic [1:0] faw_slot;          // slot of the fourth ACT back
  host_time_t faw_deadline;

  assign faw_deadline = host_time + TIME_BITS'(timing.t_faw);
  assign faw_start    = {4{act_now}} & (4'd1 << faw_slot);
  assign faw_pending  = faw_armed & ~faw_match;

  always_ff @(posedge clk) begin
    if (!rst_n)
      faw_slot <= '0;
    else if (act_now)
      faw_slot <= faw_slot + 2'd1;
  end

  for (genvar s = 0; s < 4; s++) begin : g_faw
    lmm_rule_timer #(
      .TIME_BITS (TIME_BITS)
    ) u_timer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .host_time_next (host_time_next),
      .time_runs      (time_runs),
      .start          (faw_start[s]),
      .start_armed    (timing.t_faw != 16'd0),
      .start_match    (TIME_BITS'(timing.t_faw) == TIME_BITS'(time_runs)),
      .deadline       (faw_deadline),
      .armed          (faw_armed[s]),
      .match          (faw_match[s])
    );
  end

  // RULE CHECKS
  logic [RULES-1:0] broken;
  logic [BANKS-1:0] rp_blocked;
  logic [BANKS-1:0] all_banks_broken;   // banks that break the lowest broken rule
  logic             state_broken;

  // A waiting auto precharge blocks ACT and REF only while tRP is not 0
  assign rp_blocked = rp_pending | (closing & {BANKS{timing.t_rp != 16'd0}});

  assign state_broken = (act_now & |(target & bank_open))
                      | ((access_now | pre_now) & |(target & ~bank_open))
                      | (ref_now & |(target & bank_open))
                      | (ref_all_now & |bank_open);

  assign broken[RULE_RCD]   = access_now & |(open_target & rcd_pending);
  assign broken[RULE_RP]    = ((act_now | ref_now) & |(target & rp_blocked)) | (ref_all_now & |rp_blocked);
  assign broken[RULE_RAS]   = |(pre_close & ras_pending);
  assign broken[RULE_RC]    = act_now & |(target & rc_pending);
  assign broken[RULE_RRD]   = act_now & |(rrd_pending & rrd_other);
  assign broken[RULE_FAW]   = act_now & faw_pending[faw_slot];
  assign broken[RULE_CCD_L] = access_now & |(group_target & group_pending[TIMER_CCD_LONG]);
  assign broken[RULE_CCD_S] = access_now & |(~group_target & group_pending[TIMER_CCD_SHORT]);
  assign broken[RULE_WTR_L] = read_now & |(group_target & group_pending[TIMER_WTR_LONG]);
  assign broken[RULE_WTR_S] = read_now & |(~group_target & group_pending[TIMER_WTR_SHORT]);
  assign broken[RULE_CCDMW] = masked_now & |(open_target & ccdmw_pending);
  assign broken[RULE_RTP]   = |(pre_close & rtp_pending);
  assign broken[RULE_WR]    = |(pre_close & wr_pending & wr_checked);
  assign broken[RULE_RFC]   = (bank_now | all_now) & |(scope & rfc_pending);
  assign broken[RULE_REFI]  = 1'b0;
  assign broken[RULE_STATE] = state_broken;

  // Only all-bank commands need this; rules in ascending order
  always_comb begin
    if (broken[RULE_RP])
      all_banks_broken = rp_blocked;
    else if (broken[RULE_RAS])
      all_banks_broken = pre_close & ras_pending;
    else if (broken[RULE_RTP])
      all_banks_broken = pre_close & rtp_pending;
    else if (broken[RULE_WR])
      all_banks_broken = pre_close & wr_pending & wr_checked;
    else if (broken[RULE_RFC])
      all_banks_broken = rfc_pending;
    else
      all_banks_broken = bank_open;
  end

  // LOG STAGE
  logic [RULES-1:0] logged_rules;
  logic             logged_all;
  logic [3:0]       logged_bank;
  logic [BANKS-1:0] logged_banks;
  logic [BANKS-1:0] refresh_overdue;   // waiting to be logged

  always_ff @(posedge clk) begin
    if (!rst_n)
      logged_rules <= '0;
    else
      logged_rules <= broken;
  end

  always_ff @(posedge clk) begin
    logged_all   <= all_now;
    logged_bank  <= command_bank;
    logged_banks <= all_banks_broken;
  end

  logic             command_logged;
  logic             refresh_logged;   // an overdue interval takes a cycle without a command entry
  logic [3:0]       refresh_bank;
  logic             log_event;
  logic [RULES-1:0] log_rules;
  logic [3:0]       log_rule;
  logic [3:0]       log_bank;

  assign command_logged = |logged_rules;
  assign refresh_logged = ~command_logged & |refresh_overdue;
  assign refresh_bank   = lowest_index(refresh_overdue);
  assign log_event      = command_logged | refresh_logged;
  assign log_rules      = command_logged ? logged_rules : RULES'(1) << RULE_REFI;
  assign log_rule       = command_logged ? lowest_index(logged_rules) : 4'(RULE_REFI);

  always_comb begin
    if (!command_logged)
      log_bank = refresh_bank;
    else if (logged_all)
      log_bank = lowest_index(logged_banks);
    else
      log_bank = logged_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      refresh_overdue <= '0;
    else
      refresh_overdue <= (refresh_overdue & ~({BANKS{refresh_logged}} & (BANKS'(1) << refresh_bank))) | refresh_due;
  end

  assign violation_event = log_event;

  // LOG REGISTERS
  logic             bus_hit;
  logic             status_write;
  logic             count_write;
  logic             first_write;
  logic [RULES-1:0] status;
  logic [15:0]      count;
  logic [15:0]      count_base;
  logic             first_valid;
  logic [3:0]       first_rule;
  logic [3:0]       first_bank;
  logic [RULES-1:0] status_kept;

  assign bus_hit      = (bus_addr[15:8] == WINDOW);
  assign status_write = bus_valid & bus_write & bus_hit & (bus_addr[7:2] == 6'd0);
  // COUNT and FIRST are cleared only by a write with bit 31 set
  assign count_write  = bus_valid & bus_write & bus_hit & (bus_addr[7:2] == 6'd1) & bus_wdata[31];
  assign first_write  = bus_valid & bus_write & bus_hit & (bus_addr[7:2] == 6'd2) & bus_wdata[31];
  assign status_kept  = status & ~({RULES{status_write}} & bus_wdata[RULES-1:0]);
  assign count_base   = count_write ? 16'd0 : count;

  // A bus write in the cycle of a log entry is applied first, so the entry is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status      <= '0;
      count       <= '0;
      first_valid <= 1'b0;
      first_rule  <= '0;
      first_bank  <= '0;
    end else begin
      status <= status_kept | ({RULES{log_event}} & log_rules);
      if (log_event && count_base != 16'hFFFF)
        count <= count_base + 16'd1;
      else
        count <= count_base;
      if (first_write) begin
        first_valid <= 1'b0;
        first_rule  <= '0;
        first_bank  <= '0;
      end
      if (log_event && (first_write || !first_valid)) begin
        first_valid <= 1'b1;
        first_rule  <= log_rule;
        first_bank  <= log_bank;
      end
    end
  end

  always_comb begin
    bus_rdata = '0;
    if (bus_hit) begin
      case (bus_addr[7:2])
        6'd0:
          bus_rdata = {{(32 - RULES){1'b0}}, status};
        6'd1:
          bus_rdata = {16'd0, count};
        6'd2:
          bus_rdata = {first_valid, 19'd0, first_rule, 4'd0, first_bank};
        default:
          bus_rdata = '0;
      endcase
    end
  end

endmodule
