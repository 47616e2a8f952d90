// Receive framer: checks FILL_DATA headers against the outstanding requests and queues their beats.
module lmm_link_rx
  import lmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                link_run,
  output logic                rx_idle,
  input  logic                request_sent,
  input  logic [SEQ_BITS-1:0] request_seq,
  input  logic [6:0]          fifo_used,
  output logic                fifo_write,
  output logic [127:0]        fifo_write_data,
  output logic                drop_toggle,     // changes once per dropped header
  input  logic                lnk_rx_valid,
  input  logic [127:0]        lnk_rx_data,
  output logic                lnk_rx_ready
);

  logic                  ready;
  logic                  accept;
  logic                  beat_valid;
  logic [127:0]          beat_data;
  logic                  beat_clk;
  logic                  in_frame;
  logic                  accepting;       // frame matched the oldest request
  logic [6:0]            beat_count;      // data beats of this frame already taken
  logic                  header_beat;
  logic                  frame_beat;
  logic                  expected;
  logic                  frame_next;
  logic [6:0]            count_next;

  // OUTSTANDING REQUESTS
  logic [SEQ_BITS-1:0]   outstanding [MISS_ENTRIES];
  logic [ENTRY_BITS-1:0] outstanding_head;
  logic [ENTRY_BITS:0]   outstanding_count;
  logic [ENTRY_BITS-1:0] outstanding_tail;

  // INPUT REGISTER
  assign lnk_rx_ready = ready && rst_n;
  assign accept       = lnk_rx_valid && lnk_rx_ready;

  lmm_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= lnk_rx_data;
  end

  // FRAME TRACKING
  assign header_beat = beat_valid && !in_frame;
  assign frame_beat  = beat_valid && in_frame;
  assign expected    = link_run
                    && (outstanding_count != '0)
                    && (beat_data[3:0] == OP_FILL_DATA)
                    && (beat_data[4 +: SEQ_BITS] == outstanding[outstanding_head]);

  always_comb begin
    frame_next = in_frame;
    count_next = beat_count;
    if (header_beat) begin
      frame_next = beat_data[3:0] == OP_FILL_DATA;
      count_next = '0;
    end else if (frame_beat) begin
      frame_next = beat_count != 7'(FRAME_BEATS - 1);
      count_next = beat_count + 7'd1;
    end
  end

  assign fifo_write      = frame_beat && accepting && link_run;
  assign fifo_write_data = beat_data;
  assign rx_idle         = !in_frame && !beat_valid;

  // While the link is up the FIFO keeps room for the beat in the input
  // register, the one on the port and one more. While it is down, only the
  // rest of a frame already begun is taken, and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      beat_valid  <= 1'b0;
      in_frame    <= 1'b0;
      accepting   <= 1'b0;
      beat_count  <= '0;
      drop_toggle <= 1'b0;
    end else begin
      if (link_run) begin
        ready <= (fifo_used <= 7'd61);
      end else begin
        ready <= frame_next && !((count_next == 7'(FRAME_BEATS - 1)) && accept);
      end
      beat_valid <= accept;
      in_frame   <= frame_next;
      beat_count <= count_next;
      if (header_beat) begin
        accepting <= expected;
        if (!expected) begin
          drop_toggle <= !drop_toggle;
        end
      end
    end
  end

  // The table is forgotten whenever the core side is down, so a FILL_DATA
  // answering a request from before a core reset is dropped as stale.
  assign outstanding_tail = outstanding_head + outstanding_count[ENTRY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (request_sent) begin
      outstanding[outstanding_tail] <= request_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_run) begin
      outstanding_head  <= '0;
      outstanding_count <= '0;
    end else begin
      if (header_beat && expected) begin
        outstanding_head <= outstanding_head + 1'b1;
      end
      outstanding_count <= outstanding_count + (ENTRY_BITS+1)'(request_sent) - (ENTRY_BITS+1)'(header_beat && expected);
    end
  end

endmodule
