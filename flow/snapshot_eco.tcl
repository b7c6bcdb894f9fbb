source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
read_db $::env(START_DIR)/6_final.odb
source flow/platform.tcl
define_flow_corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# RELEASED LAYOUT
set released_masters [dict create]
foreach inst [$block getInsts] {
  dict set released_masters [$inst getName] [[$inst getMaster] getName]
}
set released_nets [$block getNets]
set released_net_names [dict create]
set kept_nets {}
foreach net $released_nets {
  dict set released_net_names [$net getName] 1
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

# Registers by their RTL name, without the suffix that synthesis adds and
# the escapes of the database names
proc register_key {inst} {
  return [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    dict set registers [register_key $inst] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 200 "no register $name in the released layout"
  }
  return [dict get $::registers $name]
}

# New nets get names of word characters only. Register names keep the
# escaped brackets of the released ones, so that the netlist and the
# parasitics written from the layout name them alike.
proc plain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block [plain_name "eco_[$inst getName]_$pin"]]
    $iterm connect $net
  }
  return $net
}

# TIMING
# The block is timed as sign-off times it, with each gate input on its own,
# on the released parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_sram_hold_uncertainty
source tools/model_writer.tcl
set_shift_input_hold

# The port budgets count from the register nearest the mean core_clk
# arrival, so the new branch is balanced to the released mean, taken here
# with wires estimated as they are for the branch.
estimate_parasitics -placement
set released_mean [mean_clock_arrival core_clk slow]
read_spef $::env(START_DIR)/6_final.spef
report_worst_slack -max -digits 1 > $flow_dir/reports/eco_start.rpt
report_worst_slack -min -digits 1 >> $flow_dir/reports/eco_start.rpt

# NEW CELLS
# One line a cell: kind, name, master, then pins with the kind and name of
# their source
set channel [open $::env(CELLS)]
set cell_lines [split [string trim [read $channel]] \n]
close $channel
proc lines_of {kind} {
  set found {}
  foreach line $::cell_lines {
    if {[lindex $line 0] eq $kind} {
      lappend found $line
    }
  }
  return $found
}
set new_insts {}
set new_nets [dict create]

proc logic_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block [plain_name "eco_snapshot_$name"]]
  }
  return [dict get $::new_nets $name]
}

# Registers and the clock gate under their synthesized names. The flops
# become the scan flops of the same drive.
set snapshot_flops {}
foreach entry [lines_of register] {
  lassign $entry kind name master
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    utl::error FLW 201 "new register $name is a $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  lappend snapshot_flops $inst
  dict set registers [register_key $inst] $inst
}
if {[llength [lines_of gate]] != 1} {
  utl::error FLW 202 "the ECO expects one new clock gate, the patched netlist has [llength [lines_of gate]]"
}
lassign [lindex [lines_of gate] 0] kind name master
set snapshot_gate [odb::dbInst_create $block [$db findMaster $master] $name]
lappend new_insts $snapshot_gate
utl::info FLW 203 "[llength $snapshot_flops] snapshot registers and [$snapshot_gate getName]"

# ECO logic, its inputs taken from the released registers and D nets
proc port_source {port} {
  regexp {^(\w+?)(?:\[(\d+)\])?$} $port -> name bit
  switch -regexp -matchvar match -- $name {
    {^(state|opcode|index|status)_n$} {
      return [output_net [register "u_host_ingress.[lindex $match 1]\[$bit\]"] QN]
    }
    {^core_reset_n$} {
      return [output_net [register core_reset] QN]
    }
    {^timestamp_n$} {
      return [output_net [register "u_return_checker.timestamp\[$bit\]"] QN]
    }
    {^rx_dwords_n$} {
      return [output_net [register "u_return_checker.rx_dwords\[$bit\]"] QN]
    }
    {^tx_dwords_n$} {
      return [output_net [register "u_tx_framer.sent_count\[$bit\]"] QN]
    }
    {^(snapshot_\w+)_n$} {
      return [output_net [register "u_host_ingress.[lindex $match 1]\[$bit\]"] QN]
    }
    {^response_word_released$} {
      return [[[register "u_host_ingress.response_word\[1\]\[$bit\]"] findITerm D] getNet]
    }
    {^(status|response_total)_released$} {
      return [[[register "u_host_ingress.[lindex $match 1]\[$bit\]"] findITerm D] getNet]
    }
  }
  utl::error FLW 204 "ECO logic input $port has no source in the layout"
}

