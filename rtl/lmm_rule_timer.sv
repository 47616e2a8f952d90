// Deadline timer for one timing rule, armed until host time reaches the stored deadline.
module lmm_rule_timer #(
  parameter int TIME_BITS = 17
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [TIME_BITS-1:0] host_time_next,   // host time of the next cycle
  input  logic                 time_runs,        // host time steps at the end of this cycle
  input  logic                 start,            // rule event, deadline stored at the end of this cycle
  input  logic                 start_armed,      // 0 when the rule's span is 0
  input  logic                 start_match,      // the new deadline is next cycle's host time
  input  logic [TIME_BITS-1:0] deadline,
  output logic                 armed,
  output logic                 match             // host time equals the deadline in this cycle
);

  logic [TIME_BITS-1:0] stored_deadline;
  logic                 gated_clk;

  lmm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stored_deadline <= deadline;
  end

  // The match is compared a cycle ahead, so the rule checks see a flop. Host time steps by one, so
  // it meets the deadline exactly once; the timer disarms in the cycle host time steps past it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      match <= 1'b0;
    end else if (start) begin
      armed <= start_armed;
      match <= start_match;
    end else begin
      armed <= armed & ~(match & time_runs);
      match <= (host_time_next == stored_deadline);
    end
  end

endmodule
