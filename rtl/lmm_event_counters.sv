// 32-bit saturating event counters, readable and loadable over the register bus.
module lmm_event_counters
  import lmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [EVENTS-1:0] events,
  input  logic              bus_valid,
  input  logic              bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       bus_addr,     // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       bus_wdata,
  output logic [31:0]       bus_rdata
);

  localparam logic [9:0] WINDOW = 10'h008;   // 0x0200 to 0x023F, bus_addr[15:6]

  // EVENT REGISTER
  // Events are registered once before they count, which keeps the counter clock gates off the
  // lookup and decode paths that produce them. A count therefore lands one cycle after its event.
  logic [EVENTS-1:0] event_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_seen <= '0;
    else
      event_seen <= events;
  end

  // COUNTERS
  logic                    bus_hit;
  logic [3:0]              bus_index;
  logic [EVENTS-1:0][31:0] counts;

  assign bus_hit   = (bus_addr[15:6] == WINDOW);
  assign bus_index = bus_addr[5:2];

  for (genvar n = 0; n < EVENTS; n++) begin : g_counter
    logic        load;
    logic        saturated;
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    // An event that finds the count at its top leaves it there
    assign load      = bus_valid & bus_write & bus_hit & (bus_index == 4'(n));
    assign saturated = &value;
    assign enable    = (event_seen[n] & ~saturated) | load | ~rst_n;

    lmm_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // A load in the cycle of an event wins, so the event is not counted
    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        value <= '0;
      else if (load)
        value <= bus_wdata;
      else
        value <= value + 32'd1;
    end

    assign counts[n] = value;
  end

  // READ BACK
  // The selected count is registered, because the counters sit beside their event sources and the
  // mux would otherwise span the block in the cycle that the register port samples it.
  logic [31:0] selected_count;

  always_comb begin
    selected_count = '0;
    for (int n = 0; n < EVENTS; n++) begin
      if (bus_hit && bus_index == 4'(n))
        selected_count = counts[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_rdata <= '0;
    else
      bus_rdata <= selected_count;
  end

endmodule
