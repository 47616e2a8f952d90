// Host read and write pipeline, stall and freeze, and the data macros.
module lmm_data_path
  import lmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      cmd_valid,
  input  cmd_kind_t                 cmd_kind,
  input  logic [3:0]                cmd_bank,
  input  logic [5:0]                cmd_col,
  input  logic                      check_valid,
  input  logic [BANKS*WAY_BITS-1:0] open_way,
  input  logic [BANKS-1:0]          open_resident,
  input  logic [BANKS-1:0]          open_pending,
  input  row_event_t                row_event,
  input  logic [4:0]                read_latency,
  input  logic [4:0]                write_latency,
  input  logic                      dm_enable,
  input  logic                      wdbi_enable,
  input  logic                      rdbi_enable,
  input  logic [7:0]                mrr_data,
  input  logic [63:0]               phy_wr_data,
  input  logic [7:0]                phy_wr_dmi,
  output logic [63:0]               phy_rd_data,
  output logic [7:0]                phy_rd_dmi,
  output logic                      phy_rd_valid,
  output logic                      stall_req,
  output logic                      freeze,          // host timeline held this cycle
  output logic                      stall_event,
  output logic [3:0]                stall_query_bank,
  output logic [WAY_BITS-1:0]       stall_query_way,
  output logic [5:0]                stall_query_sector,
  input  logic                      stall_query_valid,
  output logic                      dirty_set,
  output logic [3:0]                dirty_bank,
  output logic [WAY_BITS-1:0]       dirty_way,
  output logic [5:0]                dirty_sector,
  input  logic                      fe_request,      // fill write or evict read, takes a free slot
  input  logic                      fe_write,
  input  logic [3:0]                fe_bank,
  input  logic [WAY_BITS-1:0]       fe_way,
  input  logic [5:0]                fe_sector,
  input  logic [255:0]              fe_write_data,
  output logic                      fe_grant,
  output logic                      fe_read_valid,   // evict read data
  output logic [255:0]              fe_read_data,
  output logic [BANKS-1:0]          fetch_wanted,    // held sectors wait for their rows' data
  input  logic                      fetch_valid,
  input  logic [3:0]                fetch_bank,
  input  logic [ROW_BITS-1:0]       fetch_row,
  input  logic                      capture_valid,   // fe_write_data holds a fetched sector
  input  logic [3:0]                capture_bank,
  input  logic [ROW_BITS-1:0]       capture_row,
  input  logic [5:0]                capture_sector,
  input  logic                      fill_done,
  input  logic [BANKS*WAYS-1:0]     head_ways,
  input  logic                      alloc_valid,
  input  logic [3:0]                alloc_bank,
  input  logic [WAY_BITS-1:0]       alloc_way,
  input  logic [ROW_BITS-1:0]       alloc_row,
  input  logic                      pend_valid,
  input  logic [3:0]                pend_bank,
  input  logic [ROW_BITS-1:0]       pend_row,
  output logic                      apart_wanted,
  output logic [3:0]                apart_bank,
  output logic [ROW_BITS-1:0]       apart_row,
  input  logic [BANKS-1:0]          apart_ready,
  output logic [1:0]                miss_kept,
  output logic                      apart_over,
  input  logic [ENTRY_BITS:0]       miss_free,
  output logic [BANKS*WAYS-1:0]     way_in_use       // host access decided, macro access to come
);

  // WAYS IN USE
  // Registered, so the victim choice sees them a cycle late. A bank is looked up at the earliest
  // four cycles after an access to it is decided, because an ACT takes two CKs.
  logic [BANKS*WAYS-1:0] stall_way_in_use;
  logic [BANKS*WAYS-1:0] host_way_in_use;
  logic [BANKS*WAYS-1:0] macro_way_in_use;
  logic [BANKS*WAYS-1:0] held_way_in_use;

  always_ff @(posedge clk) begin
    if (!rst_n)
      way_in_use <= '0;
    else
      way_in_use <= host_way_in_use | macro_way_in_use | stall_way_in_use | held_way_in_use;
  end

  // STALL
  logic                stall_new;
  logic [WAY_BITS-1:0] stall_way;
  logic                stall_way_live;
  logic                stall_reissue;
  logic                stall_hold;
  logic                stall_delay1;
  logic                stall_delay2;
  logic                stall_delay3;
  logic                reissue_valid;
  logic [3:0]          reissue_bank;
  logic [5:0]          reissue_sector;
  logic [WAY_BITS-1:0] reissue_way;
  logic                reissue_drop;
  logic                reissue_live;
  logic                stall_query_live;
  logic                stall_query_held;
  logic [3:0]          waiting_valid;
  logic [3:0][3:0]     waiting_bank;
  logic [3:0][5:0]     waiting_sector;
  logic [3:0]          waiting_write;
  logic                reissue_grant;
  logic                stall_write;
  logic                stall_extend;

  assign stall_write = (cmd_kind == CMD_WR) | (cmd_kind == CMD_MWR);

  lmm_stall_control u_stall_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .cmd_valid          (cmd_valid),
    .stall_new          (stall_new),
    .stall_bank         (cmd_bank),
    .stall_sector       (cmd_col),
    .stall_way          (stall_way),
    .stall_way_live     (stall_way_live),
    .stall_reissue      (stall_reissue),
    .stall_write        (stall_write),
    .stall_extend       (stall_extend),
    .row_event          (row_event),
    .stall_query_bank   (stall_query_bank),
    .stall_query_way    (stall_query_way),
    .stall_query_sector (stall_query_sector),
    .stall_query_valid  (stall_query_valid),
    .stall_query_live   (stall_query_live),
    .stall_query_held   (stall_query_held),
    .reissue_valid      (reissue_valid),
    .reissue_bank       (reissue_bank),
    .reissue_sector     (reissue_sector),
    .reissue_way        (reissue_way),
    .reissue_drop       (reissue_drop),
    .reissue_live       (reissue_live),
    .reissue_grant      (reissue_grant),
    .stall_req          (stall_req),
    .stall_hold         (stall_hold),
    .stall_delay1       (stall_delay1),
    .stall_delay2       (stall_delay2),
    .stall_delay3       (stall_delay3),
    .way_in_use         (stall_way_in_use),
    .waiting_valid      (waiting_valid),
    .waiting_bank       (waiting_bank),
    .waiting_sector     (waiting_sector),
    .waiting_write      (waiting_write)
  );

  assign freeze      = stall_delay2;
  assign stall_event = stall_hold;

  // HOST PIPELINE
  logic                read_claim;
  logic                read_issue;
  logic [3:0]          read_bank;
  logic [5:0]          read_sector;
  logic [WAY_BITS-1:0] read_way;
  logic                read_drop;
  logic                read_live;
  logic                mrr_issue;
  logic [7:0]          mrr_byte;
  logic                write_fire;
  logic [3:0]          write_bank;
  logic [5:0]          write_sector;
  logic [WAY_BITS-1:0] write_way;
  logic                write_drop;
  logic                write_live;
  logic [3:0]          capture_beat;
  logic                capture_mwr;
  logic [3:0]          output_beat;
  logic                output_idle;

  lmm_host_pipe u_host_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_bank       (cmd_bank),
    .cmd_col        (cmd_col),
    .check_valid    (check_valid),
    .open_way       (open_way),
    .open_resident  (open_resident),
    .open_pending   (open_pending),
    .read_latency   (read_latency),
    .write_latency  (write_latency),
    .mrr_data       (mrr_data),
    .stall_hold     (stall_hold),
    .stall_delay1   (stall_delay1),
    .stall_delay2   (stall_delay2),
    .stall_delay3   (stall_delay3),
    .row_event      (row_event),
    .stall_new      (stall_new),
    .stall_way      (stall_way),
    .stall_way_live (stall_way_live),
    .stall_reissue  (stall_reissue),
    .read_claim     (read_claim),
    .read_issue     (read_issue),
    .read_bank      (read_bank),
    .read_sector    (read_sector),
    .read_way       (read_way),
    .read_drop      (read_drop),
    .read_live      (read_live),
    .mrr_issue      (mrr_issue),
    .mrr_byte       (mrr_byte),
    .write_fire     (write_fire),
    .write_bank     (write_bank),
    .write_sector   (write_sector),
    .write_way      (write_way),
    .write_drop     (write_drop),
    .write_live     (write_live),
    .capture_beat   (capture_beat),
    .capture_mwr    (capture_mwr),
    .output_beat    (output_beat),
    .output_idle    (output_idle),
    .way_in_use     (host_way_in_use)
  );

  // WRITE ASSEMBLY
  logic [255:0] ready_data;
  logic [31:0]  ready_mask;
  logic         ready_masked;

  lmm_write_assembly u_write_assembly (
    .clk          (clk),
    .scan_en      (scan_en),
    .phy_wr_data  (phy_wr_data),
    .phy_wr_dmi   (phy_wr_dmi),
    .capture_beat (capture_beat),
    .capture_mwr  (capture_mwr),
    .dm_enable    (dm_enable),
    .wdbi_enable  (wdbi_enable),
    .ready_data   (ready_data),
    .ready_mask   (ready_mask),
    .ready_masked (ready_masked)
  );

  // MACRO PORT
  logic [DATA_MACROS-1:0] macro_enable;
  logic                   macro_write;
  logic [7:0]             macro_address;
  logic [255:0]           macro_write_data;
  logic [255:0]           read_data;
  logic                   read_load;
  logic [255:0]           buffer_data;
  logic                   buffer_write;
  logic                   buffer_mrr;
  logic [7:0]             buffer_byte;
  logic                   move_wanted;
  logic [3:0]             move_bank;
  logic [WAY_BITS-1:0]    move_way;
  logic [5:0]             move_sector;
  logic [255:0]           move_data;
  logic                   move_grant;
  logic                   write_held;       // the write at the queue head goes to a held sector
  logic                   macro_dirty_set;
  logic [3:0]             macro_dirty_bank;
  logic [WAY_BITS-1:0]    macro_dirty_way;
  logic [5:0]             macro_dirty_sector;

  lmm_macro_port u_macro_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_claim       (read_claim),
    .read_issue       (read_issue),
    .read_bank        (read_bank),
    .read_sector      (read_sector),
    .read_way         (read_way),
    .read_drop        (read_drop),
    .mrr_issue        (mrr_issue),
    .mrr_byte         (mrr_byte),
    .write_fire       (write_fire),
    .write_bank       (write_bank),
    .write_sector     (write_sector),
    .write_way        (write_way),
    .write_drop       (write_drop | write_held),
    .ready_data       (ready_data),
    .ready_mask       (ready_mask),
    .ready_masked     (ready_masked),
    .ready_load       (capture_beat[3]),
    .reissue_valid    (reissue_valid),
    .reissue_bank     (reissue_bank),
    .reissue_sector   (reissue_sector),
    .reissue_way      (reissue_way),
    .reissue_drop     (reissue_drop),
    .reissue_grant    (reissue_grant),
    .fe_request       (fe_request),
    .fe_write         (fe_write),
    .fe_bank          (fe_bank),
    .fe_way           (fe_way),
    .fe_sector        (fe_sector),
    .fe_write_data    (fe_write_data),
    .fe_grant         (fe_grant),
    .fe_read_valid    (fe_read_valid),
    .move_wanted      (move_wanted),
    .move_bank        (move_bank),
    .move_way         (move_way),
    .move_sector      (move_sector),
    .move_data        (move_data),
    .move_grant       (move_grant),
    .read_data        (read_data),
    .macro_enable     (macro_enable),
    .macro_write      (macro_write),
    .macro_address    (macro_address),
    .macro_write_data (macro_write_data),
    .read_load        (read_load),
    .buffer_data      (buffer_data),
    .buffer_write     (buffer_write),
    .buffer_mrr       (buffer_mrr),
    .buffer_byte      (buffer_byte),
    .dirty_set        (macro_dirty_set),
    .dirty_bank       (macro_dirty_bank),
    .dirty_way        (macro_dirty_way),
    .dirty_sector     (macro_dirty_sector),
    .way_in_use       (macro_way_in_use)
  );


  // DATA MACROS
  logic [DATA_MACROS-1:0][255:0] macro_read_data;

  for (genvar macro = 0; macro < DATA_MACROS; macro++) begin : g_macro
    lmm_sram_1p u_data (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (macro_enable[macro]),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (macro_read_data[macro])
    );
  end

  // READ MUX
  lmm_read_mux u_read_mux (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .macro_enable    (macro_enable),
    .macro_write     (macro_write),
    .macro_read_data (macro_read_data),
    .read_load       (read_load),
    .read_data       (read_data)
  );

  assign fe_read_data = read_data;

  // HELD SECTORS
  // Only 2 ways per bank can all be pinned by accesses that a freeze holds, so only then is a
  // stalled access of a waiting row served from a sector fetched apart from the ways.
  logic         read_probe;
  logic [3:0]   probe_bank;
  logic [5:0]   probe_sector;
  logic [WAY_BITS-1:0] probe_way;
  logic         probe_live;
  logic         read_held;
  logic [255:0] read_held_data;
  logic [255:0] serial_data;
  logic         held_dirty_set;
  logic [3:0]   held_dirty_bank;
  logic [WAY_BITS-1:0] held_dirty_way;
  logic [5:0]   held_dirty_sector;

  assign read_probe   = (read_issue & ~(read_drop & ~read_live)) | (reissue_grant & ~reissue_drop);
  assign probe_bank   = read_issue ? read_bank : reissue_bank;
  assign probe_sector = read_issue ? read_sector : reissue_sector;
  assign probe_way    = read_issue ? read_way : reissue_way;
  assign probe_live   = read_issue ? read_live : reissue_live;

  if (WAYS == 2) begin : g_held
    lmm_held_sectors u_held_sectors (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .row_event      (row_event),
      .waiting_valid  (waiting_valid),
      .waiting_bank   (waiting_bank),
      .waiting_sector (waiting_sector),
      .waiting_write  (waiting_write),
      .pend_valid     (pend_valid),
      .pend_bank      (pend_bank),
      .pend_row       (pend_row),
      .alloc_valid    (alloc_valid),
      .alloc_bank     (alloc_bank),
      .alloc_way      (alloc_way),
      .alloc_row      (alloc_row),
      .fetch_wanted   (fetch_wanted),
      .fetch_fire     (fetch_valid),
      .fetch_bank     (fetch_bank),
      .fetch_row      (fetch_row),
      .apart_wanted   (apart_wanted),
      .apart_bank     (apart_bank),
      .apart_row      (apart_row),
      .apart_ready    (apart_ready),
      .miss_kept      (miss_kept),
      .apart_over     (apart_over),
      .capture_valid  (capture_valid),
      .capture_bank   (capture_bank),
      .capture_row    (capture_row),
      .capture_sector (capture_sector),
      .capture_data   (fe_write_data),
      .fill_done      (fill_done),
      .head_ways      (head_ways),
      .query_bank     (stall_query_bank),
      .query_sector   (stall_query_sector),
      .query_way      (stall_query_way),
      .query_live     (stall_query_live),
      .query_held     (stall_query_held),
      .read_probe     (read_probe),
      .read_bank      (probe_bank),
      .read_sector    (probe_sector),
      .read_way       (probe_way),
      .read_live      (probe_live),
      .read_held      (read_held),
      .read_held_data (read_held_data),
      .write_fire     (write_fire & ~(write_drop & ~write_live)),
      .write_bank     (write_bank),
      .write_sector   (write_sector),
      .write_way      (write_way),
      .write_live     (write_live),
      .write_data     (ready_data),
      .write_mask     (ready_mask),
      .write_held     (write_held),
      .move_wanted    (move_wanted),
      .move_bank      (move_bank),
      .move_way       (move_way),
      .move_sector    (move_sector),
      .move_data      (move_data),
      .move_grant     (move_grant),
      .dirty_set      (held_dirty_set),
      .dirty_bank     (held_dirty_bank),
      .dirty_way      (held_dirty_way),
      .dirty_sector   (held_dirty_sector),
      .way_in_use     (held_way_in_use)
    );

    assign stall_extend = miss_free < (ENTRY_BITS+1)'(miss_kept);
  end else begin : g_no_held
    assign stall_extend      = 1'b0;
    assign fetch_wanted      = '0;
    assign apart_wanted      = 1'b0;
    assign apart_bank        = '0;
    assign apart_row         = '0;
    assign miss_kept         = '0;
    assign apart_over        = 1'b0;
    assign stall_query_held  = 1'b0;
    assign read_held         = 1'b0;
    assign read_held_data    = '0;
    assign move_wanted       = 1'b0;
    assign move_bank         = '0;
    assign move_way          = '0;
    assign move_sector       = '0;
    assign move_data         = '0;
    assign held_dirty_set    = 1'b0;
    assign held_dirty_bank   = '0;
    assign held_dirty_way    = '0;
    assign held_dirty_sector = '0;
    assign held_way_in_use   = '0;
    assign write_held        = 1'b0;
  end

  assign serial_data = read_held ? read_held_data : buffer_data;

  // A sector is moved only in a cycle with no host write at the port, so the two never meet
  assign dirty_set    = macro_dirty_set | held_dirty_set;
  assign dirty_bank   = held_dirty_set ? held_dirty_bank : macro_dirty_bank;
  assign dirty_way    = held_dirty_set ? held_dirty_way : macro_dirty_way;
  assign dirty_sector = held_dirty_set ? held_dirty_sector : macro_dirty_sector;

  // READ SERIALIZER
  lmm_read_serializer u_read_serializer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .buffer_write (buffer_write),
    .buffer_mrr   (buffer_mrr),
    .buffer_byte  (buffer_byte),
    .read_data    (serial_data),
    .output_beat  (output_beat),
    .output_idle  (output_idle),
    .rdbi_enable  (rdbi_enable),
    .phy_rd_data  (phy_rd_data),
    .phy_rd_dmi   (phy_rd_dmi),
    .phy_rd_valid (phy_rd_valid)
  );

endmodule
