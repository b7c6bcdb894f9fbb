// Shifts known patterns through every scan chain of the gate-level netlist.
`timescale 1ns/1ps

module tb_scan_shift;

  `include "chains.svh"

  localparam int PATTERN_BITS = 48;
  localparam int CHAIN_OFFSET = 2;          // cycles between the patterns of neighbouring chains

  // CLOCKS
  // Rising edges at 5 ns into each 10 ns cycle, falling edges at its end
  logic shift_clock = 1'b0;
  always #5 shift_clock = ~shift_clock;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  buteo_tgx dut (
    .core_clk       (shift_clock),
    .rx_lclk0       (shift_clock),
    .rx_lclk1       (shift_clock),
    .core_rst_n     (1'b1),
    .rx0_rst_n      (1'b1),
    .rx1_rst_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (32'h0),
    .s_axis_tkeep   (4'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .rx0_data       (16'h0),
    .rx1_data       (16'h0),
    .tx0_data       (),
    .tx1_data       (),
    .tx_lclk0       (),
    .tx_lclk1       (),
    .phy_pll_locked (1'b0),
    .phy_rx_detect  (2'b00),
    .phy_tx_enable  (),
    .phy_rx_enable  (),
    .sb_rx          (1'b1),
    .sb_tx          ()
  );

  // PATTERN
  // A lone one, a lone zero, then alternating bits. Each chain starts its
  // pattern a little later than the one before, so that two chains of equal
  // length swapped at their outputs can't pass.
  function automatic logic pattern_bit(int index);
    if (index < 0 || index >= PATTERN_BITS)
      return 1'b0;
    if (index < 16)
      return index == 7;
    if (index < 32)
      return index != 23;
    return index[0];
  endfunction

  function automatic logic sent_bit(int chain, int cycle);
    return pattern_bit(cycle - CHAIN_OFFSET * chain);
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes 1 ns after a falling edge and scan_out is sampled 1 ns
  // before the next rising edge. A bit sent in cycle k must be seen in cycle
  // k + length, inverted when the length is odd, since every scan flop has
  // only a QN output.
  int errors [CHAINS];
  int first_error [CHAINS];
  logic first_seen [CHAINS];
  int longest;
  int cycles;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end
    cycles = longest + PATTERN_BITS + CHAIN_OFFSET * CHAINS + 1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent_bit(chain, cycle);
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int sent;
        logic expected;
        length = CHAIN_LENGTH[chain];
        sent = cycle - length;
        if (length == 0 || sent < 0 || sent >= PATTERN_BITS + CHAIN_OFFSET * CHAINS)
          continue;
        expected = sent_bit(chain, sent) ^ length[0];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            first_error[chain] = sent;
            first_seen[chain] = scan_out[chain];
          end
          errors[chain]++;
        end
      end
      #6;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("chain %2d  length     0  FAIL  not traced to its scan_out", chain);
        failed++;
      end else if (errors[chain] != 0) begin
        $display("chain %2d  length %5d  FAIL  %0d bits wrong, first sent in cycle %0d, seen %b", chain,
                 CHAIN_LENGTH[chain], errors[chain], first_error[chain], first_seen[chain]);
        failed++;
      end else begin
        $display("chain %2d  length %5d  PASS  %s", chain, CHAIN_LENGTH[chain],
                 CHAIN_LENGTH[chain] % 2 ? "inverted" : "true");
      end
    end
    if (failed != 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
