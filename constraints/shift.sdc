source [file join [file dirname [info script]] clocks_shift.sdc]

# SHIFT MODE
# test_mode passes core_clk through both bypass muxes and the reset pins
# around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the reset pins high while it shifts. test_mode passes them
# around their synchronizers, so any edge would reach the registers at once.
set_case_analysis 1 [get_ports {core_rst_n rx0_rst_n rx1_rst_n}]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports_shift.sdc]
source [file join [file dirname [info script]] crossings.sdc]
