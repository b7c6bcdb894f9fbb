source [file join [file dirname [info script]] clocks_func.sdc]

# FUNCTIONAL MODE
# The bypass muxes pass the dividers and the scan flops take their data
# inputs. Both pins are tied by the tester outside scan.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports_func.sdc]
source [file join [file dirname [info script]] crossings.sdc]
