// AND-OR of one channel's data macros.
module lmm_read_channel #(
  parameter int MACROS = 6
) (
  input  logic [MACROS-1:0]         select,
  input  logic [MACROS-1:0][255:0]  macro_read_data,
  output logic [255:0]              channel_data
);

  always_comb begin
    channel_data = '0;
    for (int macro = 0; macro < MACROS; macro++)
      channel_data = channel_data | (macro_read_data[macro] & {256{select[macro]}});
  end

endmodule
