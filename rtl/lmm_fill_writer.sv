// Writes fill beats from the receive FIFO into the head miss's way, one sector per macro write.
module lmm_fill_writer
  import lmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                core_run,
  input  logic                core_down,
  input  logic                head_ready,
  input  logic [3:0]          head_bank,
  input  logic [WAY_BITS-1:0] head_way,
  input  logic                head_fetch,       // the head miss has no way, its sectors go to the held sectors
  input  logic [ROW_BITS-1:0] head_row,
  output logic                fill_done,
  input  logic                fifo_available,
  output logic                fifo_read,
  input  logic [127:0]        fifo_read_data,
  output logic                write_wanted,
  output logic [3:0]          write_bank,
  output logic [WAY_BITS-1:0] write_way,
  output logic [5:0]          write_sector,
  output logic [255:0]        write_data,
  input  logic                write_granted,
  output logic                capture_valid,    // write_data holds a sector of a fetch without a way
  output logic [3:0]          capture_bank,
  output logic [ROW_BITS-1:0] capture_row,
  output logic [5:0]          capture_sector
);

  logic               active;
  logic               fetch;            // the active fill has no way
  logic               read_high;        // next beat read is the upper half of a sector
  logic [5:0]         read_sector;
  logic               reads_done;
  logic               pending;          // a beat read last cycle arrives now
  logic               pending_high;
  logic [5:0]         pending_sector;
  logic               pending_written;  // sector already in the macro at its upper-half read
  logic [SECTORS-1:0] written;          // sectors of the head miss already in the macro
  logic               granted;          // a sector write was granted last cycle
  logic [5:0]         granted_sector;
  logic               finished;         // the head miss was complete last cycle
  logic [127:0]       low_hold;
  logic               arrive_low;
  logic               arrive_high;
  logic               sector_dropped;
  logic               sector_loaded;
  logic               written_clk;
  logic               low_clk;
  logic               sector_clk;

  // BEAT READS
  // An upper half is read only when the write register will be free for it.
  assign fifo_read = active && core_run && fifo_available && !reads_done && (!read_high || !write_wanted);

  assign arrive_low     = pending && !pending_high;
  assign arrive_high    = pending && pending_high;
  assign sector_dropped = arrive_high && pending_written;
  assign sector_loaded  = arrive_high && !pending_written;

  // A fill that ends while the link is going down is left for the replay,
  // which finds every sector valid, so the queue never retires under a flush.
  assign fill_done = active && core_run && ((sector_dropped && (pending_sector == 6'(SECTORS - 1)))
                                         || (fetch && sector_loaded && (pending_sector == 6'(SECTORS - 1)))
                                         || (write_granted && write_wanted && (write_sector == 6'(SECTORS - 1))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      write_bank      <= '0;
      write_way       <= '0;
      read_sector     <= '0;
      read_high       <= 1'b0;
      reads_done      <= 1'b0;
      pending         <= 1'b0;
      pending_high    <= 1'b0;
      pending_sector  <= '0;
      pending_written <= 1'b0;
      write_wanted    <= 1'b0;
      write_sector    <= '0;
    end else if (core_down) begin
      active       <= 1'b0;
      pending      <= 1'b0;
      write_wanted <= 1'b0;
    end else begin
      pending         <= fifo_read;
      pending_high    <= read_high;
      pending_sector  <= read_sector;
      pending_written <= written[read_sector];

      if (!active && core_run && head_ready) begin
        active      <= 1'b1;
        write_bank  <= head_bank;
        write_way   <= head_way;
        read_sector <= '0;
        read_high   <= 1'b0;
        reads_done  <= 1'b0;
      end else if (fill_done) begin
        active <= 1'b0;
      end

      if (fifo_read) begin
        read_high <= !read_high;
        if (read_high) begin
          read_sector <= read_sector + 6'd1;
          reads_done  <= read_sector == 6'(SECTORS - 1);
        end
      end

      if (write_granted) begin
        write_wanted <= 1'b0;
      end
      if (sector_loaded) begin
        write_wanted <= !fetch;
        write_sector <= pending_sector;
      end
    end
  end

  // FETCH WITHOUT A WAY
  if (WAYS == 2) begin : g_fetch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch         <= 1'b0;
        capture_valid <= 1'b0;
      end else if (core_down) begin
        capture_valid <= 1'b0;
      end else begin
        capture_valid <= fetch && sector_loaded;
        if (!active && core_run && head_ready)
          fetch <= head_fetch;
      end
    end

    always_ff @(posedge clk) begin
      if (!active && core_run && head_ready)
        capture_row <= head_row;
    end
  end else begin : g_no_fetch
    assign fetch         = 1'b0;
    assign capture_valid = 1'b0;
    assign capture_row   = '0;
  end

  assign capture_bank   = write_bank;
  assign capture_sector = write_sector;

  // WRITTEN SECTORS
  // Only this writer sets valid bits of a busy way, so the record matches the head row and stands
  // in for a read of the sector state. It survives a link reset, because the replay must skip
  // sectors that the host may have written since, and grants during the flush count too.
  // The record is updated a cycle after the grant to keep the grant path short. No sector is looked
  // up again in the pass that wrote it, and the next head's first lookup comes at least three
  // cycles after the fill ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted  <= 1'b0;
      finished <= 1'b0;
    end else begin
      granted  <= write_granted;
      finished <= fill_done;
    end
  end

  always_ff @(posedge clk) begin
    granted_sector <= write_sector;
  end

  lmm_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (!rst_n | finished | granted),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!rst_n || finished)
      written <= '0;
    else
      written[granted_sector] <= 1'b1;
  end

  // SECTOR ASSEMBLY
  lmm_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (arrive_low),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_hold <= fifo_read_data;
  end

  lmm_clock_gate u_sector_gate (
    .clk       (clk),
    .enable    (sector_loaded),
    .scan_en   (scan_en),
    .gated_clk (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    write_data <= {fifo_read_data, low_hold};
  end

endmodule
