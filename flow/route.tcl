source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
set detail_only [expr {[info exists ::env(ROUTE_STEP)] && $::env(ROUTE_STEP) eq "detail"}]
read_db $flow_dir/[expr {$detail_only ? "4_grt" : "3_cts"}].odb
source flow/platform.tcl
define_flow_corners
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_sram_hold_uncertainty

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_layer_adjustment
set guide_file $flow_dir/route.guide

if {!$detail_only} {
  # SRAM PINS ON THE M4 TRACKS
  # The floorplan leaves some SRAMs 12 nm off the M4 track grid, where the
  # router finds no access to their pins (DRT-0073). Each is moved down onto
  # the grid. Their M4 supply bars are 96 nm tall, so the grid's vias stay
  # inside them.
  set block [ord::get_db_block]
  set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [[$inst findITerm clk] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {($pin_y - $track_origin) % $track_pitch}]
    if {$offset != 0} {
      lassign [$inst getLocation] inst_x inst_y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation $inst_x [expr {$inst_y - $offset}]
      $inst setPlacementStatus $status
      utl::warn FLW 80 "[$inst getName] moved down by $offset database units onto the M4 tracks"
    }
  }

  # GLOBAL ROUTE
  # Without -allow_congestion the stage stops on any overflow left.
  global_route -guide_file $guide_file -congestion_report_file $flow_dir/reports/congestion.rpt

  # REPAIR ON GLOBAL ROUTES
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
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
