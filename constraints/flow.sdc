# The layout flow reads the functional constraints with test_mode and scan_en
# left free, so that clock gates pass the clock and shift paths get hold
# repair too. After the clock tree is built the flow sets ::clock_tree_built
# to 1 and sources this file again, so that the host port delays move to the
# mean clock arrival at the registers.
source [file join [file dirname [info script]] clocks_func.sdc]
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports_func.sdc]
source [file join [file dirname [info script]] crossings.sdc]
