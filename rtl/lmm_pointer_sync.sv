// Gray-coded FIFO pointer brought into this clock domain as a binary count.
module lmm_pointer_sync #(
  parameter int BITS = 7
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [BITS-1:0] gray_in,
  output logic [BITS-1:0] binary_out
);

  logic [BITS-1:0] gray_seen;
  logic [BITS-1:0] binary;

  lmm_sync #(
    .WIDTH (BITS)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (gray_in),
    .sync_out (gray_seen)
  );

  // GRAY TO BINARY
  always_comb begin
    for (int i = 0; i < BITS; i++) begin
      binary[i] = ^(gray_seen >> i);
    end
  end

  // The register after the synchronizer keeps a pointer that jumps at the
  // other side's reset at least as late as that side's handshake level.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binary_out <= '0;
    end else begin
      binary_out <= binary;
    end
  end

endmodule
