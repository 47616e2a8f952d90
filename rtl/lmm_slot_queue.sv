// Descriptors of accesses waiting for their macro slot, each found by the index that its slot carries.
module lmm_slot_queue
  import lmm_pkg::*;
#(
  parameter int POINTER_BITS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    push,
  input  logic                    push_access,   // RD16, WR16 or MWR16 rather than MRR
  input  logic                    push_live,     // its row waits for a way
  input  logic [3:0]              push_bank,
  input  logic [5:0]              push_column,
  input  logic [WAY_BITS-1:0]     push_way,
  output logic [POINTER_BITS-1:0] push_index,
  input  logic                    pop,
  input  logic [POINTER_BITS-1:0] pop_index,
  output logic [3:0]              pop_bank,
  output logic [5:0]              pop_column,
  output logic [WAY_BITS-1:0]     pop_way,
  output logic                    pop_drop,      // the row never got a way
  output logic                    pop_live,      // its row still waits for a way
  input  logic                    flush,         // no access waits for its slot
  input  row_event_t              row_event,
  output logic [BANKS*WAYS-1:0]   way_in_use
);

  localparam int DEPTH = 1 << POINTER_BITS;

  // Entries are taken in command order. Every entry is popped within DEPTH pushes of its own,
  // because no access waits longer than eight commands for its slot.
  logic [POINTER_BITS-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (push)
      write_pointer <= write_pointer + 1'b1;
  end

  assign push_index = write_pointer;

  // ENTRIES
  // Two accesses given one slot, which only a host data-bus clash can cause, leave one entry
  // without a slot. It is freed when the line next runs empty.
  logic [DEPTH-1:0][3:0]          entry_bank;
  logic [DEPTH-1:0][5:0]          entry_column;
  logic [DEPTH-1:0][WAY_BITS-1:0] entry_way;
  logic [DEPTH-1:0]               entry_held;     // access with its way, slot still to come
  logic [DEPTH-1:0]               entry_live;     // access waiting for its row's way
  logic [DEPTH-1:0]               entry_drop;
  logic [DEPTH-1:0]               entry_closed;   // its row was closed by AP
  logic [DEPTH-1:0]               entry_push;
  logic [DEPTH-1:0]               entry_pop;
  logic [DEPTH-1:0]               entry_bound;
  logic [DEPTH-1:0]               entry_dropped;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_push[index]    = push & (write_pointer == POINTER_BITS'(index));
      entry_pop[index]     = pop & (pop_index == POINTER_BITS'(index));
      entry_bound[index]   = row_bound(row_event, entry_bank[index], entry_live[index]);
      entry_dropped[index] = row_dropped(row_event, entry_bank[index], entry_live[index], entry_closed[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_held   <= '0;
      entry_live   <= '0;
      entry_drop   <= '0;
      entry_closed <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (entry_push[index]) begin
          entry_held[index]   <= push_access & ~push_live;
          entry_live[index]   <= push_access & push_live;
          entry_drop[index]   <= 1'b0;
          entry_closed[index] <= 1'b0;
        end else if (entry_pop[index] || flush) begin
          entry_held[index] <= 1'b0;
          entry_live[index] <= 1'b0;
        end else begin
          if (entry_bound[index])
            entry_held[index] <= 1'b1;
          if (entry_bound[index] || entry_dropped[index])
            entry_live[index] <= 1'b0;
          if (entry_dropped[index])
            entry_drop[index] <= 1'b1;
          if (row_closed(row_event, entry_bank[index], entry_live[index]))
            entry_closed[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (entry_push[index]) begin
        entry_bank[index]   <= push_bank;
        entry_column[index] <= push_column;
        entry_way[index]    <= push_way;
      end else if (entry_bound[index]) begin
        entry_way[index] <= row_event.bind_way;
      end
    end
  end

  // HEAD
  assign pop_bank   = entry_bank[pop_index];
  assign pop_column = entry_column[pop_index];
  assign pop_way    = entry_way[pop_index];
  assign pop_drop   = entry_drop[pop_index] | entry_live[pop_index];
  assign pop_live   = entry_live[pop_index];

  // WAYS IN USE
  always_comb begin
    way_in_use = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (entry_held[index])
        way_in_use = way_in_use | way_flag(entry_bank[index], entry_way[index]);
    end
  end

endmodule
