`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.8333;
  localparam real LINK_PERIOD = 2.5;
  localparam real REG_PERIOD  = 20.0;

  // Minimum reset lengths, and the synchronizer's two rising edges after release
  localparam real CORE_RESET_NS = 100.0;
  localparam real LINK_RESET_NS = 40.0;
  localparam real REG_RESET_NS  = 160.0;
  localparam int  SYNC_EDGES    = 2;

  localparam real RUN_NS = 9000.0;

  // PORTS
  // Every input has a known value from time 0.
  logic         ck_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         phy_cs = 1'b0;
  logic [6:0]   phy_ca = '0;
  logic [63:0]  phy_wr_data = '0;
  logic [7:0]   phy_wr_dmi = '0;
  wire  [63:0]  phy_rd_data;
  wire  [7:0]   phy_rd_dmi;
  wire          phy_rd_valid;
  wire          stall_req;
  logic         ck_link = 1'b0;
  logic         rst_link_n = 1'b0;
  logic         lnk_rx_valid = 1'b0;
  logic [127:0] lnk_rx_data = '0;
  wire          lnk_rx_ready;
  wire          lnk_tx_valid;
  wire  [127:0] lnk_tx_data;
  logic         lnk_tx_ready = 1'b1;
  logic         ck_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         ck_scan = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  carmel_lmm dut (
    .ck_core      (ck_core),
    .rst_core_n   (rst_core_n),
    .phy_cs       (phy_cs),
    .phy_ca       (phy_ca),
    .phy_wr_data  (phy_wr_data),
    .phy_wr_dmi   (phy_wr_dmi),
    .phy_rd_data  (phy_rd_data),
    .phy_rd_dmi   (phy_rd_dmi),
    .phy_rd_valid (phy_rd_valid),
    .stall_req    (stall_req),
    .ck_link      (ck_link),
    .rst_link_n   (rst_link_n),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_ready (lnk_tx_ready),
    .ck_reg       (ck_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .ck_scan      (ck_scan),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial forever #(CORE_PERIOD / 2.0) ck_core = ~ck_core;

  initial begin
    #0.37;
    forever #(LINK_PERIOD / 2.0) ck_link = ~ck_link;
  end

  initial begin
    #3.1;
    forever #(REG_PERIOD / 2.0) ck_reg = ~ck_reg;
  end

  // RESETS
  // Each reset first ends at its minimum length, then comes again alone in mid-traffic, and
  // last all three together.
  task automatic pulse_core();
    rst_core_n = 1'b0;
    #(CORE_RESET_NS) rst_core_n = 1'b1;
  endtask

  task automatic pulse_link();
    rst_link_n = 1'b0;
    #(LINK_RESET_NS) rst_link_n = 1'b1;
  endtask

  task automatic pulse_reg();
    rst_reg_n = 1'b0;
    #(REG_RESET_NS) rst_reg_n = 1'b1;
  endtask

  initial begin
    fork
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(LINK_RESET_NS) rst_link_n = 1'b1;
      #(REG_RESET_NS) rst_reg_n = 1'b1;
    join
    #(3000.0 - REG_RESET_NS) pulse_core();
    #1403.3 pulse_link();
    #1471.9 pulse_reg();
    #1209.4 fork
      pulse_core();
      pulse_link();
      pulse_reg();
    join
  end

  // RELEASE TRACKING
  int core_edges = 0;
  int link_edges = 0;
  int reg_edges = 0;

  always @(posedge ck_core or negedge rst_core_n)
    if (!rst_core_n) core_edges <= 0;
    else if (core_edges < SYNC_EDGES) core_edges <= core_edges + 1;

  always @(posedge ck_link or negedge rst_link_n)
    if (!rst_link_n) link_edges <= 0;
    else if (link_edges < SYNC_EDGES) link_edges <= link_edges + 1;

  always @(posedge ck_reg or negedge rst_reg_n)
    if (!rst_reg_n) reg_edges <= 0;
    else if (reg_edges < SYNC_EDGES) reg_edges <= reg_edges + 1;

  wire core_up = rst_core_n && core_edges >= SYNC_EDGES;
  wire link_up = rst_link_n && link_edges >= SYNC_EDGES;
  wire reg_up  = rst_reg_n && reg_edges >= SYNC_EDGES;

  // X CHECK
  // Outputs are sampled at the falling edge of their own clock, once their domain is out of reset.
  typedef enum int {PHY_RD_VALID, STALL_REQ, LNK_RX_READY, LNK_TX_VALID, REG_ACK, SCAN_OUT, OUTPUTS} output_e;
  string names [OUTPUTS] = '{"phy_rd_valid", "stall_req", "lnk_rx_ready", "lnk_tx_valid", "reg_ack", "scan_out"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];

  function automatic void sample(output_e port, logic [15:0] value);
    samples[port]++;
    if ($isunknown(value)) begin
      if (unknown[port] == 0) begin
        first_unknown[port] = $realtime;
        $display("ERROR %0.3f ns: %s is %s", $realtime, names[port],
                 port == SCAN_OUT ? $sformatf("%b", value) : $sformatf("%b", value[0]));
      end
      unknown[port]++;
    end
  endfunction

  int read_beats = 0;
  int stall_cycles = 0;

  always @(negedge ck_core)
    if (core_up) begin
      sample(PHY_RD_VALID, 16'(phy_rd_valid));
      sample(STALL_REQ, 16'(stall_req));
      sample(SCAN_OUT, scan_out);
      read_beats += (phy_rd_valid === 1'b1);
      stall_cycles += (stall_req === 1'b1);
    end

  always @(negedge ck_link)
    if (link_up) begin
      sample(LNK_RX_READY, 16'(lnk_rx_ready));
      sample(LNK_TX_VALID, 16'(lnk_tx_valid));
    end

  always @(negedge ck_reg)
    if (reg_up)
      sample(REG_ACK, 16'(reg_ack));

  // HOST
  // ACT, reads and a write to a few banks, paused while stall_req is high. Timing rules are met
  // only roughly, which the design logs and otherwise ignores.
  int commands = 0;

  task automatic command(logic [6:0] first, logic [6:0] second);
    while (stall_req === 1'b1 || !core_up)
      @(negedge ck_core);
    phy_cs = 1'b1;
    phy_ca = first;
    @(negedge ck_core);
    phy_cs = 1'b0;
    phy_ca = second;
    @(negedge ck_core);
    phy_ca = '0;
    commands++;
  endtask

  task automatic activate(logic [3:0] bank, logic [17:0] row);
    command({row[17:14], 3'b111}, {row[13:11], bank});
    command({row[10:7], 3'b110}, row[6:0]);
  endtask

  task automatic access(logic [2:0] opcode, logic [3:0] bank, logic [5:0] column);
    command({column[5], column[4], column[3], column[0], opcode}, {1'b0, column[2], column[1], bank});
  endtask

  task automatic precharge(logic [3:0] bank);
    command({4'd1, 3'b000}, {3'b000, bank});
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge ck_core);
  endtask

  initial begin
    forever begin
      for (int round = 0; round < 4; round++) begin
        automatic logic [3:0] bank = 4'(round * 5);
        activate(bank, 18'(round * 977 + 3));
        idle(24);
        access(3'b001, bank, 6'(round));
        idle(6);
        access(3'b010, bank, 6'(round + 8));
        fork
          begin
            idle(4);
            repeat (4) begin
              phy_wr_data = {$urandom, $urandom};
              phy_wr_dmi = 8'($urandom);
              @(negedge ck_core);
            end
            phy_wr_data = '0;
            phy_wr_dmi = '0;
          end
        join_none
        idle(14);
        access(3'b001, bank, 6'(round + 8));
        idle(60);
        precharge(bank);
        idle(30);
      end
    end
  end

  // LINK PARTNER
  // Takes every tx frame, and answers each FILL_REQ with a FILL_DATA frame of random beats. The
  // partner is reset with the link, as the emulator's end is.
  logic [29:0] fill_requests [$];
  int tx_beats_left = 0;
  int frames_sent = 0;
  int frames_received = 0;

  always @(posedge ck_link) begin
    if (!rst_link_n) begin
      fill_requests.delete();
      tx_beats_left <= 0;
    end else if (lnk_tx_valid === 1'b1 && lnk_tx_ready) begin
      if (tx_beats_left > 0) begin
        tx_beats_left <= tx_beats_left - 1;
      end else if (!$isunknown(lnk_tx_data[3:0])) begin
        frames_received++;
        if (lnk_tx_data[3:0] == 4'd1 && !$isunknown(lnk_tx_data[33:4]))
          fill_requests.push_back(lnk_tx_data[33:4]);
        else if (lnk_tx_data[3:0] == 4'd2)
          tx_beats_left <= 128;
      end
    end
  end

  task automatic rx_beat(logic [127:0] beat);
    @(negedge ck_link);
    lnk_rx_valid = 1'b1;
    lnk_rx_data = beat;
    do
      @(posedge ck_link);
    while (lnk_rx_ready !== 1'b1 && rst_link_n);
    @(negedge ck_link);
    lnk_rx_valid = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge ck_link);
      if (fill_requests.size() != 0 && link_up) begin
        automatic logic [29:0] request = fill_requests.pop_front();
        rx_beat({94'd0, request, 4'd3});
        for (int beat = 0; beat < 128 && rst_link_n; beat++)
          rx_beat({$urandom, $urandom, $urandom, $urandom});
        frames_sent++;
      end
    end
  end

  // REGISTER PORT
  // Four-phase accesses, given up after 64 ck_reg cycles or when the port is reset.
  int accesses = 0;
  int acknowledged = 0;

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data);
    int waited = 0;
    while (!reg_up)
      @(negedge ck_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    accesses++;
    while (reg_ack !== 1'b1 && rst_reg_n && waited < 64) begin
      @(negedge ck_reg);
      waited++;
    end
    acknowledged += (reg_ack === 1'b1);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && rst_reg_n && waited < 128) begin
      @(negedge ck_reg);
      waited++;
    end
  endtask

  initial begin
    forever begin
      register_access(1'b1, 16'h0010, 32'd22);
      register_access(1'b0, 16'h0000, 32'd0);
      register_access(1'b0, 16'h0104, 32'd0);
      register_access(1'b1, 16'h0200, 32'($urandom));
    end
  end

  // RESULT
  initial begin
    automatic int failed = 0;
    #(RUN_NS);
    $display("output        samples  unknown  first unknown (ns)");
    for (int port = 0; port < OUTPUTS; port++) begin
      if (unknown[port] != 0 || samples[port] == 0)
        failed++;
      $display("%12s %8d %8d  %s", names[port], samples[port], unknown[port],
               unknown[port] != 0 ? $sformatf("%0.3f", first_unknown[port]) : "-");
    end
    $display("traffic: %0d host commands, %0d read beats, %0d stall cycles, %0d tx frames, %0d fill frames, %0d of %0d register accesses acknowledged",
             commands, read_beats, stall_cycles, frames_received, frames_sent, acknowledged, accesses);
    $display("reset X check: %0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed != 0)
      $error("control outputs unknown after reset on %0d ports", failed);
    $finish;
  end

endmodule
