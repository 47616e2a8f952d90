// Carmel-LMM: LPDDR5-4800 device-model core for one x16 channel.
module carmel_lmm
  import lmm_pkg::*;
(
  // PHY side, west
  input  logic         ck_core,
  input  logic         rst_core_n,
  input  logic         phy_cs,
  input  logic [6:0]   phy_ca,
  input  logic [63:0]  phy_wr_data,
  input  logic [7:0]   phy_wr_dmi,
  output logic [63:0]  phy_rd_data,
  output logic [7:0]   phy_rd_dmi,
  output logic         phy_rd_valid,
  output logic         stall_req,

  // emulator link, east
  input  logic         ck_link,
  input  logic         rst_link_n,
  input  logic         lnk_rx_valid,
  input  logic [127:0] lnk_rx_data,
  output logic         lnk_rx_ready,
  output logic         lnk_tx_valid,
  output logic [127:0] lnk_tx_data,
  input  logic         lnk_tx_ready,

  // register port, north
  input  logic         ck_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan, north
  input  logic         ck_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_link;
  logic clk_reg;
  logic core_rst_n;
  logic link_rst_n;
  logic reg_rst_n;

  lmm_clock_mux u_core_clock_mux (.functional_clk(ck_core), .scan_clk(ck_scan), .scan_mode(scan_mode), .clk(clk_core));
  lmm_clock_mux u_link_clock_mux (.functional_clk(ck_link), .scan_clk(ck_scan), .scan_mode(scan_mode), .clk(clk_link));
  lmm_clock_mux u_reg_clock_mux  (.functional_clk(ck_reg),  .scan_clk(ck_scan), .scan_mode(scan_mode), .clk(clk_reg));

  lmm_reset_sync u_core_reset_sync (.clk(clk_core), .raw_rst_n(rst_core_n), .scan_mode(scan_mode), .rst_n(core_rst_n));
  lmm_reset_sync u_link_reset_sync (.clk(clk_link), .raw_rst_n(rst_link_n), .scan_mode(scan_mode), .rst_n(link_rst_n));
  lmm_reset_sync u_reg_reset_sync  (.clk(clk_reg),  .raw_rst_n(rst_reg_n),  .scan_mode(scan_mode), .rst_n(reg_rst_n));

  // Chains are stitched in the layout; the RTL ports stay low until then
  assign scan_out = '0;

  // DECODED COMMANDS
  logic                early_access;
  logic [3:0]          early_col;
  logic [3:0]          check_bank;
  logic [2:1]          check_col;
  logic                cmd_valid;
  cmd_kind_t           cmd_kind;
  logic [3:0]          cmd_bank;
  logic [ROW_BITS-1:0] cmd_row;
  logic [5:0]          cmd_col;
  logic                cmd_ap;
  logic [6:0]          cmd_ma;
  logic [7:0]          cmd_op;

  // MODE REGISTERS
  logic [4:0]          read_latency;
  logic [4:0]          write_latency;
  logic                dm_enable;
  logic                wdbi_enable;
  logic                rdbi_enable;
  logic [7:0]          mrr_data;

  // REGISTER BUS, core domain
  logic                bus_valid;
  logic                bus_write;
  logic [15:0]         bus_addr;
  logic [31:0]         bus_wdata;
  logic [31:0]         mode_rdata;
  logic [31:0]         violation_rdata;
  logic [31:0]         counter_rdata;
  timing_t             timing;

  // HOST TIMELINE
  logic                freeze;
  logic [EVENTS-1:0]   events;
  logic                violation_event;
  logic                stall_event;

  // DIRECTORY
  logic [BANKS*WAY_BITS-1:0] open_way;
  logic [BANKS-1:0]          open_resident;
  logic [BANKS-1:0]          open_pending;
  row_event_t                row_event;
  logic                      hit_event;
  logic                      miss_event;
  logic                      alloc_valid;
  logic [3:0]                alloc_bank;
  logic [WAY_BITS-1:0]       alloc_way;
  logic [ROW_BITS-1:0]       alloc_row;
  logic [ROW_BITS-1:0]       alloc_victim_row;
  logic                      alloc_victim_dirty;
  logic                      miss_ready;
  logic [BANKS*WAYS-1:0]     way_busy;
  logic [BANKS*WAYS-1:0]     way_in_use;
  logic                      fill_done;
  logic [BANKS*WAYS-1:0]     head_ways;
  logic [BANKS*WAYS-1:0]     row_dirty;
  logic [BANKS-1:0]          fetch_wanted;
  logic                      fetch_valid;
  logic [3:0]                fetch_bank;
  logic [ROW_BITS-1:0]       fetch_row;
  logic                      capture_valid;
  logic [3:0]                capture_bank;
  logic [ROW_BITS-1:0]       capture_row;
  logic [5:0]                capture_sector;
  logic                      apart_wanted;
  logic [3:0]                apart_bank;
  logic [ROW_BITS-1:0]       apart_row;
  logic [BANKS-1:0]          apart_ready;
  logic [1:0]                miss_kept;
  logic                      apart_over;
  logic [ENTRY_BITS:0]       miss_free;
  logic                      pend_valid;
  logic [3:0]                pend_bank;
  logic [ROW_BITS-1:0]       pend_row;

  // SECTOR STATE
  logic                      check_valid;
  logic [3:0]                stall_query_bank;
  logic [WAY_BITS-1:0]       stall_query_way;
  logic [5:0]                stall_query_sector;
  logic                      stall_query_valid;
  logic                      dirty_set;
  logic [3:0]                dirty_bank;
  logic [WAY_BITS-1:0]       dirty_way;
  logic [5:0]                dirty_sector;
  logic                      fill_set;
  logic [3:0]                fill_bank;
  logic [WAY_BITS-1:0]       fill_way;
  logic [5:0]                fill_sector;

  // MACRO PORT FOR FILL AND EVICT
  logic                      fe_request;
  logic                      fe_write;
  logic [3:0]                fe_bank;
  logic [WAY_BITS-1:0]       fe_way;
  logic [5:0]                fe_sector;
  logic [255:0]              fe_write_data;
  logic                      fe_grant;
  logic                      fe_read_valid;
  logic [255:0]              fe_read_data;
  logic                      fill_event;
  logic                      evict_event;
  logic                      drop_event;

  // UNITS
  lmm_cmd_decoder u_cmd_decoder (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .phy_cs       (phy_cs),
    .phy_ca       (phy_ca),
    .early_access (early_access),
    .early_col    (early_col),
    .check_bank   (check_bank),
    .check_col    (check_col),
    .cmd_valid    (cmd_valid),
    .cmd_kind     (cmd_kind),
    .cmd_bank     (cmd_bank),
    .cmd_row      (cmd_row),
    .cmd_col      (cmd_col),
    .cmd_ap       (cmd_ap),
    .cmd_ma       (cmd_ma),
    .cmd_op       (cmd_op)
  );

  lmm_mode_regs u_mode_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_ma        (cmd_ma),
    .cmd_op        (cmd_op),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rdata     (mode_rdata),
    .read_latency  (read_latency),
    .write_latency (write_latency),
    .dm_enable     (dm_enable),
    .wdbi_enable   (wdbi_enable),
    .rdbi_enable   (rdbi_enable),
    .mrr_data      (mrr_data)
  );

  lmm_bank_tracker u_bank_tracker (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .freeze          (freeze),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_bank        (cmd_bank),
    .cmd_ap          (cmd_ap),
    .write_latency   (write_latency),
    .timing          (timing),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_rdata       (violation_rdata),
    .violation_event (violation_event)
  );

  lmm_row_directory u_row_directory (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_kind           (cmd_kind),
    .cmd_bank           (cmd_bank),
    .cmd_row            (cmd_row),
    .cmd_ap             (cmd_ap),
    .open_way           (open_way),
    .open_resident      (open_resident),
    .open_pending       (open_pending),
    .row_event          (row_event),
    .miss_ready         (miss_ready),
    .way_busy           (way_busy),
    .way_in_use         (way_in_use),
    .fill_done          (fill_done),
    .head_ways          (head_ways),
    .row_dirty          (row_dirty),
    .alloc_valid        (alloc_valid),
    .alloc_bank         (alloc_bank),
    .alloc_way          (alloc_way),
    .alloc_row          (alloc_row),
    .alloc_victim_row   (alloc_victim_row),
    .alloc_victim_dirty (alloc_victim_dirty),
    .fetch_wanted       (fetch_wanted),
    .fetch_valid        (fetch_valid),
    .fetch_bank         (fetch_bank),
    .fetch_row          (fetch_row),
    .apart_wanted       (apart_wanted),
    .apart_bank         (apart_bank),
    .apart_row          (apart_row),
    .apart_ready        (apart_ready),
    .miss_kept          (miss_kept),
    .apart_over         (apart_over),
    .miss_free          (miss_free),
    .pend_valid         (pend_valid),
    .pend_bank          (pend_bank),
    .pend_row           (pend_row),
    .hit_event          (hit_event),
    .miss_event         (miss_event)
  );

  lmm_sector_state u_sector_state (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_bank         (alloc_bank),
    .alloc_way          (alloc_way),
    .open_way           (open_way),
    .early_access       (early_access),
    .early_col          (early_col),
    .cmd_bank           (check_bank),
    .cmd_col            (check_col),
    .check_valid        (check_valid),
    .stall_query_bank   (stall_query_bank),
    .stall_query_way    (stall_query_way),
    .stall_query_sector (stall_query_sector),
    .stall_query_valid  (stall_query_valid),
    .fill_set           (fill_set),
    .fill_bank          (fill_bank),
    .fill_way           (fill_way),
    .fill_sector        (fill_sector),
    .dirty_set          (dirty_set),
    .dirty_bank         (dirty_bank),
    .dirty_way          (dirty_way),
    .dirty_sector       (dirty_sector),
    .row_dirty          (row_dirty)
  );

  lmm_data_path u_data_path (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_kind           (cmd_kind),
    .cmd_bank           (cmd_bank),
    .cmd_col            (cmd_col),
    .check_valid        (check_valid),
    .open_way           (open_way),
    .open_resident      (open_resident),
    .open_pending       (open_pending),
    .row_event          (row_event),
    .read_latency       (read_latency),
    .write_latency      (write_latency),
    .dm_enable          (dm_enable),
    .wdbi_enable        (wdbi_enable),
    .rdbi_enable        (rdbi_enable),
    .mrr_data           (mrr_data),
    .phy_wr_data        (phy_wr_data),
    .phy_wr_dmi         (phy_wr_dmi),
    .phy_rd_data        (phy_rd_data),
    .phy_rd_dmi         (phy_rd_dmi),
    .phy_rd_valid       (phy_rd_valid),
    .stall_req          (stall_req),
    .freeze             (freeze),
    .stall_event        (stall_event),
    .stall_query_bank   (stall_query_bank),
    .stall_query_way    (stall_query_way),
    .stall_query_sector (stall_query_sector),
    .stall_query_valid  (stall_query_valid),
    .dirty_set          (dirty_set),
    .dirty_bank         (dirty_bank),
    .dirty_way          (dirty_way),
    .dirty_sector       (dirty_sector),
    .fe_request         (fe_request),
    .fe_write           (fe_write),
    .fe_bank            (fe_bank),
    .fe_way             (fe_way),
    .fe_sector          (fe_sector),
    .fe_write_data      (fe_write_data),
    .fe_grant           (fe_grant),
    .fe_read_valid      (fe_read_valid),
    .fe_read_data       (fe_read_data),
    .fetch_wanted       (fetch_wanted),
    .fetch_valid        (fetch_valid),
    .fetch_bank         (fetch_bank),
    .fetch_row          (fetch_row),
    .capture_valid      (capture_valid),
    .capture_bank       (capture_bank),
    .capture_row        (capture_row),
    .capture_sector     (capture_sector),
    .fill_done          (fill_done),
    .head_ways          (head_ways),
    .alloc_valid        (alloc_valid),
    .alloc_bank         (alloc_bank),
    .alloc_way          (alloc_way),
    .alloc_row          (alloc_row),
    .pend_valid         (pend_valid),
    .pend_bank          (pend_bank),
    .pend_row           (pend_row),
    .apart_wanted       (apart_wanted),
    .apart_bank         (apart_bank),
    .apart_row          (apart_row),
    .apart_ready        (apart_ready),
    .miss_kept          (miss_kept),
    .apart_over         (apart_over),
    .miss_free          (miss_free),
    .way_in_use         (way_in_use)
  );

  lmm_fill_evict u_fill_evict (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .clk_link           (clk_link),
    .link_rst_n         (link_rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_bank         (alloc_bank),
    .alloc_way          (alloc_way),
    .alloc_row          (alloc_row),
    .alloc_victim_row   (alloc_victim_row),
    .alloc_victim_dirty (alloc_victim_dirty),
    .fetch_valid        (fetch_valid),
    .fetch_bank         (fetch_bank),
    .fetch_row          (fetch_row),
    .miss_ready         (miss_ready),
    .miss_free          (miss_free),
    .way_busy           (way_busy),
    .fill_done          (fill_done),
    .head_ways          (head_ways),
    .fill_set           (fill_set),
    .fill_bank          (fill_bank),
    .fill_way           (fill_way),
    .fill_sector        (fill_sector),
    .fe_request         (fe_request),
    .fe_write           (fe_write),
    .fe_bank            (fe_bank),
    .fe_way             (fe_way),
    .fe_sector          (fe_sector),
    .fe_write_data      (fe_write_data),
    .fe_grant           (fe_grant),
    .fe_read_valid      (fe_read_valid),
    .fe_read_data       (fe_read_data),
    .capture_valid      (capture_valid),
    .capture_bank       (capture_bank),
    .capture_row        (capture_row),
    .capture_sector     (capture_sector),
    .lnk_rx_valid       (lnk_rx_valid),
    .lnk_rx_data        (lnk_rx_data),
    .lnk_rx_ready       (lnk_rx_ready),
    .lnk_tx_valid       (lnk_tx_valid),
    .lnk_tx_data        (lnk_tx_data),
    .lnk_tx_ready       (lnk_tx_ready),
    .fill_event         (fill_event),
    .evict_event        (evict_event),
    .drop_event         (drop_event)
  );

  lmm_reg_port u_reg_port (
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .mode_rdata      (mode_rdata),
    .violation_rdata (violation_rdata),
    .counter_rdata   (counter_rdata),
    .timing          (timing)
  );

  // EVENTS
  assign events[EV_ACT]    = cmd_valid & (cmd_kind == CMD_ACT2);
  assign events[EV_READ]   = cmd_valid & (cmd_kind == CMD_RD);
  assign events[EV_WRITE]  = cmd_valid & (cmd_kind == CMD_WR);
  assign events[EV_MASKED] = cmd_valid & (cmd_kind == CMD_MWR);
  assign events[EV_PRE]    = cmd_valid & (cmd_kind == CMD_PRE);
  assign events[EV_REF]    = cmd_valid & (cmd_kind == CMD_REF);
  assign events[EV_HIT]    = hit_event;
  assign events[EV_MISS]   = miss_event;
  assign events[EV_EVICT]  = evict_event;
  assign events[EV_FILL]   = fill_event;
  assign events[EV_STALL]  = stall_event;
  assign events[EV_VIOL]   = violation_event;
  assign events[EV_UNSUP]  = cmd_valid & (cmd_kind == CMD_UNSUP);
  assign events[EV_DROP]   = drop_event;

  lmm_event_counters u_event_counters (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .events    (events),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_rdata (counter_rdata)
  );

endmodule
