// In-order queue of access descriptors waiting for their macro slot.
module lmm_slot_queue #(
  parameter int WIDTH = 8,
  parameter int POINTER_BITS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             realign,      // no access is waiting
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;

  // POINTERS
  // Every push is matched by exactly one pop, so the queue needs no count. The pointers are
  // realigned whenever no access waits, so a descriptor lost to a latency change in flight
  // cannot shift the ones that follow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (realign)
        read_pointer <= write_pointer;
      else if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && write_pointer == POINTER_BITS'(index))
        entries[index] <= push_data;
    end
  end

  assign head_data = entries[read_pointer];

endmodule
