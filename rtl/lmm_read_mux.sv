// Channel AND-OR of the data macros, final OR and the read register.
module lmm_read_mux
  import lmm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [DATA_MACROS-1:0]          macro_enable,    // address bus registers
  input  logic                            macro_write,
  input  logic [DATA_MACROS-1:0][255:0]   macro_read_data,
  input  logic                            read_load,
  output logic [255:0]                    read_data
);

  // Channels follow the macro column pairs: two side pairs of SIDE macros and the centre pair.
  localparam int CHANNELS = 3;
  localparam int SIDE     = (3 * DATA_MACROS + 7) / 8;

  function automatic int channel_of(input int macro);
    if (macro < SIDE)
      channel_of = 0;
    else if (macro < DATA_MACROS - SIDE)
      channel_of = 1;
    else
      channel_of = 2;
  endfunction

  // MACRO SELECTS
  // A macro drives unknown data after a cycle without chip enable, so every macro output is
  // ANDed with its own select, registered from the enable of the access.
  logic [DATA_MACROS-1:0] macro_select;

  always_ff @(posedge clk) begin
    if (!rst_n)
      macro_select <= '0;
    else
      macro_select <= macro_enable & {DATA_MACROS{~macro_write}};
  end

  // CHANNEL AND-OR
  logic [CHANNELS-1:0][255:0] channel_data;

  always_comb begin
    channel_data = '0;
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      channel_data[channel_of(macro)] = channel_data[channel_of(macro)] | (macro_read_data[macro] & {256{macro_select[macro]}});
    end
  end

  // READ REGISTER
  logic read_clk;

  lmm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= channel_data[0] | channel_data[1] | channel_data[2];
  end

endmodule
