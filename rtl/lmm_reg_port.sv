// Register port: four-phase request and acknowledge, handshake into the core, parameter registers.
module lmm_reg_port
  import lmm_pkg::*;
(
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] mode_rdata,
  input  logic [31:0] violation_rdata,
  input  logic [31:0] counter_rdata,
  output timing_t     timing
);

  localparam logic [31:0] BLOCK_ID = 32'h4C4D_4D06;

  // REGISTER SIDE
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,    // request level raised to the core
    PORT_DONE     // acknowledged, until reg_req falls
  } port_state_t;

  port_state_t port_state;
  logic        request_level;
  logic        ack_level;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_data;
  logic        done_seen;       // core's done level, synchronized
  logic        core_up_seen;    // core out of reset, synchronized
  logic        done_level;
  logic        core_up;
  logic [31:0] held_rdata;
  logic        accept;

  lmm_sync u_done_sync (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .async_in (done_level),
    .sync_out (done_seen)
  );

  lmm_sync u_core_up_sync (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .async_in (core_up),
    .sync_out (core_up_seen)
  );

  assign accept = (port_state == PORT_IDLE) & reg_req & core_up_seen & ~done_seen;

  // A new request waits until the core has dropped done for the previous one and is out of reset.
  // Done is only taken while the core is seen up, so a done level cut short by a core reset is never
  // mistaken for the completion of an access that the core will perform again after its reset.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      port_state    <= PORT_IDLE;
      request_level <= 1'b0;
      ack_level     <= 1'b0;
      read_data     <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (accept) begin
            port_state    <= PORT_BUSY;
            request_level <= 1'b1;
          end
        end
        PORT_BUSY: begin
          if (core_up_seen && done_seen) begin
            port_state    <= reg_req ? PORT_DONE : PORT_IDLE;
            request_level <= 1'b0;
            ack_level     <= reg_req;
            read_data     <= held_rdata;
          end
        end
        default: begin
          if (!reg_req) begin
            port_state <= PORT_IDLE;
            ack_level  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held request: loaded with the request level, read by the core only after it sees that level
  always_ff @(posedge clk_reg) begin
    if (accept) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // The reset term drops reg_ack at once when rst_reg_n is asserted, before the next ck_reg edge
  assign reg_ack   = ack_level & core_up_seen & reg_rst_n;
  assign reg_rdata = read_data;

  // CORE SIDE
  logic request_seen;
  logic start;

  lmm_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  logic capture;      // cycle after bus_valid: slave read data are sampled

  assign start = request_seen & ~done_level & ~bus_valid & ~capture;

  // One bus access per rising request. Once started it completes even if the request falls, which
  // is how a write that reached the core survives a register-port reset.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_up    <= 1'b0;
      bus_valid  <= 1'b0;
      capture    <= 1'b0;
      done_level <= 1'b0;
    end else begin
      core_up    <= 1'b1;
      bus_valid  <= start;
      capture    <= bus_valid;
      done_level <= capture | (done_level & request_seen);
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      bus_write <= held_write;
      bus_addr  <= held_addr;
      bus_wdata <= held_wdata;
    end
  end

  // PARAMETER REGISTERS
  logic own_hit;
  logic own_store;

  assign own_hit   = (bus_addr[15:7] == 9'd0);
  assign own_store = bus_valid & bus_write & own_hit;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      timing.t_rcd   <= 16'd22;
      timing.t_rp    <= 16'd22;
      timing.t_ras   <= 16'd51;
      timing.t_rc    <= 16'd72;
      timing.t_rrd   <= 16'd6;
      timing.t_faw   <= 16'd24;
      timing.t_ccd_l <= 16'd8;
      timing.t_ccd_s <= 16'd4;
      timing.t_wtr_l <= 16'd12;
      timing.t_wtr_s <= 16'd8;
      timing.t_ccdmw <= 16'd32;
      timing.t_rtp   <= 16'd9;
      timing.t_wr    <= 16'd41;
      timing.t_rfc   <= 16'd336;
      timing.t_refi  <= 16'd4680;
    end else if (own_store) begin
      case (bus_addr[6:2])
        5'd4:
          timing.t_rcd <= bus_wdata[15:0];
        5'd5:
          timing.t_rp <= bus_wdata[15:0];
        5'd6:
          timing.t_ras <= bus_wdata[15:0];
        5'd7:
          timing.t_rc <= bus_wdata[15:0];
        5'd8:
          timing.t_rrd <= bus_wdata[15:0];
        5'd9:
          timing.t_faw <= bus_wdata[15:0];
        5'd10:
          timing.t_ccd_l <= bus_wdata[15:0];
        5'd11:
          timing.t_ccd_s <= bus_wdata[15:0];
        5'd12:
          timing.t_wtr_l <= bus_wdata[15:0];
        5'd13:
          timing.t_wtr_s <= bus_wdata[15:0];
        5'd14:
          timing.t_ccdmw <= bus_wdata[15:0];
        5'd15:
          timing.t_rtp <= bus_wdata[15:0];
        5'd16:
          timing.t_wr <= bus_wdata[15:0];
        5'd17:
          timing.t_rfc <= bus_wdata[15:0];
        5'd18:
          timing.t_refi <= bus_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // READ DATA BY WINDOW
  logic [15:0] own_field;
  logic [31:0] own_rdata;
  logic [31:0] slave_rdata;

  always_comb begin
    own_field = 16'd0;
    case (bus_addr[6:2])
      5'd4:
        own_field = timing.t_rcd;
      5'd5:
        own_field = timing.t_rp;
      5'd6:
        own_field = timing.t_ras;
      5'd7:
        own_field = timing.t_rc;
      5'd8:
        own_field = timing.t_rrd;
      5'd9:
        own_field = timing.t_faw;
      5'd10:
        own_field = timing.t_ccd_l;
      5'd11:
        own_field = timing.t_ccd_s;
      5'd12:
        own_field = timing.t_wtr_l;
      5'd13:
        own_field = timing.t_wtr_s;
      5'd14:
        own_field = timing.t_ccdmw;
      5'd15:
        own_field = timing.t_rtp;
      5'd16:
        own_field = timing.t_wr;
      5'd17:
        own_field = timing.t_rfc;
      5'd18:
        own_field = timing.t_refi;
      default: begin
      end
    endcase
  end

  always_comb begin
    case (bus_addr[6:2])
      5'd0:
        own_rdata = BLOCK_ID;
      5'd1:
        own_rdata = 32'(WAYS);
      default:
        own_rdata = {16'd0, own_field};
    endcase
  end

  always_comb begin
    case (bus_addr[15:8])
      8'h00:
        slave_rdata = bus_addr[7] ? mode_rdata : own_rdata;
      8'h01:
        slave_rdata = violation_rdata;
      8'h02:
        slave_rdata = counter_rdata;
      default:
        slave_rdata = 32'd0;
    endcase
  end

  // Read data are held in the core domain, stable from the done level until the next access.
  // Counters are sampled a cycle after bus_valid from their registered read mux, which loaded the
  // value before any write of the access; the other slaves are sampled in the bus_valid cycle.
  logic counter_window;
  logic sample_rdata;

  assign counter_window = bus_addr[15:8] == 8'h02;
  assign sample_rdata = counter_window ? capture : bus_valid;

  always_ff @(posedge clk_core) begin
    if (sample_rdata)
      held_rdata <= slave_rdata;
  end

endmodule
