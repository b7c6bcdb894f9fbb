source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
read_db $flow_dir/5_route.odb
source flow/platform.tcl
define_flow_corners
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_sram_hold_uncertainty
set block [ord::get_db_block]

# PARASITICS
# Each corner takes the sign-off extraction when ECO_SPEF_DIR names its
# folder (CORNER.spef), and the router's own extraction otherwise.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(ECO_SPEF_DIR)/$scene.spef
  }
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/eco_before.spef
  read_spef $flow_dir/eco_before.spef
}
set_shift_input_hold
report_worst_slack -max -digits 1 > $flow_dir/reports/eco_summary.rpt
report_worst_slack -min -digits 1 >> $flow_dir/reports/eco_summary.rpt
report_tns -digits 1 >> $flow_dir/reports/eco_summary.rpt

# REPAIR
# Unchanged cells are locked, so that only new and resized cells move in
# legalization.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 85 "[llength $changed] cells new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed are routed anew.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $flow_dir/6_eco.odb
write_def $flow_dir/6_eco.def
