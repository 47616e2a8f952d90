// Slot arbiter, address and write-data buses of the data macros, and the read-modify-write.
module lmm_macro_port
  import lmm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      read_claim,
  input  logic                      read_issue,
  input  logic [3:0]                read_bank,
  input  logic [5:0]                read_sector,
  input  logic [WAY_BITS-1:0]       read_way,
  input  logic                      read_drop,
  input  logic                      mrr_issue,
  input  logic [7:0]                mrr_byte,
  input  logic                      write_fire,
  input  logic [3:0]                write_bank,
  input  logic [5:0]                write_sector,
  input  logic [WAY_BITS-1:0]       write_way,
  input  logic                      write_drop,
  input  logic [255:0]              ready_data,
  input  logic [31:0]               ready_mask,
  input  logic                      ready_masked,
  input  logic                      ready_load,       // ready register takes the write queue's head
  input  logic                      reissue_valid,
  input  logic [3:0]                reissue_bank,
  input  logic [5:0]                reissue_sector,
  input  logic [WAY_BITS-1:0]       reissue_way,
  input  logic                      reissue_drop,
  output logic                      reissue_grant,
  input  logic                      fe_request,
  input  logic                      fe_write,
  input  logic [3:0]                fe_bank,
  input  logic [WAY_BITS-1:0]       fe_way,
  input  logic [5:0]                fe_sector,
  input  logic [255:0]              fe_write_data,
  output logic                      fe_grant,
  output logic                      fe_read_valid,
  input  logic                      move_wanted,      // a held sector to write into its way
  input  logic [3:0]                move_bank,
  input  logic [WAY_BITS-1:0]       move_way,
  input  logic [5:0]                move_sector,
  input  logic [255:0]              move_data,
  output logic                      move_grant,
  input  logic [255:0]              read_data,
  output logic [DATA_MACROS-1:0]    macro_enable,
  output logic                      macro_write,
  output logic [7:0]                macro_address,
  output logic [255:0]              macro_write_data,
  output logic                      read_load,
  output logic [255:0]              buffer_data,
  output logic                      buffer_write,
  output logic                      buffer_mrr,
  output logic [7:0]                buffer_byte,
  output logic                      dirty_set,
  output logic [3:0]                dirty_bank,
  output logic [WAY_BITS-1:0]       dirty_way,
  output logic [5:0]                dirty_sector,
  output logic [BANKS*WAYS-1:0]     way_in_use        // a write still to reach its macro
);

  // MACRO SELECT, macro index {way, bank[3:2]}
  function automatic logic [DATA_MACROS-1:0] macro_of(input logic [WAY_BITS-1:0] way, input logic [1:0] quad);
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      macro_of[macro] = (way == WAY_BITS'(macro / 4)) & (quad == 2'(macro % 4));
    end
  endfunction

  function automatic logic [WAY_BITS+1:0] macro_number(input logic [DATA_MACROS-1:0] enable);
    macro_number = '0;
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      if (enable[macro])
        macro_number = macro_number | (WAY_BITS+2)'(macro);
    end
  endfunction

  // HOST READ
  // A read whose row was dropped before it got a way still takes its slot and returns zeros.
  logic read_send;
  logic reissue_send;

  assign read_send    = read_issue & ~read_drop;
  assign reissue_send = reissue_grant & ~reissue_drop;

  // WRITE JOBS
  // A write whose slot is taken by a read waits in one pending entry. Its burst stays in the
  // ready register for three more cycles, which covers every wait that a stream of whole,
  // non-overlapping bursts can cause.
  logic                pending_valid;
  logic [3:0]          pending_bank;
  logic [5:0]          pending_sector;
  logic [WAY_BITS-1:0] pending_way;
  logic                pending_drop;

  logic                job_valid;
  logic [3:0]          job_bank;
  logic [5:0]          job_sector;
  logic [WAY_BITS-1:0] job_way;
  logic                job_drop;

  assign job_valid  = pending_valid | write_fire;
  assign job_bank   = pending_valid ? pending_bank : write_bank;
  assign job_sector = pending_valid ? pending_sector : write_sector;
  assign job_way    = pending_valid ? pending_way : write_way;
  assign job_drop   = pending_valid ? pending_drop : write_drop;

  // ISSUE PIPE
  logic [3:1]          stage_host_read;
  logic [3:1]          stage_mrr;
  logic [3:1]          stage_fe_read;
  logic [3:1]          stage_rmw;
  logic [3:1][7:0]     stage_byte;

  logic                write_back_due;
  logic                write_back_waiting;
  logic                data_busy;

  assign write_back_due = stage_rmw[3];
  assign data_busy      = stage_rmw[1] | stage_rmw[2] | stage_rmw[3] | write_back_waiting;

  // ARBITER
  // Order: host read, write-back, host write, reissued read, fill and evict, held sector.
  logic write_back_send;
  logic job_go;
  logic job_rmw;
  logic job_plain;
  logic port_taken;

  assign write_back_send = (write_back_due | write_back_waiting) & ~read_claim;
  assign job_go          = job_valid & ~read_claim & ~data_busy;
  assign job_rmw         = job_go & ~job_drop & ready_masked;
  assign job_plain       = job_go & ~job_drop & ~ready_masked;
  assign port_taken      = read_claim | write_back_due | write_back_waiting | job_valid;
  assign reissue_grant   = reissue_valid & ~port_taken;
  assign fe_grant        = fe_request & ~port_taken & ~reissue_valid & ~(fe_write & data_busy);
  assign move_grant      = move_wanted & ~port_taken & ~reissue_valid & ~fe_request & ~data_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid      <= 1'b0;
      write_back_waiting <= 1'b0;
    end else begin
      pending_valid      <= (write_fire & (pending_valid | ~job_go)) | (pending_valid & ~job_go);
      write_back_waiting <= (write_back_due | write_back_waiting) & read_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire && (pending_valid ? job_go : !job_go)) begin
      pending_bank     <= write_bank;
      pending_sector   <= write_sector;
      pending_way      <= write_way;
      pending_drop     <= write_drop;
    end
  end

  // WRITE-BACK TARGET
  logic [DATA_MACROS-1:0] rmw_enable;
  logic [7:0]             rmw_address;
  logic [3:0]             rmw_bank;
  logic [WAY_BITS-1:0]    rmw_way;
  logic [31:0]            rmw_mask;

  always_ff @(posedge clk) begin
    if (job_rmw) begin
      rmw_enable  <= macro_of(job_way, job_bank[3:2]);
      rmw_address <= {job_bank[1:0], job_sector};
      rmw_bank    <= job_bank;
      rmw_way     <= job_way;
      rmw_mask    <= ready_mask;
    end
  end

  // ADDRESS BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write  <= 1'b0;
    end else if (read_send) begin
      macro_enable <= macro_of(read_way, read_bank[3:2]);
      macro_write  <= 1'b0;
    end else if (write_back_send) begin
      macro_enable <= rmw_enable;
      macro_write  <= 1'b1;
    end else if (job_rmw || job_plain) begin
      macro_enable <= macro_of(job_way, job_bank[3:2]);
      macro_write  <= job_plain;
    end else if (reissue_send) begin
      macro_enable <= macro_of(reissue_way, reissue_bank[3:2]);
      macro_write  <= 1'b0;
    end else if (fe_grant) begin
      macro_enable <= macro_of(fe_way, fe_bank[3:2]);
      macro_write  <= fe_write;
    end else if (move_grant) begin
      macro_enable <= macro_of(move_way, move_bank[3:2]);
      macro_write  <= 1'b1;
    end else begin
      macro_enable <= '0;
      macro_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_send)
      macro_address <= {read_bank[1:0], read_sector};
    else if (write_back_send)
      macro_address <= rmw_address;
    else if (job_rmw || job_plain)
      macro_address <= {job_bank[1:0], job_sector};
    else if (reissue_send)
      macro_address <= {reissue_bank[1:0], reissue_sector};
    else if (fe_grant)
      macro_address <= {fe_bank[1:0], fe_sector};
    else if (move_grant)
      macro_address <= {move_bank[1:0], move_sector};
  end

  // WRITE-DATA BUS
  // A masked write loads its new burst here at the read, and the merge with the old data
  // replaces it three cycles later. Fill writes are held off meanwhile.
  logic         write_data_load;
  logic         write_data_clk;
  logic [255:0] merged_data;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      merged_data[byte_index*8 +: 8] = rmw_mask[byte_index] ? read_data[byte_index*8 +: 8] : macro_write_data[byte_index*8 +: 8];
    end
  end

  assign write_data_load = job_go | write_back_due | (fe_grant & fe_write) | move_grant;

  lmm_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (write_data_load),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (write_back_due)
      macro_write_data <= merged_data;
    else if (job_go)
      macro_write_data <= ready_data;
    else if (move_grant)
      macro_write_data <= move_data;
    else
      macro_write_data <= fe_write_data;
  end

  // READ DATA PIPE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_host_read <= '0;
      stage_mrr       <= '0;
      stage_fe_read   <= '0;
      stage_rmw       <= '0;
    end else begin
      stage_host_read <= {stage_host_read[2:1], read_issue | reissue_grant};
      stage_mrr       <= {stage_mrr[2:1], mrr_issue};
      stage_fe_read   <= {stage_fe_read[2:1], fe_grant & ~fe_write};
      stage_rmw       <= {stage_rmw[2:1], job_rmw};
    end
  end

  always_ff @(posedge clk) begin
    stage_byte <= {stage_byte[2:1], mrr_byte};
  end

  assign read_load     = stage_host_read[2] | stage_fe_read[2] | stage_rmw[2];
  assign buffer_write  = stage_host_read[3] | stage_mrr[3];
  assign buffer_mrr    = stage_mrr[3];
  assign buffer_byte   = stage_byte[3];
  assign fe_read_valid = stage_fe_read[3];

  // READ FORWARDING
  // A host read can reach the macro before an earlier write of its sector does, while that write
  // waits in the pending entry, between the read and the write-back of its merge, or in the ready
  // register before its slot. The read buffer then takes the write's bytes from those registers.
  // The compares start from registers and the selects at the read buffer are registered, so the
  // macro read path keeps its single AND-OR.
  localparam int TAG_BITS = WAY_BITS + 10;

  logic                forward_clk;
  logic [TAG_BITS-1:0] read_tag;        // way, bank and sector of the read in stage 2
  logic                read_tag_valid;
  logic [31:0]         job_bytes;
  logic [31:0]         rmw_bytes;
  logic                job_match;
  logic                rmw_match;
  logic [255:0]        forward_data;
  logic [31:0]         forward_mask;    // bytes taken from forward_data

  // Read stage 1 compare
  assign job_match        = pending_valid & ~pending_drop & (|(macro_enable & macro_of(pending_way, pending_bank[3:2])))
                          & (macro_address == {pending_bank[1:0], pending_sector});
  assign rmw_match = (stage_rmw[2] | stage_rmw[3] | write_back_waiting) & (|(macro_enable & rmw_enable))
                   & (macro_address == rmw_address);
  assign job_bytes = {32{job_match}} & ~ready_mask;
  assign rmw_bytes = {32{rmw_match}} & ~rmw_mask;

  lmm_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (stage_host_read[1]),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  // Pending write over merge data
  always_ff @(posedge forward_clk) begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      forward_data[byte_index*8 +: 8] <= job_bytes[byte_index] ? ready_data[byte_index*8 +: 8] : macro_write_data[byte_index*8 +: 8];
    end
    forward_mask   <= job_bytes | rmw_bytes;
    read_tag       <= {macro_number(macro_enable), macro_address};
    read_tag_valid <= |macro_enable;
  end

  // READY TAG
  // The head of the write queue is the burst that the ready register takes.
  logic [TAG_BITS-1:0] write_tag;
  logic [TAG_BITS-1:0] ready_tag;
  logic                ready_fresh;     // that write has not had its slot yet

  assign write_tag = {write_way, write_bank, write_sector};

  always_ff @(posedge clk) begin
    if (ready_load)
      ready_tag <= write_tag;
  end

  // A dropped write is never forwarded
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_fresh <= 1'b0;
    else
      ready_fresh <= (ready_load & ~write_drop) | (ready_fresh & ~write_fire & ~ready_load);
  end

  // Read stage 2 compare
  // Only a write that had not had its slot when the read had its own can be missing here. An
  // older burst in the ready register has already been written or taken in stage 1. A burst
  // that the ready register takes in this cycle is compared by the queue head's tag, and the
  // choice is made in stage 3, because ready_load comes late from the capture freeze.
  logic        late_armed;
  logic        ready_match;
  logic        head_match;
  logic        late_loaded;
  logic        late_hit;
  logic [31:0] late_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_armed  <= 1'b0;
      ready_match <= 1'b0;
      head_match  <= 1'b0;
      late_loaded <= 1'b0;
    end else begin
      if (stage_host_read[1])
        late_armed <= ready_fresh;
      if (stage_host_read[2]) begin
        ready_match <= (late_armed | ready_fresh) & read_tag_valid & (read_tag == ready_tag);
        head_match  <= read_tag_valid & ~write_drop & (read_tag == write_tag);
        late_loaded <= ready_load;
      end
    end
  end

  // Read buffer input
  assign late_hit   = late_loaded ? head_match : ready_match;
  assign late_bytes = {32{late_hit}} & ~ready_mask;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (late_bytes[byte_index])
        buffer_data[byte_index*8 +: 8] = ready_data[byte_index*8 +: 8];
      else if (forward_mask[byte_index])
        buffer_data[byte_index*8 +: 8] = forward_data[byte_index*8 +: 8];
      else
        buffer_data[byte_index*8 +: 8] = read_data[byte_index*8 +: 8];
    end
  end

  // DIRTY BITS
  // Set in the cycle that the macro sees the write.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dirty_set <= 1'b0;
    else
      dirty_set <= write_back_send | job_plain;
  end

  always_ff @(posedge clk) begin
    if (write_back_send) begin
      dirty_bank   <= rmw_bank;
      dirty_way    <= rmw_way;
      dirty_sector <= rmw_address[5:0];
    end else if (job_plain) begin
      dirty_bank   <= job_bank;
      dirty_way    <= job_way;
      dirty_sector <= job_sector;
    end
  end

  // WAYS IN USE
  // A write waiting in the pending entry or between its merge read and write-back holds its way.
  always_comb begin
    way_in_use = '0;
    if (pending_valid && !pending_drop)
      way_in_use = way_in_use | way_flag(pending_bank, pending_way);
    if (|stage_rmw || write_back_waiting)
      way_in_use = way_in_use | way_flag(rmw_bank, rmw_way);
  end

endmodule
