source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
read_db $flow_dir/2_place.odb
source flow/platform.tcl
source tools/stage_timing.tcl
define_flow_corners
set_dont_use $dont_use_cells
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm core_clk] getNet]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They are taken off and hung on the register
# tree's leaves once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# TX DIVIDERS AT THE ROOT
# tx_clock_gen stands beside the core_clk pin. Its divider flops and the
# bypass inputs of its muxes are kept out of the core tree and joined to its
# root afterwards, so that tx_lclk does not carry the core insertion.
set root_pins {}
foreach inst [$block getInsts] {
  if {![string match {u_tx_clock_gen[./]*} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root_net} {
      lappend root_pins $iterm
      $iterm disconnect
    }
  }
  $inst setDoNotTouch 1
}
utl::info FLW 60 "[llength $root_pins] tx_clock_gen pins kept on the core_clk root net"

# GATED TREES
# The nets behind the clock gates get trees only if they are named. They are
# built first, so that the core tree below balances each gate by the latency
# behind it. Built in one call with core_clk, they came out unbalanced,
# 236 ps of skew at SS.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
utl::info FLW 67 "trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers \
  -max_skew $core_clock_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_span

# CORE TREE
clock_tree_synthesis -clk_nets core_clk -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $core_clock_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_span

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, fed from the net that drives
# the nearest leaf buffer's input, one level earlier than the registers. At
# the leaf level the SRAMs were the latest sinks and their inputs took hold
# buffers for it (specification, Hold plan). Hung on a leaf net directly,
# the clock pins and their wires pushed the leaf slew to 107 ps at the
# typical corner (run r08).
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf buffer that drives clock gates sits earlier in the tree by the
# latency behind the gates, so only leaves of registers are taken. With the
# gates' leaves allowed, an SRAM was clocked 28 ps ahead of every register.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_core_clk [$inst getName]]} {
    continue
  }
  set drives_gate 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      set drives_gate 1
    }
  }
  if {!$drives_gate} {
    lappend leaf_drivers $inst
  }
}
set sram_leaf_buffers {}
foreach iterm $sram_clock_pins {
  lassign [pin_center $iterm] pin_x pin_y
  set best_distance -1
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_driver $driver
    }
  }
  set feed_net [[$best_driver findITerm A] getNet]
  foreach feed_pin [$feed_net getITerms] {
    if {[$feed_pin isOutputSignal] && [string match clkbuf_* [[$feed_pin getInst] getName]]} {
      set feed_net [[[$feed_pin getInst] findITerm A] getNet]
    }
  }
  set sram_name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [$best_driver getMaster] "clkbuf_sram_[llength $sram_leaf_buffers]"]
  set clock_net [odb::dbNet_create $block "clknet_sram_[llength $sram_leaf_buffers]"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend sram_leaf_buffers $buffer
  utl::info FLW 61 [format "%s/clk on a buffer fed from %s, a level above the leaf buffer %.1f um away" \
    $sram_name [$feed_net getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# The dividers take the root buffer's output, ahead of the rest of the tree.
set root_buffer_net NULL
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
    set root_buffer_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_buffer_net == "NULL"} {
  utl::error FLW 63 "no root buffer found on core_clk"
}
foreach iterm $root_pins {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm connect $root_buffer_net
  $inst setDoNotTouch 1
}

source flow/scan_order.tcl

# SCAN PATHS FROM THE DIVIDERS
# A divider output is a clock net, which hold repair leaves alone. Its scan
# loads get a buffer of their own, so that the chain into the core tree,
# clocked about 200 ps later, can be padded.
set dividers {}
foreach inst [$block getInsts] {
  if {[string match {u_tx_clock_gen.div_rise$*} [$inst getName]] || [string match {u_tx_clock_gen.div_fall$*} [$inst getName]]} {
    lappend dividers $inst
  }
}
if {[llength $dividers] != 2} {
  utl::error FLW 69 "[llength $dividers] divider flops found in u_tx_clock_gen, not 2"
}
foreach divider $dividers {
  set output_net [[$divider findITerm QN] getNet]
  set scan_loads {}
  set kept {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_loads "[[$iterm getInst] getName]/SI"
      if {[[$iterm getInst] isDoNotTouch]} {
        lappend kept [$iterm getInst]
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
  if {$scan_loads ne {}} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $scan_loads -buffer_name divider_scan -net_name divider_scan
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

# TX LANE TREES
set lane_clock_net [[[$block findInst u_tx_clock_gen.u_lclk_mux.u_mux] findITerm Y] getNet]
set lane_clock_q_net [[[$block findInst u_tx_clock_gen.u_lclk_q_mux.u_mux] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [$lane_clock_net getName] \
  -buf_list $clock_buffers -max_skew $lane_clock_skew -max_slew $clock_max_slew
# tx_lclk_q crosses the die to four pins. With the default cells its trunk
# came out of BUFx4 and 80 ps slower than that of tx_lclk at the slow corner.
clock_tree_synthesis -clk_nets [$lane_clock_q_net getName] \
  -buf_list $trunk_buffers -max_skew $lane_clock_skew -max_slew $clock_max_slew

# TX SELECT DELAY
# The data mux selects and their inverters leave the lane leaf nets through
# a buffer chain of their own, one for each leaf net.
foreach lane {0 1} {
  set select_insts {}
  set select_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_tx${lane}_lane.data_out*.u_data_mux.u_mux" $name]} {
      set iterm [$inst findITerm B2]
    } elseif {[string match "u_tx${lane}_lane.data_out*.u_data_mux.u_select_inv" $name]} {
      set iterm [$inst findITerm A]
    } else {
      continue
    }
    $inst setDoNotTouch 0
    lappend select_insts $inst
    set net_name [[$iterm getNet] getName]
    if {$net_name ni $select_nets} {
      lappend select_nets $net_name
    }
  }
  set index 0
  foreach net_name $select_nets {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      set pin_name [get_full_name $pin]
      if {[string match "u_tx${lane}_lane.data_out*.u_data_mux.u_mux/B2" $pin_name]
          || [string match "u_tx${lane}_lane.data_out*.u_data_mux.u_select_inv/A" $pin_name]} {
        lappend loads $pin
      }
    }
    foreach cell $tx_select_delay_cells {
      set delay [insert_buffer -buffer_cell $cell -load_pins $loads \
        -buffer_name lane${lane}_select_delay_$index -net_name lane${lane}_select_delay_$index]
      set_dont_touch $delay
      incr index
    }
  }
  foreach inst $select_insts {
    $inst setDoNotTouch 1
  }
  utl::info FLW 65 "tx lane $lane: [llength $select_nets] select nets, [llength $select_insts] cells behind $index delay buffers"
}

# RX LANE TREES
clock_tree_synthesis -clk_nets {rx_lclk0 rx_lclk1} -buf_list $clock_buffers \
  -max_skew $rx_clock_skew -max_slew $clock_max_slew

# CONSTRAINTS AFTER THE TREE
# Host and scan port delays move to the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_shift_input_hold

# EGRESS CLOCK DELAY
# m_axis_tready reaches the load enables of the egress output registers
# within the cycle, and its input delay counts from the mean clock arrival.
# Those registers take their clock a buffer later, on each leaf net apart.
# Their outputs keep over 90 ps of setup slack at the pins, and hold repair
# pads their inputs.
set egress_nets {}
set egress_insts {}
foreach inst [$block getInsts] {
  if {[string match {u_host_egress.m_axis_t*} [$inst getName]] && [$inst findITerm CLK] != "NULL"} {
    lappend egress_insts $inst
    $inst setDoNotTouch 0
    set net_name [[[$inst findITerm CLK] getNet] getName]
    dict lappend egress_nets $net_name [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
  }
}
set index 0
dict for {net_name loads} $egress_nets {
  set delay [insert_buffer -buffer_cell $egress_clock_delay_cell -load_pins $loads \
    -buffer_name egress_clock_delay_$index -net_name egress_clock_delay_$index]
  set_dont_touch $delay
  incr index
}
foreach inst $egress_insts {
  $inst setDoNotTouch 1
}
utl::info FLW 66 "[llength $egress_insts] egress output registers behind $index clock delay buffers"

# TX TRUNK MATCHING
# The forwarded clock (tx_lclk_q at u_clock_out) must reach each lane
# tx_clock_lag behind tx_lclk at the lane registers, at the slow corner.
# tx_lclk_q drives four pins and gets a shallower tree, so delay buffers go
# ahead of each lane's clock mux until it has that lag.

proc mean_arrival {pins edge_offset} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] - $edge_offset}]
  }
  return [expr {$sum / [llength $pins]}]
}

