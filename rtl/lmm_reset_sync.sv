// Reset synchronizer: asynchronous assert, synchronous release, inactive in scan mode.
module lmm_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic held_qn;      // 1 while in reset, 0 one edge after release
  logic release_qn;   // 0 while in reset, 1 two edges after release

  // Kit flops with asynchronous set and reset; the only flops kept off the scan chains
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (raw_rst_n),
    .SETN   (1'b1),
    .QN     (held_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (held_qn),
    .RESETN (1'b1),
    .SETN   (raw_rst_n),
    .QN     (release_qn)
  );

  // Scan shift must not reset the domain it shifts through
  assign rst_n = release_qn | scan_mode;

endmodule
