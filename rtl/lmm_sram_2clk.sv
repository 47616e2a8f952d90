// 64-entry two-clock buffer of 128-bit beats, built from two 64x64 register files.
module lmm_sram_2clk (
  input  logic         scan_en,
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  // CLOCK GATES, one for each macro pin
  logic low_write_clk;
  logic low_read_clk;
  logic high_write_clk;
  logic high_read_clk;

  lmm_clock_gate u_low_write_gate (
    .clk       (write_clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (low_write_clk)
  );

  lmm_clock_gate u_low_read_gate (
    .clk       (read_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (low_read_clk)
  );

  lmm_clock_gate u_high_write_gate (
    .clk       (write_clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (high_write_clk)
  );

  lmm_clock_gate u_high_read_gate (
    .clk       (read_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (high_read_clk)
  );

  // MACROS
  fakeregfile_64x64 u_low (
    .wclk      (low_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (low_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_64x64 u_high (
    .wclk      (high_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (high_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64])
  );

endmodule
