# The layout flow reads the functional constraints with scan_en left free,
# so that shift paths get hold repair too. After the clock tree is built the
# flow sets ::clock_tree_built to 1 and sources this file again, so that the
# host port delays move to the mean clock arrival at the registers.
source [file join [file dirname [info script]] clocks_func.sdc]

# test_mode is held low here as in the functional mode. Left free, the
# bypass arc of u_lclk_q_mux gave tx_lclk_q an early latency about 200 ps
# short, and repair chased TX output misses that do not exist. The clock
# gates take their test enable from scan_en, which stays free, and each scan
# chain stays in one clock domain, so no shift path needs the bypass to be
# timed.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports_func.sdc]
source [file join [file dirname [info script]] crossings.sdc]
