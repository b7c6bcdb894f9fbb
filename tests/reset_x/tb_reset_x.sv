// Checks that no control output of the gate-level netlist is unknown after reset.
`timescale 1ns/1ps

module tb_reset_x;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 24;         // reset synchronizers and output registers
  localparam int LINK_CYCLES = 64;           // from phy_tx_enable to the first ordered set at the pins
  localparam int RUN_CYCLES = 1200;

  // CLOCKS
  // The lane clocks run at their own phases, as they would from the PHY.
  logic core_clk = 1'b0;
  logic rx_lclk0 = 1'b0;
  logic rx_lclk1 = 1'b0;
  always #0.4 core_clk = ~core_clk;
  initial begin
    #0.27;
    forever #0.8 rx_lclk0 = ~rx_lclk0;
  end
  initial begin
    #0.61;
    forever #0.8 rx_lclk1 = ~rx_lclk1;
  end

  // DESIGN
  logic core_rst_n = 1'b0;
  logic rx0_rst_n = 1'b0;
  logic rx1_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic phy_pll_locked = 1'b0;
  logic [1:0] phy_rx_detect = 2'b00;

  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [3:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [15:0] tx0_data;
  wire [15:0] tx1_data;
  wire tx_lclk0;
  wire tx_lclk1;
  wire [1:0] phy_tx_enable;
  wire [1:0] phy_rx_enable;
  wire sb_tx;

  buteo_tgx dut (
    .core_clk       (core_clk),
    .rx_lclk0       (rx_lclk0),
    .rx_lclk1       (rx_lclk1),
    .core_rst_n     (core_rst_n),
    .rx0_rst_n      (rx0_rst_n),
    .rx1_rst_n      (rx1_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'h0),
    .scan_out       (),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (4'hF),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .rx0_data       (16'h0),
    .rx1_data       (16'h0),
    .tx0_data       (tx0_data),
    .tx1_data       (tx1_data),
    .tx_lclk0       (tx_lclk0),
    .tx_lclk1       (tx_lclk1),
    .phy_pll_locked (phy_pll_locked),
    .phy_rx_detect  (phy_rx_detect),
    .phy_tx_enable  (phy_tx_enable),
    .phy_rx_enable  (phy_rx_enable),
    .sb_rx          (1'b1),
    .sb_tx          (sb_tx)
  );

  // OUTPUTS UNDER CHECK
  localparam int OUTPUTS = 11;
  localparam string NAMES [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                                        "phy_tx_enable", "phy_rx_enable", "sb_tx", "tx_lclk0", "tx_lclk1",
                                        "tx0_data", "tx1_data"};
  localparam int FIRST_DATA = 9;

  function automatic logic unknown(int index);
    case (index)
      0: return $isunknown(s_axis_tready);
      1: return $isunknown(m_axis_tvalid);
      2: return $isunknown(m_axis_tlast);
      3: return $isunknown(m_axis_tkeep);
      4: return $isunknown(phy_tx_enable);
      5: return $isunknown(phy_rx_enable);
      6: return $isunknown(sb_tx);
      7: return $isunknown(tx_lclk0);
      8: return $isunknown(tx_lclk1);
      9: return $isunknown(tx0_data);
      default: return $isunknown(tx1_data);
    endcase
  endfunction

  // SAMPLING
  // Four samples a core_clk cycle, so that both phases of the forwarded
  // clocks and both DDR halves of the lane data are seen.
  realtime first_unknown [OUTPUTS];
  int samples [OUTPUTS];
  int lane_changes = 0;
  logic [31:0] last_lane_data;
  logic checking = 1'b0;
  logic link_sending = 1'b0;
  realtime link_enabled_at = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1;
      samples[index] = 0;
    end
  end

  always #0.2 begin
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (index >= FIRST_DATA && !link_sending)
          continue;
        samples[index]++;
        if (unknown(index) && first_unknown[index] < 0)
          first_unknown[index] = $realtime;
      end
      if (link_sending && {tx1_data, tx0_data} !== last_lane_data)
        lane_changes++;
      last_lane_data = {tx1_data, tx0_data};
    end
  end

  // HOST COMMAND
  task automatic send(input logic [31:0] data, input logic last);
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    do
      @(posedge core_clk);
    while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  // SEQUENCE
  int failed;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge rx_lclk0);
    rx0_rst_n = 1'b1;
    @(negedge rx_lclk1);
    rx1_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;

    // WRITE_REGISTER CONTROL with link_enable, and a PHY that is ready
    send({8'h05, 8'h01, 16'h0000}, 1'b0);
    send(32'h0000_0020, 1'b1);
    phy_pll_locked = 1'b1;
    phy_rx_detect = 2'b11;

    fork
      begin
        wait (phy_tx_enable === 2'b11);
        link_enabled_at = $realtime;
        repeat (LINK_CYCLES) @(posedge core_clk);
        link_sending = 1'b1;
      end
      repeat (RUN_CYCLES) @(posedge core_clk);
    join_any
    wait (link_sending || $realtime > RUN_CYCLES * 0.8);
    repeat (RUN_CYCLES) @(posedge core_clk);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("FAIL  %s never sampled, phy_tx_enable %b", NAMES[index], phy_tx_enable);
        failed++;
      end else if (first_unknown[index] >= 0) begin
        $display("FAIL  %s unknown at %0.1f ns", NAMES[index], first_unknown[index]);
        failed++;
      end else if (index >= FIRST_DATA && lane_changes == 0) begin
        $display("FAIL  %s never changed, the link sent nothing", NAMES[index]);
        failed++;
      end else begin
        $display("PASS  %s known in %0d samples", NAMES[index], samples[index]);
      end
    end
    if (failed != 0)
      $error("reset check: %0d of %0d outputs unknown after reset", failed, OUTPUTS);
    else
      $display("reset check: no output unknown after reset, link enabled at %0.1f ns, lane data changed %0d times",
               link_enabled_at, lane_changes);
    $finish;
  end

endmodule
