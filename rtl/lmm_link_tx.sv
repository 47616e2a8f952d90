// Transmit framer: FILL_REQ and EVICT frames from the descriptor FIFO, padding and ABORT.
module lmm_link_tx
  import lmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                link_run,
  input  logic                abort_request,   // ABORT owed to a core reset, after a link reset
  output logic                tx_idle,
  input  logic                desc_available,
  input  logic                desc_evict,
  input  logic [3:0]          desc_bank,
  input  logic [ROW_BITS-1:0] desc_row,
  output logic                desc_pop,
  input  logic                beat_available,
  output logic                beat_read,       // data follow in the next cycle
  input  logic [127:0]        beat_data,
  output logic                request_sent,
  output logic [SEQ_BITS-1:0] request_seq,
  output logic                lnk_tx_valid,
  output logic [127:0]        lnk_tx_data,
  input  logic                lnk_tx_ready
);

  // FRAME STATE
  logic                frame_active;
  logic                frame_evict;
  logic                frame_abort;
  logic                header_out;       // output register holds the header
  logic                padding;          // EVICT cut by a core reset
  logic                abort_due;
  logic [7:0]          loaded;           // data beats put in the output register, 0 to 128
  logic [7:0]          fetched;          // data beats read from the FIFO, 0 to 128
  logic [SEQ_BITS-1:0] seq;              // number of the next FILL_REQ

  // BEAT PIPELINE
  logic                fetch_pending;
  logic                skid_valid;
  logic [127:0]        skid_data;
  logic                out_valid;
  logic [127:0]        out_data;
  logic                skid_clk;
  logic                out_clk;

  logic                all_loaded;
  logic                all_fetched;
  logic                pop;
  logic                out_open;
  logic                out_held;
  logic                data_frame;
  logic                arrive;
  logic                load_data;
  logic                skid_take;
  logic                start_frame;
  logic                start_abort;
  logic                frame_end;
  logic [127:0]        header_beat;
  logic [127:0]        abort_beat;
  logic [127:0]        data_beat;

  assign all_loaded  = loaded == 8'(FRAME_BEATS);
  assign all_fetched = fetched == 8'(FRAME_BEATS);
  assign pop         = out_valid && lnk_tx_ready;
  assign out_open    = !out_valid || pop;
  assign out_held    = out_valid && !pop;
  assign data_frame  = frame_active && frame_evict;
  assign arrive      = fetch_pending && !padding;

  // FRAME BOUNDARIES
  assign start_abort = !frame_active && abort_due;
  assign start_frame = !frame_active && !abort_due && link_run && desc_available;
  assign frame_end   = pop && (header_out ? !frame_evict : all_loaded);

  assign desc_pop     = frame_end && link_run && !frame_abort;
  assign request_sent = frame_end && link_run && !frame_abort && !frame_evict;
  assign request_seq  = seq;
  assign tx_idle      = !frame_active && !abort_due;

  // HEADERS
  assign header_beat = {{(112 - ROW_BITS){1'b0}}, desc_row, desc_bank, seq, desc_evict ? OP_EVICT : OP_FILL_REQ};
  assign abort_beat  = {{(128 - SEQ_BITS - 4){1'b0}}, seq, OP_ABORT};

  // DATA BEATS
  // At most two beats are held between the FIFO and the port (output
  // register and skid), counting the one still being read.
  assign beat_read = link_run && data_frame && !padding && beat_available && !all_fetched
                   && !(out_held && skid_valid) && !(out_held && fetch_pending) && !(skid_valid && fetch_pending);

  assign load_data = data_frame && out_open && !all_loaded && (padding || skid_valid || arrive);
  assign skid_take = arrive && (skid_valid == load_data);
  assign data_beat = padding ? '0 : (skid_valid ? skid_data : beat_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active  <= 1'b0;
      frame_evict   <= 1'b0;
      frame_abort   <= 1'b0;
      header_out    <= 1'b0;
      padding       <= 1'b0;
      abort_due     <= 1'b0;
      loaded        <= '0;
      fetched       <= '0;
      seq           <= '0;
      fetch_pending <= 1'b0;
      skid_valid    <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      fetch_pending <= beat_read;
      skid_valid    <= !padding && ((skid_valid && !load_data) || skid_take);

      if (start_frame || start_abort || load_data) begin
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b0;
      end

      if (beat_read) begin
        fetched <= fetched + 8'd1;
      end
      if (load_data) begin
        loaded <= loaded + 8'd1;
      end
      if (pop && header_out) begin
        header_out <= 1'b0;
      end

      // An EVICT still in progress when the core side goes down ends with
      // zero beats for whatever it lacks, and an ABORT follows it.
      if (data_frame && !link_run) begin
        padding <= 1'b1;
      end

      if (frame_end) begin
        frame_active <= 1'b0;
        padding      <= 1'b0;
        abort_due    <= padding;
      end

      if (abort_request) begin
        abort_due <= 1'b1;
      end

      // Every FILL_REQ that passes takes a number, also one sent while the
      // core side is down, so its late answer cannot match a new request.
      if (frame_end && !frame_evict && !frame_abort) begin
        seq <= seq + 1'b1;
      end

      if (start_frame) begin
        frame_active <= 1'b1;
        frame_evict  <= desc_evict;
        frame_abort  <= 1'b0;
        header_out   <= 1'b1;
        loaded       <= '0;
        fetched      <= '0;
      end

      if (start_abort) begin
        frame_active <= 1'b1;
        frame_evict  <= 1'b0;
        frame_abort  <= 1'b1;
        header_out   <= 1'b1;
        abort_due    <= 1'b0;
      end
    end
  end

  // BEAT REGISTERS
  lmm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_take),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
  end

  lmm_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (start_frame || start_abort || load_data),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (start_frame) begin
      out_data <= header_beat;
    end else if (start_abort) begin
      out_data <= abort_beat;
    end else begin
      out_data <= data_beat;
    end
  end

  // PORT
  assign lnk_tx_valid = out_valid && rst_n;
  assign lnk_tx_data  = out_data;

endmodule
