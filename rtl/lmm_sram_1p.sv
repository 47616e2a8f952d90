// One 256x256 data macro: a way's rows for four banks.
module lmm_sram_1p (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // CLOCK GATE
  logic macro_clk;

  lmm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
