# RX ELASTIC BUFFERS
# rx_lclk0 and rx_lclk1 follow the far end and have no phase relation to
# core_clk or to each other. Every path between them ends in a sync_cell or in
# the read word register, and each is bounded to one core_clk period from
# launch to capture with the clock trees left out. Hold is not checked across
# these clocks, since the edges drift through every phase.
foreach lane {0 1} {
    set buffer u_rx${lane}_elastic_buffer

    # Gray write pointer and the write side flush flags into core_clk
    set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_lclk$lane] -to [get_pins "$buffer.pointer_sync*.u_write_pointer_sync.stage1*/D $buffer.u_write_flush_sync.stage1*/D $buffer.u_write_ack_sync.stage1*/D"]
    # Hold of the same synchronizer inputs
    set_false_path -hold -from [get_clocks rx_lclk$lane] -to [get_pins "$buffer.pointer_sync*.u_write_pointer_sync.stage1*/D $buffer.u_write_flush_sync.stage1*/D $buffer.u_write_ack_sync.stage1*/D"]

    # FIFO words into read_word. An entry is read only after the write
    # pointer that covers it has passed the two-flop synchronizer, so the
    # word has been stable for at least two core_clk cycles.
    set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_lclk$lane] -to [get_pins $buffer.read_word*/D]
    # Hold of the FIFO words
    set_false_path -hold -from [get_clocks rx_lclk$lane] -to [get_pins $buffer.read_word*/D]

    # Gray read pointer and the flush request into rx_lclkN
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins "$buffer.pointer_sync*.u_read_pointer_sync.stage1*/D $buffer.u_request_sync.stage1*/D"]
    # Hold of the same synchronizer inputs
    set_false_path -hold -from [get_clocks core_clk] -to [get_pins "$buffer.pointer_sync*.u_read_pointer_sync.stage1*/D $buffer.u_request_sync.stage1*/D"]

    # Lane reset pin into core_clk. rxN_rst_n is also sampled on core_clk as
    # a flush request, because the PHY may hold it with rx_lclkN stopped.
    set_max_delay 800 -ignore_clock_latency -from [get_ports rx${lane}_rst_n] -to [get_pins $buffer.u_lane_reset_sync.stage1*/D]
    # Hold of the lane reset pin into its synchronizer
    set_false_path -hold -from [get_ports rx${lane}_rst_n] -to [get_pins $buffer.u_lane_reset_sync.stage1*/D]
}

# PHY STATUS AND SIDEBAND
# The status inputs and sb_rx go straight into the sync_cell first stages in
# link_trainer, and the enables and sb_tx leave from registers. All of them
# are asynchronous to core_clk and bounded to 800 ps.
set_max_delay 800 -ignore_clock_latency -from [get_ports {phy_pll_locked phy_rx_detect* sb_rx}] -to [get_pins "u_link_trainer.u_pll_locked_sync.stage1*/D u_link_trainer.u_rx_detect0_sync.stage1*/D u_link_trainer.u_rx_detect1_sync.stage1*/D u_link_trainer.u_sb_rx_sync.stage1*/D"]
# Hold of the status and sideband inputs
set_false_path -hold -from [get_ports {phy_pll_locked phy_rx_detect* sb_rx}]
# PHY enables and sideband output
set_max_delay 800 -ignore_clock_latency -to [get_ports {phy_tx_enable* phy_rx_enable* sb_tx}]
# Hold of the PHY enables and sideband output
set_false_path -hold -to [get_ports {phy_tx_enable* phy_rx_enable* sb_tx}]
