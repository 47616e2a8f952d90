// Assembles two-edge LPDDR5 commands from the CA pins.
module lmm_cmd_decoder
  import lmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phy_cs,
  input  logic [6:0]          phy_ca,
  output logic                early_access,   // cycle 1: first edge was RD16, WR16 or MWR16
  output logic [3:0]          early_col,      // cycle 1: {C5,C4,C3,C0} of that edge
  output logic [3:0]          check_bank,     // cycle 2: bank of a RD16, WR16 or MWR16
  output logic [2:1]          check_col,      // cycle 2: {C2,C1} of that command
  output logic                cmd_valid,      // cycle 2: both edges registered
  output cmd_kind_t           cmd_kind,
  output logic [3:0]          cmd_bank,
  output logic [ROW_BITS-1:0] cmd_row,
  output logic [5:0]          cmd_col,
  output logic                cmd_ap,         // auto precharge, or all banks for PRE and REF
  output logic [6:0]          cmd_ma,
  output logic [7:0]          cmd_op
);

  // OPCODES, {CA2,CA1,CA0} of the first edge
  localparam logic [2:0] OPCODE_EXTENDED = 3'b000;
  localparam logic [2:0] OPCODE_RD       = 3'b001;
  localparam logic [2:0] OPCODE_WR       = 3'b010;
  localparam logic [2:0] OPCODE_MWR      = 3'b011;
  localparam logic [2:0] OPCODE_MRW2     = 3'b100;
  localparam logic [2:0] OPCODE_MRR      = 3'b101;
  localparam logic [2:0] OPCODE_ACT2     = 3'b110;
  localparam logic [2:0] OPCODE_ACT1     = 3'b111;

  // Sub-opcodes of the extended group, {CA6,CA5,CA4,CA3} of the first edge
  localparam logic [3:0] SUB_NOP  = 4'd0;
  localparam logic [3:0] SUB_PRE  = 4'd1;
  localparam logic [3:0] SUB_REF  = 4'd2;
  localparam logic [3:0] SUB_MRW1 = 4'd3;

  // PIN FLOPS
  logic       cs_pin;
  logic [6:0] ca_pin;

  // No reset and no gate in front of these flops, so the PHY input budget is spent on wire only
  always_ff @(posedge clk) begin
    cs_pin <= phy_cs;
    ca_pin <= phy_ca;
  end

  // Second flops on the column and bank pins feed the sector state alone. They are placed beside its
  // rows, so the wide cycle-1 and cycle-2 selects start there instead of at the west edge.
  logic [6:0] sector_pin;

  always_ff @(posedge clk) begin
    sector_pin <= phy_ca;
  end

  assign check_bank = sector_pin[3:0];
  assign check_col  = sector_pin[5:4];

  // EDGE TRACKING
  logic awake;         // low in the first cycle after reset, so a CS sampled in reset is dropped
  logic second_edge;   // pin flops hold the second edge of a command
  logic first_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake       <= 1'b0;
      second_edge <= 1'b0;
    end else begin
      awake       <= 1'b1;
      second_edge <= first_edge;
    end
  end

  assign first_edge = cs_pin & awake & ~second_edge;

  // FIRST EDGE DECODE
  logic [2:0] opcode;
  logic [3:0] sub_opcode;
  logic [6:0] mrw_ma;            // address of the last MRW-1
  logic       mrw_ma_supported;
  cmd_kind_t  first_kind;

  assign opcode           = ca_pin[2:0];
  assign sub_opcode       = ca_pin[6:3];
  assign mrw_ma_supported = (mrw_ma[6:2] == 5'd0);

  always_comb begin
    case (opcode)
      OPCODE_ACT1:
        first_kind = CMD_ACT1;
      OPCODE_ACT2:
        first_kind = CMD_ACT2;
      OPCODE_RD:
        first_kind = CMD_RD;
      OPCODE_WR:
        first_kind = CMD_WR;
      OPCODE_MWR:
        first_kind = CMD_MWR;
      OPCODE_MRR:
        first_kind = CMD_MRR;
      OPCODE_MRW2:
        first_kind = mrw_ma_supported ? CMD_MRW2 : CMD_UNSUP;
      OPCODE_EXTENDED: begin
        case (sub_opcode)
          SUB_NOP:
            first_kind = CMD_NOP;
          SUB_PRE:
            first_kind = CMD_PRE;
          SUB_REF:
            first_kind = CMD_REF;
          SUB_MRW1:
            first_kind = CMD_MRW1;
          default:
            first_kind = CMD_UNSUP;
        endcase
      end
    endcase
  end

  assign early_access = first_edge & (opcode == OPCODE_RD || opcode == OPCODE_WR || opcode == OPCODE_MWR);
  assign early_col    = sector_pin[6:3];

  // FIRST EDGE HELD FOR CYCLE 2
  logic       command_valid;
  cmd_kind_t  command_kind;
  logic [3:0] first_fields;    // CA3 to CA6 of the first edge
  logic       bank_from_act;   // ACT-2 takes its bank from ACT-1
  logic       ma_from_mrw;     // MRW-2 takes its address from MRW-1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_kind  <= CMD_NOP;
    end else begin
      command_valid <= first_edge & (first_kind != CMD_NOP);
      command_kind  <= first_edge ? first_kind : CMD_NOP;
    end
  end

  always_ff @(posedge clk) begin
    first_fields  <= ca_pin[6:3];
    bank_from_act <= (opcode == OPCODE_ACT2);
    ma_from_mrw   <= (opcode == OPCODE_MRW2);
  end

  // ACT-1 AND MRW-1 FIELDS
  logic [3:0] act_bank;
  logic [6:0] act_row_high;    // R17 to R11

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_bank     <= '0;
      act_row_high <= '0;
      mrw_ma       <= '0;
    end else begin
      if (command_valid && command_kind == CMD_ACT1) begin
        act_bank     <= ca_pin[3:0];
        act_row_high <= {first_fields, ca_pin[6:4]};
      end
      if (command_valid && command_kind == CMD_MRW1)
        mrw_ma <= ca_pin;
    end
  end

  // COMMAND, CYCLE 2
  assign cmd_valid = command_valid;
  assign cmd_kind  = command_kind;
  assign cmd_bank  = bank_from_act ? act_bank : ca_pin[3:0];
  assign cmd_row   = {act_row_high, first_fields, ca_pin};
  assign cmd_col   = {first_fields[3:1], ca_pin[5:4], first_fields[0]};
  assign cmd_ap    = ca_pin[6];
  assign cmd_ma    = ma_from_mrw ? mrw_ma : ca_pin;
  assign cmd_op    = {ca_pin[3:0], first_fields};

endmodule
