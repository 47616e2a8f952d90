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
  output logic link_down        // link side flushes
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

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      link_up <= 1'b0;
    end else if (link_up) begin
      link_up <= core_up_seen;
    end else begin
      link_up <= core_up_seen && link_idle;
    end
  end

  assign link_run  = link_up && core_up_seen;
  assign link_down = !link_up;

endmodule
