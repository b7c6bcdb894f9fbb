source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
read_db $flow_dir/5_route.odb
source flow/platform.tcl
source tools/stage_timing.tcl
define_flow_corners
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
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

# SURPLUS HOLD BUFFERS
# Hold was padded on placement and global-route estimates, and a buffer at a
# shared input pads every path behind it for the shortest one. On the routed
# wires, a hold buffer on a path that misses setup comes out where every path
# through it keeps the hold margin without it.
set surplus_nets {}
set surplus 0
for {set round 0} {$round < 4} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
        dict set candidates [get_full_name $cell] 1
      }
    }
  }
  set removed_this_round 0
  foreach name [dict keys $candidates] {
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set slack [get_property $output slack_min]
    if {$slack eq "INF" || $slack - $delay < $hold_margin + 2} {
      continue
    }
    set inst [$block findInst $name]
    lappend surplus_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    remove_buffers $name
    incr surplus
    incr removed_this_round
  }
  if {$removed_this_round == 0} {
    break
  }
}
utl::info FLW 86 "$surplus surplus hold buffers removed from paths that miss setup"

# BUFFERS ON TX OUTPUT REGISTERS
# Placement repair runs before the lane clocks have their lag, when the TX
# outputs miss by about 145 ps, and it may put a buffer between a TX output
# register and its fixed output logic. On the routed layout such a buffer
# only delays one bit of the TX window, so the register drives the fixed
# cells again and the buffer keeps the rest of the net. Repair refuses to
# remove it because the cells on both sides are dont_touch.
# The released east layout keeps its database, so only the north variant
# takes this step.
set unbuffered 0
foreach inst [expr {$unbuffer_tx_outputs ? [$block getInsts] : {}}] {
  if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set register {}
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match {u_tx*_lane.out_*} [[$iterm getInst] getName]]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq {}} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    set load_inst [$load getInst]
    if {![$load isInputSignal] || ![$load_inst isDoNotTouch] || ![$load_inst isFixed]} {
      continue
    }
    $load_inst setDoNotTouch 0
    $load disconnect
    $load connect $input_net
    $load_inst setDoNotTouch 1
    lappend surplus_nets [$input_net getName] [$output_net getName]
    incr unbuffered
  }
}
utl::info FLW 87 "$unbuffered fixed TX output cells moved from a buffer back to their register"

# FORWARDED CLOCK LAG
# The lag buffers ahead of each lane's clock mux were chosen on placement
# estimates, and the routed lag has come out 10 to 20 ps above them. Where
# a lane is over the routed aim, its delay buffers are taken one at a time
# to the faster SLVT cell of the same size, about 3 ps each.
proc lane_lag {lane} {
  set sum 0.0
  set pins [get_pins "u_tx${lane}_lane.out_high*/CLK u_tx${lane}_lane.out_low*/CLK"]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set forwarded [expr {[get_property [get_pins u_tx${lane}_lane.u_clock_out.u_mux/B2] arrival_max_rise] - 400}]
  return [expr {$forwarded - $sum / [llength $pins]}]
}

set trimmed 0
foreach lane [expr {$trim_tx_lag ? {0 1} : {}}] {
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match lane${lane}_clock_delay* [$inst getName]] && [[$inst getMaster] getName] eq $tx_lag_buffer} {
      lappend delays $inst
    }
  }
  set fast_master [[ord::get_db] findMaster $tx_lag_trim_buffer]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delays] {
    set lag [lane_lag $lane]
    if {$lag <= $tx_routed_lag} {
      break
    }
    $inst setDoNotTouch 0
    $inst swapMaster $fast_master
    $inst setDoNotTouch 1
    incr trimmed
  }
  utl::info FLW 88 [format "tx lane %d: forwarded clock lag %.1f ps routed" $lane [lane_lag $lane]]
}
utl::info FLW 89 "$trimmed lag buffers taken to SLVT"

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $hold_margin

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
foreach name $surplus_nets {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    dict set touched $name $net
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
