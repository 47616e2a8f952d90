// Simulation model of the kit's flop with asynchronous set and reset.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      state <= 1'b0;
    else if (!SETN)
      state <= 1'b1;
    else
      state <= D;
  end

  assign QN = ~state;

endmodule
