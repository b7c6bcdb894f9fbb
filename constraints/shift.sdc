source [file join [file dirname [info script]] clocks_shift.sdc]

# SHIFT MODE
# test_mode passes core_clk through both bypass muxes and the reset pins
# around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports_shift.sdc]
source [file join [file dirname [info script]] crossings.sdc]
