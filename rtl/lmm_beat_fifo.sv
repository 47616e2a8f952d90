// Two-clock FIFO of 64 link beats in one lmm_sram_2clk, with Gray pointers.
module lmm_beat_fifo (
  input  logic         scan_en,
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_flush,
  input  logic         write_enable,
  input  logic [127:0] write_data,
  output logic [6:0]   write_used,       // beats held, as the writer sees it
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read_flush,
  input  logic         read_enable,      // data follow in the next cycle
  output logic [127:0] read_data,
  output logic         read_available
);

  logic [6:0] write_pointer;
  logic [6:0] write_next;
  logic [6:0] write_gray;
  logic [6:0] read_pointer_seen;
  logic [6:0] read_pointer;
  logic [6:0] read_next;
  logic [6:0] read_gray;
  logic [6:0] write_pointer_seen;

  // WRITE SIDE
  assign write_next = write_pointer + 7'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_flush) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  lmm_pointer_sync #(
    .BITS (7)
  ) u_read_pointer_sync (
    .clk        (write_clk),
    .rst_n      (write_rst_n),
    .gray_in    (read_gray),
    .binary_out (read_pointer_seen)
  );

  assign write_used = write_pointer - read_pointer_seen;

  // READ SIDE
  assign read_next = read_pointer + 7'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_flush) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  lmm_pointer_sync #(
    .BITS (7)
  ) u_write_pointer_sync (
    .clk        (read_clk),
    .rst_n      (read_rst_n),
    .gray_in    (write_gray),
    .binary_out (write_pointer_seen)
  );

  assign read_available = read_pointer != write_pointer_seen;

  // STORAGE
  lmm_sram_2clk u_buffer (
    .scan_en       (scan_en),
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

endmodule
