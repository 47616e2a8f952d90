// Mode registers written by MRW and by the register port.
module lmm_mode_regs
  import lmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  cmd_kind_t   cmd_kind,
  input  logic [6:0]  cmd_ma,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cmd_op,       // OP bits without a function are not stored
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,     // bits 1:0 ignored
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_rdata,
  output logic [4:0]  read_latency,
  output logic [4:0]  write_latency,
  output logic        dm_enable,
  output logic        wdbi_enable,
  output logic        rdbi_enable,
  output logic [7:0]  mrr_data
);

  localparam logic [7:0] DEVICE_CODE = 8'h5C;
  localparam logic [8:0] WINDOW      = 9'h001;   // 0x0080 to 0x00FF, bus_addr[15:7]

  // REGISTERS
  logic [3:0] read_latency_op;    // MR1 OP[3:0]
  logic [3:0] write_latency_op;   // MR2 OP[3:0]
  logic [2:0] data_options;       // MR3 OP[2:0]: read DBI, write DBI, data mask

  logic       bus_hit;
  logic [6:0] bus_ma;
  logic       bus_store;
  logic       mrw_store;

  assign bus_hit   = (bus_addr[15:7] == WINDOW);
  assign bus_ma    = {2'b00, bus_addr[6:2]};
  assign bus_store = bus_valid & bus_write & bus_hit;
  assign mrw_store = cmd_valid & (cmd_kind == CMD_MRW2);

  // The MRW is assigned after the bus write, so in a shared cycle its value stands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_latency_op  <= 4'd0;
      write_latency_op <= 4'd0;
      data_options     <= 3'b001;
    end else begin
      if (bus_store && bus_ma == 7'd1)
        read_latency_op <= bus_wdata[3:0];
      if (bus_store && bus_ma == 7'd2)
        write_latency_op <= bus_wdata[3:0];
      if (bus_store && bus_ma == 7'd3)
        data_options <= bus_wdata[2:0];
      if (mrw_store && cmd_ma == 7'd1)
        read_latency_op <= cmd_op[3:0];
      if (mrw_store && cmd_ma == 7'd2)
        write_latency_op <= cmd_op[3:0];
      if (mrw_store && cmd_ma == 7'd3)
        data_options <= cmd_op[2:0];
    end
  end

  // DECODED SETTINGS
  assign read_latency  = 5'd8 + {1'b0, read_latency_op};
  assign write_latency = 5'd4 + {1'b0, write_latency_op};
  assign dm_enable     = data_options[0];
  assign wdbi_enable   = data_options[1];
  assign rdbi_enable   = data_options[2];

  // READ BACK
  function automatic logic [7:0] register_value(input logic [6:0] ma);
    case (ma)
      7'd0:
        register_value = DEVICE_CODE;
      7'd1:
        register_value = {4'd0, read_latency_op};
      7'd2:
        register_value = {4'd0, write_latency_op};
      7'd3:
        register_value = {5'd0, data_options};
      default:
        register_value = 8'd0;
    endcase
  endfunction

  assign mrr_data  = register_value(cmd_ma);
  assign bus_rdata = bus_hit ? {24'd0, register_value(bus_ma)} : 32'd0;

endmodule
