// Access decision and the host-timed delay lines of reads and writes.
module lmm_host_pipe
  import lmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cmd_valid,
  input  cmd_kind_t                 cmd_kind,
  input  logic [3:0]                cmd_bank,
  input  logic [5:0]                cmd_col,
  input  logic                      check_valid,
  input  logic [BANKS*WAY_BITS-1:0] open_way,
  input  logic [BANKS-1:0]          open_resident,
  input  logic [BANKS-1:0]          open_pending,
  input  logic [4:0]                read_latency,
  input  logic [4:0]                write_latency,
  input  logic [7:0]                mrr_data,
  input  logic                      stall_hold,
  input  logic                      stall_delay1,
  input  logic                      stall_delay2,
  input  logic                      stall_delay3,
  input  row_event_t                row_event,
  output logic                      stall_new,
  output logic [WAY_BITS-1:0]       stall_way,
  output logic                      stall_way_live,
  output logic                      stall_reissue,
  output logic                      read_claim,       // a host read owns this slot
  output logic                      read_issue,       // and is sent to the macro
  output logic [3:0]                read_bank,
  output logic [5:0]                read_sector,
  output logic [WAY_BITS-1:0]       read_way,
  output logic                      read_drop,        // its row never got a way
  output logic                      read_live,        // its row still waits for a way
  output logic                      mrr_issue,
  output logic [7:0]                mrr_byte,
  output logic                      write_fire,
  output logic [3:0]                write_bank,
  output logic [5:0]                write_sector,
  output logic [WAY_BITS-1:0]       write_way,
  output logic                      write_drop,
  output logic                      write_live,
  output logic [3:0]                capture_beat,     // beat k of a write is in the pin flops
  output logic                      capture_mwr,
  output logic [3:0]                output_beat,      // select beat k for the pins two cycles on
  output logic                      output_idle,      // no read burst is on its way
  output logic [BANKS*WAYS-1:0]     way_in_use        // a queued access holds the way
);

  localparam int READ_LINE    = 25;   // 0 to 6 burst tokens, 7 issue, up to 24 waiting
  localparam int ISSUE_POINT  = 7;
  localparam int CAPTURE_LINE = 21;   // 3 to 0 are beats 0 to 3

  // HOST TIME
  // The read line and the beat strobes advance when the pins will be live two cycles later. The
  // write capture works on pin flops, one cycle behind the pins.
  logic host_active;
  logic capture_active;

  assign host_active    = ~stall_hold;
  assign capture_active = ~stall_delay3;

  // DECISION
  logic                is_read;
  logic                is_write;
  logic                is_mwr;
  logic                is_mrr;
  logic                bank_resident;
  logic                bank_pending;
  logic [WAY_BITS-1:0] bank_way;
  logic                read_access;
  logic                write_access;
  logic                stalls;

  assign is_read       = cmd_valid & (cmd_kind == CMD_RD);
  assign is_mwr        = cmd_valid & (cmd_kind == CMD_MWR);
  assign is_write      = is_mwr | (cmd_valid & (cmd_kind == CMD_WR));
  assign is_mrr        = cmd_valid & (cmd_kind == CMD_MRR);
  assign bank_resident = open_resident[cmd_bank];
  assign bank_pending  = open_pending[cmd_bank];
  assign bank_way      = open_way[cmd_bank*WAY_BITS +: WAY_BITS];
  assign read_access   = is_read & (bank_resident | bank_pending);
  assign write_access  = is_write & (bank_resident | bank_pending);
  assign stalls        = (read_access | write_access) & (bank_pending | ~check_valid);

  // READ SLOT
  // Host cycles from now to the slot. Zero means the slot is this cycle, and one while the
  // line runs means the next. Such a slot passes before a new stall can freeze the line.
  // The latency is taken from registers, so a new RL applies one cycle after its MRW and the
  // slot decode stays off the adder.
  logic [4:0] read_base;      // RL - 7
  logic       latency_8;
  logic       latency_9;
  logic [4:0] read_offset;
  logic       direct;
  logic       passes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_base <= 5'd1;
      latency_8 <= 1'b1;
      latency_9 <= 1'b0;
    end else begin
      read_base <= read_latency - 5'd7;
      latency_8 <= (read_latency == 5'd8);
      latency_9 <= (read_latency == 5'd9);
    end
  end

  assign read_offset = read_base + {4'd0, stall_delay2} + {4'd0, stall_delay1} - {4'd0, host_active};
  assign direct      = latency_8 & ~stall_delay2 & ~stall_delay1 & host_active;
  assign passes      = host_active & ((latency_8 & ~(stall_delay2 & stall_delay1)) | (latency_9 & ~stall_delay2 & ~stall_delay1));

  assign stall_new      = stalls;
  assign stall_way      = bank_way;
  assign stall_way_live = bank_pending;
  assign stall_reissue  = is_read & passes;

  // READ LINE
  // A read or MRR carries the index of its descriptor to the issue point, so that it keeps its
  // own descriptor when a lower RL brings a later access to its slot first.
  logic [READ_LINE-1:0]                line_token;
  logic [READ_LINE-1:ISSUE_POINT]      line_read;
  logic [READ_LINE-1:ISSUE_POINT]      line_mrr;
  logic [READ_LINE-1:ISSUE_POINT][2:0] line_index;
  logic                                insert_token;
  logic                                insert_read;
  logic                                insert_mrr;
  logic [4:0]                          insert_position;
  logic [2:0]                          read_index;

  assign insert_token    = read_access | is_mrr;
  assign insert_read     = read_access & ~(stalls & passes) & ~direct;
  assign insert_mrr      = is_mrr & ~direct;
  assign insert_position = read_offset + 5'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_token <= '0;
      line_read  <= '0;
      line_mrr   <= '0;
    end else begin
      for (int position = 0; position < READ_LINE; position++) begin
        if (insert_token && insert_position == 5'(position))
          line_token[position] <= 1'b1;
        else if (host_active)
          line_token[position] <= (position < READ_LINE - 1) ? line_token[position+1] : 1'b0;
      end
      for (int position = ISSUE_POINT; position < READ_LINE; position++) begin
        if (insert_token && insert_position == 5'(position)) begin
          line_read[position] <= insert_read;
          line_mrr[position]  <= insert_mrr;
        end else if (host_active) begin
          line_read[position] <= (position < READ_LINE - 1) ? line_read[position+1] : 1'b0;
          line_mrr[position]  <= (position < READ_LINE - 1) ? line_mrr[position+1] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = ISSUE_POINT; position < READ_LINE; position++) begin
      if (insert_token && insert_position == 5'(position))
        line_index[position] <= read_index;
      else if (host_active && position < READ_LINE - 1)
        line_index[position] <= line_index[position+1];
    end
  end

  // READ DESCRIPTORS
  // An MRR entry carries its data byte in the bank and column fields.
  logic [3:0]            read_head_bank;
  logic [5:0]            read_head_column;
  logic [WAY_BITS-1:0]   read_head_way;
  logic                  read_head_drop;
  logic                  read_head_live;
  logic                  line_fire_read;
  logic                  line_fire_mrr;
  logic [BANKS*WAYS-1:0] read_way_in_use;

  assign line_fire_read = host_active & line_read[ISSUE_POINT];
  assign line_fire_mrr  = host_active & line_mrr[ISSUE_POINT];

  lmm_slot_queue u_read_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (insert_read | insert_mrr),
    .push_access (insert_read),
    .push_live   (bank_pending),
    .push_bank   (is_mrr ? {2'b00, mrr_data[7:6]} : cmd_bank),
    .push_column (is_mrr ? mrr_data[5:0] : cmd_col),
    .push_way    (bank_way),
    .push_index  (read_index),
    .pop         (line_fire_read | line_fire_mrr),
    .pop_index   (line_index[ISSUE_POINT]),
    .pop_bank    (read_head_bank),
    .pop_column  (read_head_column),
    .pop_way     (read_head_way),
    .pop_drop    (read_head_drop),
    .pop_live    (read_head_live),
    .flush       (~|(line_read | line_mrr)),
    .row_event   (row_event),
    .way_in_use  (read_way_in_use)
  );

  // READ ISSUE
  // Select the descriptor by the line's fire rather than by direct. At RL 8 a read decided
  // during a freeze fires after the stall copies have cleared, when direct is high again with
  // no command decoded.
  logic line_fire;

  assign line_fire     = line_fire_read | line_fire_mrr;
  assign read_claim    = (read_access & direct) | line_fire_read;
  assign read_issue    = (read_access & ~stalls & direct) | line_fire_read;
  assign read_bank     = line_fire ? read_head_bank : cmd_bank;
  assign read_sector   = line_fire ? read_head_column : cmd_col;
  assign read_way      = line_fire ? read_head_way : bank_way;
  assign read_drop     = line_fire & read_head_drop;
  assign read_live     = line_fire & read_head_live;
  assign mrr_issue     = (is_mrr & direct) | line_fire_mrr;
  assign mrr_byte      = line_fire ? {read_head_bank[1:0], read_head_column} : mrr_data;

  // OUTPUT BEATS
  assign output_beat[0] = host_active & line_token[3];
  assign output_beat[1] = host_active & line_token[2];
  assign output_beat[2] = host_active & line_token[1];
  assign output_beat[3] = host_active & line_token[0];
  assign output_idle    = ~|line_token;

  // CAPTURE LINE
  // The command's second edge was live at the pins, so the line always moves in the
  // decision cycle and beat 0 reaches position 3 at write latency.
  logic [CAPTURE_LINE-1:0]      capture_token;
  logic [CAPTURE_LINE-1:0]      capture_mask_write;
  logic [CAPTURE_LINE-1:0][2:0] capture_index;
  logic [4:0]                   capture_position;
  logic [2:0]                   write_index;

  assign capture_position = write_latency + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_token      <= '0;
      capture_mask_write <= '0;
    end else begin
      for (int position = 0; position < CAPTURE_LINE; position++) begin
        if (write_access && capture_position == 5'(position)) begin
          capture_token[position]      <= 1'b1;
          capture_mask_write[position] <= is_mwr;
        end else if (capture_active) begin
          capture_token[position]      <= (position < CAPTURE_LINE - 1) ? capture_token[position+1] : 1'b0;
          capture_mask_write[position] <= (position < CAPTURE_LINE - 1) ? capture_mask_write[position+1] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < CAPTURE_LINE; position++) begin
      if (write_access && capture_position == 5'(position))
        capture_index[position] <= write_index;
      else if (capture_active && position < CAPTURE_LINE - 1)
        capture_index[position] <= capture_index[position+1];
    end
  end

  assign capture_beat[0] = capture_active & capture_token[3];
  assign capture_beat[1] = capture_active & capture_token[2];
  assign capture_beat[2] = capture_active & capture_token[1];
  assign capture_beat[3] = capture_active & capture_token[0];
  assign capture_mwr     = |(capture_token[3:0] & capture_mask_write[3:0]);

  // WRITE SLOT
  // A write takes its slot in the core cycle after its last beat reaches the pin flops, frozen or
  // not. Its data are then on chip, so a freeze must not hold its macro write: a miss behind the
  // freeze may wait for the way that this write pins.
  logic       write_waiting;
  logic [2:0] write_slot_index;
  logic [2:0] capture_index_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_waiting <= 1'b0;
    else
      write_waiting <= capture_beat[3];
  end

  // The index register has no valid bit. Between writes it follows the capture line's last
  // position, so that the write queue's head outputs describe the burst that the ready register
  // takes at capture_beat[3] as well as the write at its slot.
  assign capture_index_next = capture_active ? capture_index[1] : capture_index[0];

  always_ff @(posedge clk) begin
    if (capture_beat[3])
      write_slot_index <= capture_index[0];
    else
      write_slot_index <= capture_index_next;
  end

  assign write_fire = write_waiting;

  // WRITE DESCRIPTORS
  logic [BANKS*WAYS-1:0] write_way_in_use;

  lmm_slot_queue u_write_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (write_access),
    .push_access (1'b1),
    .push_live   (bank_pending),
    .push_bank   (cmd_bank),
    .push_column (cmd_col),
    .push_way    (bank_way),
    .push_index  (write_index),
    .pop         (write_fire),
    .pop_index   (write_slot_index),
    .pop_bank    (write_bank),
    .pop_column  (write_sector),
    .pop_way     (write_way),
    .pop_drop    (write_drop),
    .pop_live    (write_live),
    .flush       (~|capture_token & ~write_waiting),
    .row_event   (row_event),
    .way_in_use  (write_way_in_use)
  );

  assign way_in_use = read_way_in_use | write_way_in_use;

endmodule
