# One path of a sign-off run, from the database, the extracted parasitics
# and the functional constraints that it used
source flow/settings.tcl

set run_dir $::env(SIGNOFF_OUT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_code [dict get {slow SS fast FF} $corner]
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$corner_code.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] \
  -from [get_pins $::env(FROM)] -to [get_pins $::env(TO)] \
  -fields {fanout cap slew} -digits 4
