// Four-slot two-clock FIFO of frame descriptors held in flops of the writing domain.
module lmm_desc_fifo #(
  parameter int WIDTH = 23
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_flush,
  input  logic             write_run,        // reader's pointer may be trusted
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_space,
  output logic [1:0]       push_slot,
  output logic             release_valid,    // the reader has finished with a slot
  output logic [1:0]       release_slot,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_flush,
  input  logic             pop,
  output logic             read_available,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] slot [4];
  logic [2:0]       write_pointer;
  logic [2:0]       write_next;
  logic [2:0]       write_gray;
  logic [2:0]       release_pointer;
  logic [2:0]       read_pointer_seen;
  logic [2:0]       read_pointer;
  logic [2:0]       read_next;
  logic [2:0]       read_gray;
  logic [2:0]       write_pointer_seen;

  // SLOTS
  always_ff @(posedge write_clk) begin
    if (push) begin
      slot[write_pointer[1:0]] <= push_data;
    end
  end

  // WRITE SIDE
  assign write_next = write_pointer + 3'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_flush) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      release_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_next;
        write_gray    <= write_next ^ (write_next >> 1);
      end
      if (release_valid) begin
        release_pointer <= release_pointer + 3'd1;
      end
    end
  end

  lmm_pointer_sync #(
    .BITS (3)
  ) u_read_pointer_sync (
    .clk        (write_clk),
    .rst_n      (write_rst_n),
    .gray_in    (read_gray),
    .binary_out (read_pointer_seen)
  );

  assign push_space    = (write_pointer - release_pointer) != 3'd4;
  assign push_slot     = write_pointer[1:0];
  assign release_valid = write_run && (release_pointer != read_pointer_seen);
  assign release_slot  = release_pointer[1:0];

  // READ SIDE
  assign read_next = read_pointer + 3'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_flush) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  lmm_pointer_sync #(
    .BITS (3)
  ) u_write_pointer_sync (
    .clk        (read_clk),
    .rst_n      (read_rst_n),
    .gray_in    (write_gray),
    .binary_out (write_pointer_seen)
  );

  assign read_available = read_pointer != write_pointer_seen;

  // Slot contents cross as held data. The reader sees a slot only through the
  // synchronized pointer, and the writer keeps the slot until it is released.
  assign read_data = slot[read_pointer[1:0]];

endmodule
