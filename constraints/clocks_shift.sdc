# SCAN CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_lclk0 -period 10000 [get_ports rx_lclk0]
create_clock -name rx_lclk1 -period 10000 [get_ports rx_lclk1]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TX LANE CLOCKS
# With test_mode high both bypass muxes pass core_clk itself. The clocks keep
# their functional names so that reports and chain 9 read alike in both modes.
create_generated_clock -name tx_lclk -source [get_ports core_clk] -combinational -divide_by 1 [get_pins u_tx_clock_gen.u_lclk_mux.u_mux/Y]
# Second bypass mux, also core_clk in this mode.
create_generated_clock -name tx_lclk_q -source [get_ports core_clk] -combinational -divide_by 1 [get_pins u_tx_clock_gen.u_lclk_q_mux.u_mux/Y]

# FORWARDED CLOCKS
create_generated_clock -name tx_lclk0 -source [get_pins u_tx_clock_gen.u_lclk_q_mux.u_mux/Y] -master_clock tx_lclk_q -divide_by 1 [get_ports tx_lclk0]
create_generated_clock -name tx_lclk1 -source [get_pins u_tx_clock_gen.u_lclk_q_mux.u_mux/Y] -master_clock tx_lclk_q -divide_by 1 [get_ports tx_lclk1]

# LANE CLOCK UNCERTAINTY
set_clock_uncertainty -setup 48 [get_clocks {tx_lclk tx_lclk_q tx_lclk0 tx_lclk1 rx_lclk0 rx_lclk1}]
set_clock_uncertainty -hold 8 [get_clocks {tx_lclk tx_lclk_q tx_lclk0 tx_lclk1 rx_lclk0 rx_lclk1}]
