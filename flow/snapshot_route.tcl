source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
read_db $flow_dir/7_eco_place.odb
source flow/platform.tcl
define_flow_corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_sram_hold_uncertainty
set_shift_input_hold
source tools/model_writer.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_layer_adjustment
set placed_names [dict create]
foreach inst [$block getInsts] {
  dict set placed_names [$inst getName] 1
}

# INCREMENTAL ROUTE
# Only the nets whose pins the ECO changed lose their wires.
set added [dict create]
set rerouted 0
global_route -start_incremental
set channel [open $flow_dir/reports/eco_cells.txt]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "added"} {
    dict set added [lindex $line 1] 1
  }
  if {[lindex $line 0] ne "rerouted"} {
    continue
  }
  set net [$block findNet [lindex $line 1]]
  if {$net == "NULL"} {
    utl::error FLW 220 "net [lindex $line 1] of the ECO is not in the database"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  } else {
    # A net made in the first part has no wire yet, and the router takes
    # up only nets that change within its session, so one pin of a cell
    # that may change is joined again.
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  incr rerouted
}
close $channel
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_congestion.rpt
utl::info FLW 221 "$rerouted nets routed again"

detailed_route -output_drc $flow_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1

# REPAIR ON THE ROUTED ECO
set eco_hold_margin 25          ;# ps, as in the first part
# Only the cells that the ECO added, and the nets that they drive or load,
# may change, as in the first part of the stage. Timing is on extracted
# parasitics, with each gate input on its own.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
  }
}
set open_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  } else {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1 > $flow_dir/reports/eco_routed.rpt
report_worst_slack -min -digits 1 >> $flow_dir/reports/eco_routed.rpt
source tools/eco_repair.tcl
eco_repair_routed $eco_setup_margin $eco_hold_margin [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}

# Cells that the repair added, under the ECO's prefix
set channel [open $flow_dir/reports/eco_route_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $placed_names [$inst getName]]} {
    $inst rename "eco_[$inst getName]"
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing and
# no diodes are inserted.
check_antennas -report_file $flow_dir/reports/eco_antenna.rpt

# FILLER CELLS
filler_placement $filler_cells
global_connect
check_placement -verbose

# FINAL DATABASE
# Written ahead of extract_parasitics, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# PARASITICS AND TIMING
# The ECO stops on any path that fails.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
report_worst_slack -max -digits 1 > $flow_dir/reports/final_summary.rpt
report_worst_slack -min -digits 1 >> $flow_dir/reports/final_summary.rpt
report_tns -digits 1 >> $flow_dir/reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/final_summary.rpt
file delete $flow_dir/reports/final_timing.rpt
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 1 -digits 1 >> $flow_dir/reports/final_timing.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 1 -digits 1 >> $flow_dir/reports/final_timing.rpt
}
# In seconds, as the timer keeps them
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
utl::info FLW 222 [format "ECO layout: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 223 "the ECO layout fails timing"
}
