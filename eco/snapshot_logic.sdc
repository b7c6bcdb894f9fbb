# CLOCK
# Virtual, for the budget of the ECO logic between the released registers
create_clock -name core_clk -period 800

# INPUTS
# Register outputs come straight from clock-to-output. The released D logic
# of the changed registers ends late, some of it close to setup, so those
# inputs get the least time and take the fastest pins of the muxes.
set_input_delay -clock core_clk 100 [all_inputs]
set_input_delay -clock core_clk 660 [get_ports {response_word_released* status_released* response_total_released*}]

# OUTPUTS
# Register D pins, and the clock gate enable, whose clock comes ahead of the
# registers' clock
set_output_delay -clock core_clk 60 [all_outputs]
set_output_delay -clock core_clk 250 [get_ports snapshot_enable]
