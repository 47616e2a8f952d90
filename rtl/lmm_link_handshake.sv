// Level handshake that opens the link to new frames only after both domains have flushed.
module lmm_link_handshake (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic core_flushed,    // no macro access of the engine in flight
  output logic core_run,
  output logic core_down,       // core side flushes and marks misses for replay
  input  logic clk_link,
  input  logic link_rst_n,
  input  logic link_idle,       // no frame in flight on either framer
  output logic link_run,
  output logic link_down,       // link side flushes
  output logic link_abort       // ABORT to be sent first after a link reset
);

  typedef enum logic [1:0] {
    CORE_DOWN = 2'b00,
    CORE_WAIT = 2'b01,
    CORE_RUN  = 2'b11
  } core_state_t;

  core_state_t core_state;
  logic        core_up;
  logic        core_up_sync;
  logic        core_up_late;
  logic        core_up_seen;
  logic        link_up;
  logic        link_up_sync;
  logic        link_up_late;
  logic        link_up_seen;
  logic        core_reset_pending;
  logic        reset_pending_sync;
  logic [1:0]  settle_count;
  logic        link_settled;

  // CORE SIDE
  // The synchronizer resets to 1, so after a core reset the core waits until
  // the link side has really dropped link_up in answer to core_up.
  lmm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_link_up_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (link_up),
    .sync_out (link_up_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      link_up_late <= 1'b1;
    end else begin
      link_up_late <= link_up_sync;
    end
  end

  // Falls with the synchronizer and rises one cycle after it, so a pointer
  // that moved with the level is never used before or after its time.
  assign link_up_seen = link_up_sync && link_up_late;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CORE_DOWN;
    end else begin
      case (core_state)
        CORE_DOWN: begin
          if (!link_up_seen && core_flushed) begin
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (link_up_seen) begin
            core_state <= CORE_RUN;
          end
        end
        CORE_RUN: begin
          if (!link_up_seen) begin
            core_state <= CORE_DOWN;
          end
        end
        default: begin
          core_state <= CORE_DOWN;
        end
      endcase
    end
  end

  // Set from a core reset until the core runs again. A link reset loses the link side's record of
  // an ABORT owed to a padded EVICT, so the link side sends one after its own reset while this is set.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_reset_pending <= 1'b1;
    end else if (core_state == CORE_WAIT && link_up_seen) begin
      core_reset_pending <= 1'b0;
    end
  end

  assign core_up   = core_state[0];
  assign core_run  = (core_state == CORE_RUN) && link_up_seen;
  assign core_down = core_state == CORE_DOWN;

  // LINK SIDE
  lmm_sync u_core_up_sync (
    .clk      (clk_link),
    .rst_n    (link_rst_n),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      core_up_late <= 1'b0;
    end else begin
      core_up_late <= core_up_sync;
    end
  end

  assign core_up_seen = core_up_sync && core_up_late;

  lmm_sync u_reset_pending_sync (
    .clk      (clk_link),
    .rst_n    (link_rst_n),
    .async_in (core_reset_pending),
    .sync_out (reset_pending_sync)
  );

  // The flag is read once, in the first cycle in which the synchronizer no longer shows its own
  // reset value, and the link stays down until then.
  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      settle_count <= '0;
    end else if (!link_settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign link_settled = settle_count == 2'd3;
  assign link_abort   = settle_count == 2'd2 && reset_pending_sync;

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      link_up <= 1'b0;
    end else if (link_up) begin
      link_up <= core_up_seen;
    end else begin
      link_up <= core_up_seen && link_idle && link_settled;
    end
  end

  assign link_run  = link_up && core_up_seen;
  assign link_down = !link_up;

endmodule
