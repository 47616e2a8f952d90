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
  // One instance per column pair, so that synthesis keeps each channel's 256-bit partial and the
  // placer can keep a side pair's AND-OR in its own channel.
  localparam int CENTRE = DATA_MACROS - 2 * SIDE;
  logic [CHANNELS-1:0][255:0] channel_data;

  lmm_read_channel #(.MACROS(SIDE)) u_west_channel (
    .select          (macro_select[SIDE-1:0]),
    .macro_read_data (macro_read_data[SIDE-1:0]),
    .channel_data    (channel_data[0])
  );

  lmm_read_channel #(.MACROS(CENTRE)) u_centre_channel (
    .select          (macro_select[SIDE+CENTRE-1:SIDE]),
    .macro_read_data (macro_read_data[SIDE+CENTRE-1:SIDE]),
    .channel_data    (channel_data[1])
  );

  lmm_read_channel #(.MACROS(SIDE)) u_east_channel (
    .select          (macro_select[DATA_MACROS-1:SIDE+CENTRE]),
    .macro_read_data (macro_read_data[DATA_MACROS-1:SIDE+CENTRE]),
    .channel_data    (channel_data[2])
  );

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
