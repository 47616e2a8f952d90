`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD  = 10.0;
  localparam int  PATTERN_BITS = 96;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS;

  // PORTS
  logic         ck_scan = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire  [63:0]  phy_rd_data;
  wire  [7:0]   phy_rd_dmi;
  wire          phy_rd_valid;
  wire          stall_req;
  wire          lnk_rx_ready;
  wire          lnk_tx_valid;
  wire  [127:0] lnk_tx_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // Shift mode: every tree runs ck_scan, the functional clocks are quiet and the resets released.
  carmel_lmm dut (
    .ck_core      (1'b0),
    .rst_core_n   (1'b1),
    .phy_cs       (1'b0),
    .phy_ca       (7'd0),
    .phy_wr_data  (64'd0),
    .phy_wr_dmi   (8'd0),
    .phy_rd_data  (phy_rd_data),
    .phy_rd_dmi   (phy_rd_dmi),
    .phy_rd_valid (phy_rd_valid),
    .stall_req    (stall_req),
    .ck_link      (1'b0),
    .rst_link_n   (1'b1),
    .lnk_rx_valid (1'b0),
    .lnk_rx_data  (128'd0),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_ready (1'b0),
    .ck_reg       (1'b0),
    .rst_reg_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .ck_scan      (ck_scan),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERNS
  // One 16-bit LFSR per chain, each from its own seed, so that no two chains carry the same bits.
  bit [SHIFT_CYCLES-1:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [15:0] state = 16'hACE1 ^ (16'(chain) * 16'h3F19);
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // SHIFT AND COMPARE
  // After n rising edges, scan_out[k] shows the bit that went in n - CHAIN_LENGTH[k] edges
  // before, inverted where the chain has an odd number of inversions. One edge earlier it
  // still shows the chain's start state, which is unknown in a four-state simulation.
  int errors [CHAINS];
  int compared [CHAINS];

  task automatic compare(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  offset = edges - CHAIN_LENGTH[chain];
      logic expected;
      if (offset == -1 && !$isunknown(scan_out[chain])) begin
        errors[chain]++;
        $display("ERROR chain %0d: scan_out is known after %0d edges, one before the chain length", chain, edges);
      end
      if (offset >= 0 && offset < PATTERN_BITS) begin
        expected = pattern[chain][offset] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 4)
            $display("ERROR chain %0d: bit %0d out as %b after %0d edges, expected %b", chain, offset, scan_out[chain], edges, expected);
        end
      end
    end
  endtask

  initial begin
    automatic int failed = 0;
    #1;
    for (int edges = 0; edges < SHIFT_CYCLES; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edges];
      #(SCAN_PERIOD / 2.0) ck_scan = 1'b1;
      #(SCAN_PERIOD / 2.0) ck_scan = 1'b0;
      compare(edges + 1);
    end

    $display("chain  flops  output    bits  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || compared[chain] != PATTERN_BITS)
        failed++;
      $display("%5d %6d  %8s %5d %7d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true",
               compared[chain], errors[chain]);
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
