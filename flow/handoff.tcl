source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
file mkdir $handoff_dir
read_db $flow_dir/6_final.odb
source flow/platform.tcl

# ABSTRACT AND NETLISTS
# They are the same at every corner, so only the slow session writes them.
# This comes ahead of extract_parasitics, which drops the router's patches.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff_dir/$design_top.v
  write_verilog -include_pwr_gnd $handoff_dir/${design_top}_lvs.v
}

# TIMING CORNER
# One corner a session. With both loaded, the fast model takes some of its
# figures from the slow corner, such as the minimum period of each clock.
if {$corner ne "slow"} {
  foreach file [corner_libraries $corner] {
    if {![string match *fakeram* $file]} {
      read_liberty $file
    }
  }
}
define_scene $corner -liberty [corner_libraries $corner]
set_flow_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${design_top}_$corner.spef
read_spef $handoff_dir/${design_top}_$corner.spef

# TIMING MODEL
# Delay calculation as the sign-off timing tool does it. The layout tool's own
# settings for that stand in tools/.
source tools/model_writer.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set model_file $handoff_dir/${design_top}_$corner.lib
write_timing_model -scene $corner -library_name ${design_top}_$corner $model_file

# The model is written with 0.70 V and 25 C at every corner. The corner's own
# conditions are put in its header, so that the top pairs it with the right
# cell libraries.
lassign [dict get {slow {0.63 100} fast {0.77 0}} $corner] voltage temperature
set channel [open $model_file]
set model [read $channel]
close $channel
regsub {nom_temperature : [-0-9.]+;} $model "nom_temperature : $temperature;" model
regsub {nom_voltage : [0-9.]+;} $model "nom_voltage : $voltage;" model
regsub {voltage_map\("VDD", [0-9.]+\);} $model "voltage_map(\"VDD\", $voltage);" model
set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