set cell_count 0
foreach entry [lines_of cell] {
  set inst [odb::dbInst_create $block [$db findMaster [lindex $entry 2]] "eco_snapshot_[incr cell_count]"]
  lappend new_insts $inst
  foreach {pin source_kind source} [lrange $entry 3 end] {
    if {$source_kind eq "port"} {
      set net [port_source $source]
    } else {
      set net [logic_net $source]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Outputs of the ECO logic onto the register pins. The released D nets stay
# on the mux inputs, so no released cell loses its load.
set changed_registers {}
foreach entry [lines_of output] {
  lassign $entry kind port source_kind source
  if {$source_kind eq "port"} {
    set net [port_source $source]
  } else {
    set net [logic_net $source]
  }
  regexp {^(\w+?)(?:\[(\d+)\])?$} $port -> name bit
  switch -regexp -matchvar match -- $name {
    {^response_word_next$} {
      set iterm [[register "u_host_ingress.response_word\[1\]\[$bit\]"] findITerm D]
      lappend changed_registers [$iterm getInst]
    }
    {^(status|response_total)_next$} {
      set iterm [[register "u_host_ingress.[lindex $match 1]\[$bit\]"] findITerm D]
      lappend changed_registers [$iterm getInst]
    }
    {^(snapshot_\w+)_next$} {
      set iterm [[register "u_host_ingress.[lindex $match 1]\[$bit\]"] findITerm D]
    }
    {^snapshot_enable$} {
      set iterm [$snapshot_gate findITerm ENA]
    }
    default {
      utl::error FLW 205 "ECO logic output $port has no place in the layout"
    }
  }
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 206 "[llength $changed_registers] released registers take new next-state logic, $cell_count cells of ECO logic"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 213 "net [$net getName] has no driver"
}

# Signals that have a buffer tree, by every net of the tree
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out != "NULL" && [$out getSigType] eq "SIGNAL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# SCAN ENABLE AND CLOCK
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [concat $snapshot_flops [list $snapshot_gate]] {
  [$inst findITerm SE] connect $scan_enable
}
foreach inst $snapshot_flops {
  [$inst findITerm SI] connect $scan_enable
}
set gated_clock [odb::dbNet_create $block "eco_snapshot_clk"]
$gated_clock setSigType CLOCK
[$snapshot_gate findITerm GCLK] connect $gated_clock
foreach inst $snapshot_flops {
  [$inst findITerm CLK] connect $gated_clock
}
set reference_gate [$block findInst u_host_ingress.u_clock_gate_data.u_icg]
[$snapshot_gate findITerm CLK] connect [[$reference_gate findITerm CLK] getNet]

# FIRST PLACES
# Each new cell starts at the centroid of the placed cells on its nets, in
# rounds, so that cells fed only by new cells follow.
proc place_by_neighbours {insts rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $net eq $::scan_enable} {
          continue
        }
        if {[llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || [[$neighbour getMaster] isBlock]} {
            continue
          }
          set box [$neighbour getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
place_by_neighbours $new_insts 4

# The mux in front of a changed register sits beside it, so that the
# released D logic keeps its short last wire.
foreach inst $changed_registers {
  set driver [net_driver [[$inst findITerm D] getNet]]
  set box [$inst getBBox]
  [$driver getInst] setLocation [$box xMin] [$box yMin]
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 207 "[$inst getName] has no placed neighbour"
  }
}

# Inputs from a buffered signal move to the branch nearest to the cell.
proc nearest_branch {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || ![dict exists $::released_net_names [$net getName]]} {
    return
  }
  set tree [buffer_tree $net]
  if {[llength $tree] < 2} {
    return
  }
  set box [[$iterm getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best $net
  set best_distance inf
  foreach branch $tree {
    set driver NULL
    foreach other [$branch getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver == "NULL"} {
      continue
    }
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      nearest_branch $iterm
    }
  }
}

# AREA RECOVERY
# Released cells are resized in place where their paths keep margin, until
# the utilization with the new cells is at most the target. A smaller hold
# buffer can be faster at a light load, so hold is checked as well.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE"} {
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    } else {
      set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
  }
  return $area
}
set target_utilization 0.5498
# Room for hold buffers and leaf buffers that come after the recovery
set reserve [expr {12.0 * $dbu * $dbu}]
set excess [expr {[cell_area] + $reserve - $target_utilization * $core_area}]
utl::info FLW 208 [format "utilization with the new cells %.3f %%, %.1f um2 to recover" \
  [expr {100 * ([cell_area] + $reserve) / $core_area}] [expr {$excess / $dbu / $dbu}]]

set downsizing {
  BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
  BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
  BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
}
set resize_setup_margin 40      ;# ps at the cell's output after the change
set resize_hold_margin 15       ;# ps, the flow's hold margin
set resized {}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $downsizing $master] || [$inst isDoNotTouch]} {
    continue
  }
  if {![string match hold* [$inst getName]] && ![string match rebuffer* [$inst getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {$slack > 2 * $resize_setup_margin} {
    lappend candidates [list $inst $slack]
  }
}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  if {$excess <= 0} {
    break
  }
  set inst [lindex $candidate 0]
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set old_width [[$inst getMaster] getWidth]
  replace_cell $name [dict get $downsizing $old]
  set pin [get_pins $name/Y]
  if {[get_property $pin slack_max] < $resize_setup_margin || [get_property $pin slack_min] < $resize_hold_margin} {
    replace_cell $name $old
    continue
  }
  lappend resized $inst
  set excess [expr {$excess - double($old_width - [[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
utl::info FLW 209 [format "%d cells downsized, %.1f um2 short of the target" [llength $resized] [expr {max($excess, 0) / $dbu / $dbu}]]

# LEGALIZATION
# Released cells are locked, so only the new cells move; resized cells keep
# their origin.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
remove_fillers
legalize

# LEAF BUFFERS
# The snapshot registers are split west to east into clusters of at most
# clock_leaf_sinks, each behind a leaf buffer at its centroid.
set clusters [expr {int(ceil(double([llength $snapshot_flops]) / $clock_leaf_sinks))}]
set by_x {}
foreach inst $snapshot_flops {
  lappend by_x [list $inst [[$inst getBBox] xMin]]
}
set by_x [lsort -integer -index 1 $by_x]
set per_cluster [expr {int(ceil(double([llength $by_x]) / $clusters))}]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set leaf_buffers {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set members [lrange $by_x [expr {$cluster * $per_cluster}] [expr {($cluster + 1) * $per_cluster - 1}]]
  set buffer [odb::dbInst_create $block $leaf_master "eco_snapshot_clkbuf_$cluster"]
  lappend new_insts $buffer
  set leaf [odb::dbNet_create $block "eco_snapshot_clk_$cluster"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $gated_clock
  [$buffer findITerm Y] connect $leaf
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set inst [lindex $member 0]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
    set sum_x [expr {$sum_x + [[$inst getBBox] xMin]}]
    set sum_y [expr {$sum_y + [[$inst getBBox] yMin]}]
  }
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  utl::info FLW 210 "leaf buffer $cluster drives [llength $members] snapshot registers"
}

# The gate sits among its leaf buffers, so that its output wire is short.
set sum_x 0
set sum_y 0
foreach buffer $leaf_buffers {
  set sum_x [expr {$sum_x + [[$buffer getBBox] xMin]}]
  set sum_y [expr {$sum_y + [[$buffer getBBox] yMin]}]
}
$snapshot_gate setLocation [expr {$sum_x / [llength $leaf_buffers]}] [expr {$sum_y / [llength $leaf_buffers]}]
legalize

# BRANCH BALANCE
# The leaf buffers take the clock buffer size that brings the mean arrival
# at the snapshot registers nearest the released mean of core_clk at SS.
estimate_parasitics -placement
proc snapshot_arrival {} {
  set sum 0.0
  foreach inst $::snapshot_flops {
    set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::snapshot_flops]}]
}
set best_master {}
set best_gap inf
foreach master $clock_buffers {
  foreach buffer $leaf_buffers {
    replace_cell [$buffer getName] $master
  }
  set arrival [snapshot_arrival]
  utl::info FLW 214 [format "leaf buffers %s: snapshot registers at %.1f ps, released mean %.1f ps" $master $arrival $released_mean]
  if {abs($arrival - $released_mean) < $best_gap} {
    set best_gap [expr {abs($arrival - $released_mean)}]
    set best_master $master
  }
}
foreach buffer $leaf_buffers {
  replace_cell [$buffer getName] $best_master
}
utl::info FLW 215 [format "leaf buffers are %s, %.1f ps from the released mean" $best_master $best_gap]

# SCAN CHAIN
# The snapshot registers join the chain of the nearest host_ingress flop,
# ahead of that flop's successor, in columns as the chains are stitched.
set sum_x 0
set sum_y 0
foreach inst $snapshot_flops {
  set sum_x [expr {$sum_x + [[$inst getBBox] xMin]}]
  set sum_y [expr {$sum_y + [[$inst getBBox] yMin]}]
}
set centre_x [expr {$sum_x / [llength $snapshot_flops]}]
set centre_y [expr {$sum_y / [llength $snapshot_flops]}]

proc chain_successor {inst} {
  set nets [buffer_tree [[$inst findITerm QN] getNet]]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
  }
  return NULL
}

set anchor NULL
set anchor_distance inf
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_host_ingress.* [$inst getName]]
      || [lsearch -exact $snapshot_flops $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
  if {$distance < $anchor_distance && [chain_successor $inst] != "NULL"} {
    set anchor $inst
    set anchor_distance $distance
  }
}
set successor_si [chain_successor $anchor]
set hop [$successor_si getNet]
$successor_si disconnect

set column_width [expr {4 * $dbu}]
set ordered {}
foreach inst $snapshot_flops {
  set box [$inst getBBox]
  set column [expr {int([$box xMin] / $column_width)}]
  lappend ordered [list $column [expr {$column % 2 ? -[$box yMin] : [$box yMin]}] $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
  lappend order [lindex $entry 2]
}

# The hop into the new registers gets a buffer of its own, so that its hold
# can be padded without touching the released net.
set scan_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_snapshot_scan_in]
lappend new_insts $scan_buffer
set previous [odb::dbNet_create $block eco_snapshot_scan_in_net]
[$scan_buffer findITerm A] connect $hop
[$scan_buffer findITerm Y] connect $previous
set box [[lindex $order 0] getBBox]
$scan_buffer setLocation [$box xMin] [$box yMin]
$scan_buffer setPlacementStatus PLACED
foreach inst $order {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $previous
  set previous [output_net $inst QN]
}
$successor_si connect $previous
utl::info FLW 211 "snapshot registers stitched after [$anchor getName], ahead of [[$successor_si getInst] getName]"

legalize

# REPAIR OF THE NEW PATHS
# Released cells and the released nets that gained no load are left as they
# are, so slew, setup and hold repair can change only the new cells and the
# nets that they drive or load. Every net is estimated from the placement
# here, and the routed ECO is extracted and timed whole at its end.
set new_cell_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set new_cell_nets [$net getName] $net
    }
  }
}
foreach net $released_nets {
  if {![dict exists $new_cell_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $released_masters [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Sign-off read the hold of the first ECO's scan hop 10 ps under the
# router's figure, so the new paths are padded further than the released ones.
set eco_hold_margin 25          ;# ps
estimate_parasitics -placement
report_worst_slack -max -digits 1 >> $flow_dir/reports/eco_start.rpt
report_worst_slack -min -digits 1 >> $flow_dir/reports/eco_start.rpt
source tools/eco_repair.tcl
eco_repair_placed $eco_setup_margin $eco_hold_margin
legalize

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

# Cells that repair added, and every net whose pins changed. Repair cells
# take the ECO's prefix, so that the new cells are told apart by name.
# Repair may also have taken out a new cell, so the list is made again.
set touched_nets [dict create]
set new_names [dict create]
foreach inst $new_insts {
  catch {dict set new_names [$inst getName] 1}
}
set new_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $released_masters [$inst getName]]} {
    continue
  }
  if {![dict exists $new_names [$inst getName]]} {
    $inst rename "eco_[$inst getName]"
  }
  lappend new_insts $inst
}
foreach inst [concat $new_insts $resized $changed_registers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] $net
    }
  }
}

# RECORD
set channel [open $flow_dir/reports/eco_cells.txt w]
foreach inst $new_insts {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $channel "resized [$inst getName] [dict get $released_masters [$inst getName]] [[$inst getMaster] getName]"
}
foreach net [dict values $touched_nets] {
  puts $channel "rerouted [$net getName]"
}
close $channel
utl::info FLW 212 [format "%d cells added, %d resized, %d nets to route, utilization %.3f %%" \
  [llength $new_insts] [llength $resized] [dict size $touched_nets] [expr {100 * [cell_area] / $core_area}]]

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $flow_dir/reports/eco_place.rpt
report_worst_slack -min -digits 1 >> $flow_dir/reports/eco_place.rpt
report_tns -digits 1 >> $flow_dir/reports/eco_place.rpt
foreach delay {max min} {
  report_checks -path_delay $delay -through [get_nets eco_snapshot_*] -digits 1 >> $flow_dir/reports/eco_place.rpt
}
check_placement -verbose

write_db $flow_dir/7_eco_place.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/7_eco_place.v
