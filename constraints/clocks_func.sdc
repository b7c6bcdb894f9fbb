# CORE CLOCK
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TX LANE CLOCKS
# Created on the outputs of the bypass muxes, not on the divider flops, which
# the tree builder cannot start from. Each mux output carries exactly one
# clock in each mode, because two generated clocks on one pin stop the tree
# builder (CTS-0114). tx_lclk_q takes the falling core_clk edges, so its edges
# sit 400 ps after those of tx_lclk.
create_generated_clock -name tx_lclk -source [get_ports core_clk] -edges {1 3 5} [get_pins u_tx_clock_gen.u_lclk_mux.u_mux/Y]
# Falling-edge copy of the divider behind the second bypass mux.
create_generated_clock -name tx_lclk_q -source [get_ports core_clk] -edges {2 4 6} [get_pins u_tx_clock_gen.u_lclk_q_mux.u_mux/Y]

# FORWARDED CLOCKS
# tx_lclk_q leaves through u_clock_out of each lane, a cell like those of the
# data bits, so the output delays of the data count from these pins.
create_generated_clock -name tx_lclk0 -source [get_pins u_tx_clock_gen.u_lclk_q_mux.u_mux/Y] -master_clock tx_lclk_q -divide_by 1 [get_ports tx_lclk0]
create_generated_clock -name tx_lclk1 -source [get_pins u_tx_clock_gen.u_lclk_q_mux.u_mux/Y] -master_clock tx_lclk_q -divide_by 1 [get_ports tx_lclk1]

# RX LANE CLOCKS
create_clock -name rx_lclk0 -period 1600 [get_ports rx_lclk0]
create_clock -name rx_lclk1 -period 1600 [get_ports rx_lclk1]

# LANE CLOCK UNCERTAINTY
set_clock_uncertainty -setup 48 [get_clocks {tx_lclk tx_lclk_q tx_lclk0 tx_lclk1 rx_lclk0 rx_lclk1}]
set_clock_uncertainty -hold 8 [get_clocks {tx_lclk tx_lclk_q tx_lclk0 tx_lclk1 rx_lclk0 rx_lclk1}]
