source /opt/signoff/sdc.tcl

# HOST STREAMS
# 520 ps of each 800 ps cycle are spent outside the block. The delays count
# from the mean clock arrival at the registers once the tree is built.
set host_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast m_axis_tready}]
set host_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set host_clock [at_mean_arrival core_clk]
set_input_delay {*}$host_clock -max 520 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 520 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# RX LANES
# Centre-aligned DDR data, valid 260 ps either side of every rx_lclkN edge at
# the pins. Each word is launched by the far end on the opposite edge.
foreach lane {0 1} {
    set rx_data [get_ports rx${lane}_data*]
    set_input_delay -clock rx_lclk$lane -max 540 $rx_data
    set_input_delay -clock rx_lclk$lane -min 260 $rx_data
    set_input_delay -clock rx_lclk$lane -clock_fall -max 540 -add_delay $rx_data
    set_input_delay -clock rx_lclk$lane -clock_fall -min 260 -add_delay $rx_data
}

# TX LANES
# Data must be valid 250 ps either side of each forwarded clock edge. The
# data leave on tx_lclk edges and the forwarded clock edges come from
# tx_lclk_q 400 ps later, so the default edge pairs are already the right
# ones: setup against the next edge of the same sense (400 ps after the
# launch) and hold against the previous edge of the other sense. No
# multicycle path is needed.
foreach lane {0 1} {
    set tx_data [get_ports tx${lane}_data*]
    set_output_delay -clock tx_lclk$lane -max 250 $tx_data
    set_output_delay -clock tx_lclk$lane -min -250 $tx_data
    set_output_delay -clock tx_lclk$lane -clock_fall -max 250 -add_delay $tx_data
    set_output_delay -clock tx_lclk$lane -clock_fall -min -250 -add_delay $tx_data
}

# SCAN PORTS
# Each chain is timed on its own clock: chains 0 to 8 on core_clk, 9 on
# tx_lclk, 10 and 11 on the RX lane clocks. Chains 9, 10 and 11 begin with
# falling-edge flops (the TX falling-edge output registers and the RX
# falling-edge capture registers), so their scan input counts from the
# falling edge that captures it, at the same share of the period as every
# other input.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} clock {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk tx_lclk rx_lclk0 rx_lclk1} period {800 800 800 800 800 800 800 800 800 1600 1600 1600} edge {rise rise rise rise rise rise rise rise rise fall fall fall} {
    set chain_clock [at_mean_arrival $clock]
    set edge_option [expr {$edge eq "fall" ? "-clock_fall" : ""}]
    set_input_delay {*}$chain_clock {*}$edge_option -max [expr {0.65 * $period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock {*}$edge_option -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max [expr {0.65 * $period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESET PINS
# core_rst_n, rx0_rst_n and rx1_rst_n are asynchronous. They clear the four
# reset_sync flop pairs at once, which release them two edges later in their
# own domains. Every path from them is bounded to 800 ps from the pin. Shift
# mode, where test_mode passes them around the synchronizers, times them as
# tester inputs instead.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n rx0_rst_n rx1_rst_n}]
# Removal and hold from the reset pins
set_false_path -hold -from [get_ports {core_rst_n rx0_rst_n rx1_rst_n}]
