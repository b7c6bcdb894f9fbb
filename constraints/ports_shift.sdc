source /opt/signoff/sdc.tcl

# HOST STREAMS
# The tester drives and samples every data pin within 40% of the 10 ns scan
# clock period.
set host_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast m_axis_tready}]
set host_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set host_clock [at_mean_arrival core_clk]
set_input_delay {*}$host_clock -max 4000 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 4000 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# RX LANES
foreach lane {0 1} {
    set lane_clock [at_mean_arrival rx_lclk$lane]
    set_input_delay {*}$lane_clock -max 4000 [get_ports rx${lane}_data*]
    set_input_delay {*}$lane_clock -min 0 [get_ports rx${lane}_data*]
}

# TX LANES
# The output registers and the output mux select run on tx_lclk, which is
# core_clk in this mode.
set lane_clock [at_mean_arrival tx_lclk]
set_output_delay {*}$lane_clock -max 4000 [get_ports {tx0_data* tx1_data*}]
set_output_delay {*}$lane_clock -min 0 [get_ports {tx0_data* tx1_data*}]

# SCAN PORTS
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} clock {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk tx_lclk rx_lclk0 rx_lclk1} {
    set chain_clock [at_mean_arrival $clock]
    set_input_delay {*}$chain_clock -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}