foreach lane {0 1} {
  set data_pins [get_pins "u_tx${lane}_lane.out_high*/CLK u_tx${lane}_lane.out_low*/CLK"]
  set clock_pin [get_pins u_tx${lane}_lane.u_clock_out.u_mux/B2]
  for {set step 0} {$step < 8} {incr step} {
    set data_arrival [mean_arrival $data_pins 0]
    set clock_arrival [mean_arrival $clock_pin 400]
    set lag [expr {$clock_arrival - $data_arrival}]
    utl::info FLW 62 [format "tx lane %d: tx_lclk %.1f ps, tx_lclk_q %.1f ps at the clock mux" $lane $data_arrival $clock_arrival]
    set gap [expr {$tx_clock_lag - $lag}]
    if {$gap <= $tx_lag_tolerance || abs($gap - $tx_lag_trim_step) >= $gap} {
      break
    }
    set clock_net [get_nets -of_objects $clock_pin]
    set loads {}
    foreach pin [get_pins -of_objects $clock_net] {
      if {[get_property $pin direction] eq "input" && [string match "u_tx${lane}_lane.u_clock_out*" [get_full_name $pin]]} {
        lappend loads [get_full_name $pin]
      }
    }
    set cell [expr {abs($gap - $tx_lag_step) <= abs($gap - $tx_lag_trim_step) ? $tx_lag_buffer : $tx_lag_trim_buffer}]
    set mux [$block findInst u_tx${lane}_lane.u_clock_out.u_mux]
    set inverter [$block findInst u_tx${lane}_lane.u_clock_out.u_select_inv]
    lassign [$mux getLocation] mux_x mux_y
    $mux setDoNotTouch 0
    $inverter setDoNotTouch 0
    set delay [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name lane${lane}_clock_delay \
      -net_name lane${lane}_clock_delay -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]]
    $mux setDoNotTouch 1
    $inverter setDoNotTouch 1
    set_dont_touch $delay
    estimate_parasitics -placement
  }
}

# SCAN ENABLE TREE
repair_design

detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Hold is padded here only where it misses, and to its margin once the
# wires are routed globally, since padding to the margin on placement
# estimates left up to 17 ps more than the margin on the host ready paths
# at global route.
repair_timing -setup -setup_margin $setup_margin
repair_hold 0

# DETAILED PLACEMENT
set_placement_padding -global -left $detail_padding_sites -right $detail_padding_sites
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/3_cts.odb
write_def $flow_dir/3_cts.def

# REPORTS
estimate_parasitics -placement
set summary_report $flow_dir/reports/cts_summary.rpt
set timing_report $flow_dir/reports/cts_timing.rpt
report_worst_slack -max -digits 1 > $summary_report
report_worst_slack -min -digits 1 >> $summary_report
report_tns -digits 1 >> $summary_report
set summary [open $summary_report a]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master_name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
}
puts $summary [format "cells %d, SLVT %d (%.1f %%, limit %.0f %%)" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_limit}]]
close $summary
file delete $timing_report
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 1 -digits 1 >> $timing_report
  report_checks -scenes $scene -path_delay min -group_path_count 1 -digits 1 >> $timing_report
}
report_clock_skew -digits 1 >> $timing_report
