// Two-burst read buffer, beat select, read DBI and the PHY read flops.
module lmm_read_serializer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         buffer_write,
  input  logic         buffer_mrr,
  input  logic [7:0]   buffer_byte,
  input  logic [255:0] read_data,
  input  logic [3:0]   output_beat,
  input  logic         output_idle,
  input  logic         rdbi_enable,
  output logic [63:0]  phy_rd_data,
  output logic [7:0]   phy_rd_dmi,
  output logic         phy_rd_valid
);

  // READ BUFFER
  logic         write_pointer;
  logic         read_pointer;
  logic [255:0] burst_data;
  logic [1:0]   entry_clk;
  logic [1:0][255:0] entry_data;
  logic [1:0]   entry_mrr;

  // MRR returns its byte in bits 7:0 of every beat
  assign burst_data = buffer_mrr ? {4{56'd0, buffer_byte}} : read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (buffer_write)
        write_pointer <= ~write_pointer;
      if (output_idle)
        read_pointer <= write_pointer;
      else if (output_beat[3])
        read_pointer <= ~read_pointer;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    lmm_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_write & (write_pointer == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [255:0] data;
    logic         mrr;

    always_ff @(posedge entry_clk[entry]) begin
      data <= burst_data;
      mrr  <= buffer_mrr;
    end

    assign entry_data[entry] = data;
    assign entry_mrr[entry]  = mrr;
  end

  // BEAT SELECT
  logic [1:0]   beat_index;
  logic [255:0] head_data;
  logic         beat_clk;
  logic [63:0]  beat_data;
  logic         beat_mrr;
  logic         beat_valid;

  assign beat_index = {output_beat[2] | output_beat[3], output_beat[1] | output_beat[3]};
  assign head_data  = entry_data[read_pointer];

  lmm_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (|output_beat),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= head_data[beat_index*64 +: 64];
    beat_mrr  <= entry_mrr[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= |output_beat;
  end

  // READ DBI
  function automatic logic five_or_more(input logic [7:0] byte_value);
    logic [3:0] ones;
    ones = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      ones = ones + {3'd0, byte_value[bit_index]};
    end
    five_or_more = (ones >= 4'd5);
  endfunction

  logic [7:0]  invert;
  logic [63:0] pin_data;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      invert[byte_index] = rdbi_enable & ~beat_mrr & five_or_more(beat_data[byte_index*8 +: 8]);
      pin_data[byte_index*8 +: 8] = beat_data[byte_index*8 +: 8] ^ {8{invert[byte_index]}};
    end
  end

  // PIN FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_rd_valid <= 1'b0;
      phy_rd_data  <= '0;
      phy_rd_dmi   <= '0;
    end else begin
      phy_rd_valid <= beat_valid;
      if (beat_valid) begin
        phy_rd_data <= pin_data;
        phy_rd_dmi  <= invert;
      end
    end
  end

endmodule
