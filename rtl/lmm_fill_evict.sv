// Miss queue, evict read-out, fill write-in and the emulator link.
module lmm_fill_evict
  import lmm_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  clk_link,
  input  logic                  link_rst_n,
  input  logic                  scan_en,
  input  logic                  alloc_valid,
  input  logic [3:0]            alloc_bank,
  input  logic [WAY_BITS-1:0]   alloc_way,
  input  logic [ROW_BITS-1:0]   alloc_row,
  input  logic [ROW_BITS-1:0]   alloc_victim_row,
  input  logic                  alloc_victim_dirty,
  input  logic                  fetch_valid,
  input  logic [3:0]            fetch_bank,
  input  logic [ROW_BITS-1:0]   fetch_row,
  output logic                  miss_ready,
  output logic [ENTRY_BITS:0]   miss_free,        // free entries, at 2 ways
  output logic [BANKS*WAYS-1:0] way_busy,
  output logic                  fill_done,
  output logic [BANKS*WAYS-1:0] head_ways,
  output logic                  fill_set,
  output logic [3:0]            fill_bank,
  output logic [WAY_BITS-1:0]   fill_way,
  output logic [5:0]            fill_sector,
  output logic                  fe_request,
  output logic                  fe_write,
  output logic [3:0]            fe_bank,
  output logic [WAY_BITS-1:0]   fe_way,
  output logic [5:0]            fe_sector,
  output logic [255:0]          fe_write_data,
  input  logic                  fe_grant,
  input  logic                  fe_read_valid,
  input  logic [255:0]          fe_read_data,
  output logic                  capture_valid,
  output logic [3:0]            capture_bank,
  output logic [ROW_BITS-1:0]   capture_row,
  output logic [5:0]            capture_sector,
  input  logic                  lnk_rx_valid,
  input  logic [127:0]          lnk_rx_data,
  output logic                  lnk_rx_ready,
  output logic                  lnk_tx_valid,
  output logic [127:0]          lnk_tx_data,
  input  logic                  lnk_tx_ready,
  output logic                  fill_event,
  output logic                  evict_event,
  output logic                  drop_event
);

  localparam int DESC_BITS = 1 + 4 + ROW_BITS;

  // HANDSHAKE
  logic core_run;
  logic core_down;
  logic core_flushed;
  logic link_run;
  logic link_down;
  logic link_abort;
  logic link_idle;
  logic tx_idle;
  logic rx_idle;
  logic reads_in_flight;

  assign core_flushed = !fe_request && !reads_in_flight;
  assign link_idle    = tx_idle && rx_idle;

  lmm_link_handshake u_handshake (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .core_flushed (core_flushed),
    .core_run     (core_run),
    .core_down    (core_down),
    .clk_link     (clk_link),
    .link_rst_n   (link_rst_n),
    .link_idle    (link_idle),
    .link_run     (link_run),
    .link_down    (link_down),
    .link_abort   (link_abort)
  );

  // MISS QUEUE
  logic                 desc_push;
  logic                 desc_evict;
  logic [3:0]           desc_bank;
  logic [ROW_BITS-1:0]  desc_row;
  logic                 desc_space;
  logic [1:0]           desc_slot;
  logic                 desc_release;
  logic [1:0]           desc_release_slot;
  logic                 readout_start;
  logic [3:0]           readout_bank;
  logic [WAY_BITS-1:0]  readout_way;
  logic                 readout_busy;
  logic                 head_ready;
  logic [3:0]           head_bank;
  logic [WAY_BITS-1:0]  head_way;
  logic                 head_fetch;
  logic [ROW_BITS-1:0]  head_row;

  lmm_miss_queue u_miss_queue (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .core_run           (core_run),
    .core_down          (core_down),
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
    .head_ways          (head_ways),
    .desc_push          (desc_push),
    .desc_evict         (desc_evict),
    .desc_bank          (desc_bank),
    .desc_row           (desc_row),
    .desc_space         (desc_space),
    .desc_slot          (desc_slot),
    .desc_release       (desc_release),
    .desc_release_slot  (desc_release_slot),
    .readout_start      (readout_start),
    .readout_bank       (readout_bank),
    .readout_way        (readout_way),
    .readout_busy       (readout_busy),
    .head_ready         (head_ready),
    .head_bank          (head_bank),
    .head_way           (head_way),
    .head_fetch         (head_fetch),
    .head_row           (head_row),
    .fill_done          (fill_done),
    .fill_event         (fill_event),
    .evict_event        (evict_event)
  );

  // FRAME DESCRIPTORS, core to link
  logic                 tx_desc_available;
  logic                 tx_desc_evict;
  logic [3:0]           tx_desc_bank;
  logic [ROW_BITS-1:0]  tx_desc_row;
  logic                 tx_desc_pop;

  lmm_desc_fifo #(
    .WIDTH (DESC_BITS)
  ) u_desc_fifo (
    .write_clk      (clk_core),
    .write_rst_n    (core_rst_n),
    .write_flush    (core_down),
    .write_run      (core_run),
    .push           (desc_push),
    .push_data      ({desc_evict, desc_bank, desc_row}),
    .push_space     (desc_space),
    .push_slot      (desc_slot),
    .release_valid  (desc_release),
    .release_slot   (desc_release_slot),
    .read_clk       (clk_link),
    .read_rst_n     (link_rst_n),
    .read_flush     (link_down),
    .pop            (tx_desc_pop),
    .read_available (tx_desc_available),
    .read_data      ({tx_desc_evict, tx_desc_bank, tx_desc_row})
  );

  // EVICT READ-OUT
  logic                 evict_wanted;
  logic [3:0]           evict_bank;
  logic [WAY_BITS-1:0]  evict_way;
  logic [5:0]           evict_sector;
  logic                 evict_granted;
  logic [6:0]           tx_used;
  logic                 tx_write;
  logic [127:0]         tx_write_data;

  lmm_evict_reader u_evict_reader (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_run        (core_run),
    .core_down       (core_down),
    .start           (readout_start),
    .start_bank      (readout_bank),
    .start_way       (readout_way),
    .busy            (readout_busy),
    .read_wanted     (evict_wanted),
    .read_bank       (evict_bank),
    .read_way        (evict_way),
    .read_sector     (evict_sector),
    .read_granted    (evict_granted),
    .fe_read_valid   (fe_read_valid),
    .fe_read_data    (fe_read_data),
    .reads_in_flight (reads_in_flight),
    .fifo_used       (tx_used),
    .fifo_write      (tx_write),
    .fifo_write_data (tx_write_data)
  );

  // TRANSMIT BEATS, core to link
  logic                 tx_beat_available;
  logic                 tx_beat_read;
  logic [127:0]         tx_beat_data;

  lmm_beat_fifo u_tx_fifo (
    .scan_en        (scan_en),
    .write_clk      (clk_core),
    .write_rst_n    (core_rst_n),
    .write_flush    (core_down),
    .write_enable   (tx_write),
    .write_data     (tx_write_data),
    .write_used     (tx_used),
    .read_clk       (clk_link),
    .read_rst_n     (link_rst_n),
    .read_flush     (link_down),
    .read_enable    (tx_beat_read),
    .read_data      (tx_beat_data),
    .read_available (tx_beat_available)
  );

  // FILL WRITE-IN
  logic                 rx_available;
  logic                 rx_read;
  logic [127:0]         rx_read_data;
  logic                 fill_wanted;
  logic [3:0]           fill_write_bank;
  logic [WAY_BITS-1:0]  fill_write_way;
  logic [5:0]           fill_write_sector;
  logic                 fill_granted;

  lmm_fill_writer u_fill_writer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .core_run          (core_run),
    .core_down         (core_down),
    .head_ready        (head_ready),
    .head_bank         (head_bank),
    .head_way          (head_way),
    .head_fetch        (head_fetch),
    .head_row          (head_row),
    .fill_done         (fill_done),
    .fifo_available    (rx_available),
    .fifo_read         (rx_read),
    .fifo_read_data    (rx_read_data),
    .write_wanted      (fill_wanted),
    .write_bank        (fill_write_bank),
    .write_way         (fill_write_way),
    .write_sector      (fill_write_sector),
    .write_data        (fe_write_data),
    .write_granted     (fill_granted),
    .capture_valid     (capture_valid),
    .capture_bank      (capture_bank),
    .capture_row       (capture_row),
    .capture_sector    (capture_sector)
  );

  // RECEIVE BEATS, link to core
  logic [6:0]           rx_used;
  logic                 rx_write;
  logic [127:0]         rx_write_data;

  lmm_beat_fifo u_rx_fifo (
    .scan_en        (scan_en),
    .write_clk      (clk_link),
    .write_rst_n    (link_rst_n),
    .write_flush    (link_down),
    .write_enable   (rx_write),
    .write_data     (rx_write_data),
    .write_used     (rx_used),
    .read_clk       (clk_core),
    .read_rst_n     (core_rst_n),
    .read_flush     (core_down),
    .read_enable    (rx_read),
    .read_data      (rx_read_data),
    .read_available (rx_available)
  );

  // MACRO PORT
  // Fill writes go first because they release stalled host accesses. A
  // request holds until granted and the port rests one cycle after a grant.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fe_request <= 1'b0;
      fe_write   <= 1'b0;
      fe_bank    <= '0;
      fe_way     <= '0;
      fe_sector  <= '0;
    end else if (fe_request) begin
      if (fe_grant) begin
        fe_request <= 1'b0;
      end
    end else if (fill_wanted) begin
      fe_request <= 1'b1;
      fe_write   <= 1'b1;
      fe_bank    <= fill_write_bank;
      fe_way     <= fill_write_way;
      fe_sector  <= fill_write_sector;
    end else if (evict_wanted) begin
      fe_request <= 1'b1;
      fe_write   <= 1'b0;
      fe_bank    <= evict_bank;
      fe_way     <= evict_way;
      fe_sector  <= evict_sector;
    end
  end

  assign fill_granted  = fe_request && fe_write && fe_grant;
  assign evict_granted = fe_request && !fe_write && fe_grant;

  assign fill_set    = fill_granted;
  assign fill_bank   = fe_bank;
  assign fill_way    = fe_way;
  assign fill_sector = fe_sector;

  // LINK FRAMERS
  logic                 request_sent;
  logic [SEQ_BITS-1:0]  request_seq;
  logic                 drop_toggle;

  lmm_link_tx u_link_tx (
    .clk            (clk_link),
    .rst_n          (link_rst_n),
    .scan_en        (scan_en),
    .link_run       (link_run),
    .abort_request  (link_abort),
    .tx_idle        (tx_idle),
    .desc_available (tx_desc_available),
    .desc_evict     (tx_desc_evict),
    .desc_bank      (tx_desc_bank),
    .desc_row       (tx_desc_row),
    .desc_pop       (tx_desc_pop),
    .beat_available (tx_beat_available),
    .beat_read      (tx_beat_read),
    .beat_data      (tx_beat_data),
    .request_sent   (request_sent),
    .request_seq    (request_seq),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_data    (lnk_tx_data),
    .lnk_tx_ready   (lnk_tx_ready)
  );

  lmm_link_rx u_link_rx (
    .clk             (clk_link),
    .rst_n           (link_rst_n),
    .scan_en         (scan_en),
    .link_run        (link_run),
    .rx_idle         (rx_idle),
    .request_sent    (request_sent),
    .request_seq     (request_seq),
    .fifo_used       (rx_used),
    .fifo_write      (rx_write),
    .fifo_write_data (rx_write_data),
    .drop_toggle     (drop_toggle),
    .lnk_rx_valid    (lnk_rx_valid),
    .lnk_rx_data     (lnk_rx_data),
    .lnk_rx_ready    (lnk_rx_ready)
  );

  // DROPPED HEADERS, link to core
  // One toggle per dropped header is enough because headers come at most
  // once per link cycle, three core cycles. Edges are counted only while the
  // link is up, which hides the toggle's return to 0 at a link reset.
  logic drop_toggle_seen;
  logic drop_toggle_last;
  logic drop_edge;

  lmm_sync u_drop_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (drop_toggle),
    .sync_out (drop_toggle_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      drop_toggle_last <= 1'b0;
      drop_edge        <= 1'b0;
    end else begin
      drop_toggle_last <= drop_toggle_seen;
      drop_edge        <= drop_toggle_seen ^ drop_toggle_last;
    end
  end

  assign drop_event = drop_edge && core_run;

endmodule
