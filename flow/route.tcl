source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
set detail_only [expr {[info exists ::env(ROUTE_STEP)] && $::env(ROUTE_STEP) eq "detail"}]
read_db $flow_dir/[expr {$detail_only ? "4_grt" : "3_cts"}].odb
source flow/platform.tcl
source tools/stage_timing.tcl
define_flow_corners
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_layer_adjustment
set guide_file $flow_dir/route.guide

if {!$detail_only} {
  # GLOBAL ROUTE
  # Without -allow_congestion the stage stops on any overflow left.
  global_route -guide_file $guide_file -congestion_report_file $flow_dir/reports/congestion.rpt

  # REPAIR ON GLOBAL ROUTES
  estimate_parasitics -global_routing
  set_shift_input_hold
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental -guide_file $guide_file

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 > $flow_dir/reports/grt_summary.rpt
  report_worst_slack -min -digits 1 >> $flow_dir/reports/grt_summary.rpt
  report_tns -digits 1 >> $flow_dir/reports/grt_summary.rpt
  file delete $flow_dir/reports/grt_timing.rpt
  foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -digits 1 >> $flow_dir/reports/grt_timing.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 1 -digits 1 >> $flow_dir/reports/grt_timing.rpt
  }
  check_placement -verbose
  write_db $flow_dir/4_grt.odb
  write_def $flow_dir/4_grt.def
} else {
  read_guides $guide_file
}

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/route_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so check_antennas finds
# nothing and no diodes are inserted.
check_antennas -report_file $flow_dir/reports/antenna.rpt

# FILLER CELLS
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
