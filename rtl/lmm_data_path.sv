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
  output logic [BANKS*WAYS-1:0]     way_in_use       // host access decided, macro access to come
);

  // WAYS IN USE
  // Registered, so the victim choice sees them a cycle late. A bank is looked up at the earliest
  // four cycles after an access to it is decided, because an ACT takes two CKs.
  logic [BANKS*WAYS-1:0] stall_way_in_use;
  logic [BANKS*WAYS-1:0] host_way_in_use;
  logic [BANKS*WAYS-1:0] macro_way_in_use;

  always_ff @(posedge clk) begin
    if (!rst_n)
      way_in_use <= '0;
    else
      way_in_use <= host_way_in_use | macro_way_in_use | stall_way_in_use;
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
  logic                reissue_grant;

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
    .row_event          (row_event),
    .stall_query_bank   (stall_query_bank),
    .stall_query_way    (stall_query_way),
    .stall_query_sector (stall_query_sector),
    .stall_query_valid  (stall_query_valid),
    .reissue_valid      (reissue_valid),
    .reissue_bank       (reissue_bank),
    .reissue_sector     (reissue_sector),
    .reissue_way        (reissue_way),
    .reissue_drop       (reissue_drop),
    .reissue_grant      (reissue_grant),
    .stall_req          (stall_req),
    .stall_hold         (stall_hold),
    .stall_delay1       (stall_delay1),
    .stall_delay2       (stall_delay2),
    .stall_delay3       (stall_delay3),
    .way_in_use         (stall_way_in_use)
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
  logic                mrr_issue;
  logic [7:0]          mrr_byte;
  logic                write_fire;
  logic [3:0]          write_bank;
  logic [5:0]          write_sector;
  logic [WAY_BITS-1:0] write_way;
  logic                write_drop;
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
    .mrr_issue      (mrr_issue),
    .mrr_byte       (mrr_byte),
    .write_fire     (write_fire),
    .write_bank     (write_bank),
    .write_sector   (write_sector),
    .write_way      (write_way),
    .write_drop     (write_drop),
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
    .write_drop       (write_drop),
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
    .dirty_set        (dirty_set),
    .dirty_bank       (dirty_bank),
    .dirty_way        (dirty_way),
    .dirty_sector     (dirty_sector),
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

  // READ SERIALIZER
  lmm_read_serializer u_read_serializer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .buffer_write (buffer_write),
    .buffer_mrr   (buffer_mrr),
    .buffer_byte  (buffer_byte),
    .read_data    (buffer_data),
    .output_beat  (output_beat),
    .output_idle  (output_idle),
    .rdbi_enable  (rdbi_enable),
    .phy_rd_data  (phy_rd_data),
    .phy_rd_dmi   (phy_rd_dmi),
    .phy_rd_valid (phy_rd_valid)
  );

endmodule
