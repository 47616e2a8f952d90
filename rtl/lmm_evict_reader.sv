// Reads a victim row through the macro port, two beats a sector into the transmit FIFO.
module lmm_evict_reader
  import lmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                core_run,
  input  logic                core_down,
  input  logic                start,
  input  logic [3:0]          start_bank,
  input  logic [WAY_BITS-1:0] start_way,
  output logic                busy,
  output logic                read_wanted,
  output logic [3:0]          read_bank,
  output logic [WAY_BITS-1:0] read_way,
  output logic [5:0]          read_sector,
  input  logic                read_granted,
  input  logic                fe_read_valid,
  input  logic [255:0]        fe_read_data,
  output logic                reads_in_flight,
  input  logic [6:0]          fifo_used,
  output logic                fifo_write,
  output logic [127:0]        fifo_write_data
);

  logic [6:0]   granted;         // sectors read so far, 0 to 64
  logic [2:0]   owed;            // beats granted but not yet in the FIFO
  logic [1:0]   in_flight;
  logic         high_pending;
  logic [127:0] high_hold;
  logic         hold_clk;
  logic         all_granted;

  // READ REQUEST
  // The read data come back with no backpressure, so a sector is asked for
  // only while both of its beats already have room in the FIFO.
  assign read_wanted = busy && core_run && !all_granted && ((fifo_used + 7'(owed)) <= 7'd62);
  assign all_granted = granted == 7'(SECTORS);
  assign read_sector = granted[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      granted   <= '0;
      read_bank <= '0;
      read_way  <= '0;
    end else if (core_down) begin
      busy <= 1'b0;
    end else if (start) begin
      busy      <= 1'b1;
      granted   <= '0;
      read_bank <= start_bank;
      read_way  <= start_way;
    end else if (read_granted) begin
      granted <= granted + 7'd1;
    end else if (all_granted && (owed == '0)) begin
      busy <= 1'b0;
    end
  end

  // BEATS INTO THE FIFO
  assign fifo_write      = core_run && (fe_read_valid || high_pending);
  assign fifo_write_data = high_pending ? high_hold : fe_read_data[127:0];

  lmm_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (fe_read_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    high_hold <= fe_read_data[255:128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      owed         <= '0;
      in_flight    <= '0;
    end else begin
      high_pending <= fe_read_valid && core_run;
      in_flight    <= in_flight + 2'(read_granted) - 2'(fe_read_valid);
      if (core_down) begin
        owed <= '0;
      end else begin
        owed <= owed + (read_granted ? 3'd2 : 3'd0) - 3'(fifo_write);
      end
    end
  end

  assign reads_in_flight = in_flight != '0;

endmodule
