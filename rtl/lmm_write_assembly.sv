// Write data capture, DMI decode and the assembled burst for the macro write.
module lmm_write_assembly (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [63:0]  phy_wr_data,
  input  logic [7:0]   phy_wr_dmi,
  input  logic [3:0]   capture_beat,
  input  logic         capture_mwr,
  input  logic         dm_enable,
  input  logic         wdbi_enable,
  output logic [255:0] ready_data,
  output logic [31:0]  ready_mask,     // byte keeps the macro's old data
  output logic         ready_masked
);

  // PIN FLOPS
  logic [63:0] data_pin;
  logic [7:0]  dmi_pin;

  always_ff @(posedge clk) begin
    data_pin <= phy_wr_data;
    dmi_pin  <= phy_wr_dmi;
  end

  // DMI DECODE
  // MWR16 takes DMI as a mask even with the data mask disabled in MR3.
  function automatic logic five_or_more(input logic [7:0] byte_value);
    logic [3:0] ones;
    ones = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      ones = ones + {3'd0, byte_value[bit_index]};
    end
    five_or_more = (ones >= 4'd5);
  endfunction

  logic        mask_enable;
  logic [63:0] beat_data;
  logic [7:0]  beat_mask;

  assign mask_enable = dm_enable | capture_mwr;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      beat_data[byte_index*8 +: 8] = data_pin[byte_index*8 +: 8] ^ {8{wdbi_enable & dmi_pin[byte_index]}};
      if (wdbi_enable)
        beat_mask[byte_index] = mask_enable & ~dmi_pin[byte_index] & five_or_more(data_pin[byte_index*8 +: 8]);
      else
        beat_mask[byte_index] = mask_enable & dmi_pin[byte_index];
    end
  end

  // BEATS 0 TO 2
  logic [2:0]       beat_clk;
  logic [2:0][63:0] held_data;
  logic [2:0][7:0]  held_mask;

  for (genvar beat = 0; beat < 3; beat++) begin : g_beat
    lmm_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_beat[beat]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk[beat])
    );

    logic [63:0] data;
    logic [7:0]  mask;

    always_ff @(posedge beat_clk[beat]) begin
      data <= beat_data;
      mask <= beat_mask;
    end

    assign held_data[beat] = data;
    assign held_mask[beat] = mask;
  end

  // READY BURST
  // Held apart from the beats because the next burst can start in the following cycle.
  logic ready_clk;

  lmm_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (capture_beat[3]),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    ready_data   <= {beat_data, held_data[2], held_data[1], held_data[0]};
    ready_mask   <= {beat_mask, held_mask[2], held_mask[1], held_mask[0]};
    ready_masked <= |{beat_mask, held_mask[2], held_mask[1], held_mask[0]};
  end

endmodule
