# SCAN ORDER BY LEAF
# The core_clk chains were cut into stripes by location before the tree
# existed, and a hop between two leaf nets carries their skew into shift
# hold. Each chain keeps its flops, but now visits one leaf net after
# another, the leaves in columns of the stripe, so that most hops stay on
# one leaf.
set leaf_column_width [expr {20 * $dbu}]
set flop_column_width [expr {4 * $dbu}]

# Repair may have put buffers or inverters between a flop and the next SI.
# The walk goes through them, and stitching again joins SI straight to QN.
proc next_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && $nets ne {}} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
          return $iterm
        }
        if {[regexp {^(BUF|INV|HB)} $master] && [$inst findITerm Y] != "NULL" && [[$inst findITerm Y] getNet] != "NULL"} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return NULL
}

proc chain_flops {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [next_scan_input $net]
    if {$next == "NULL"} {
      utl::error FLW 72 "scan chain $chain breaks after [llength $flops] flops"
    }
    set inst [$next getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      break
    }
    if {$flops eq {}} {
      set ::chain_head [$next getNet]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Removes buffers and inverters left without loads
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
        continue
      }
      if {$output != "NULL"} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  return $removed
}

proc serpentine_order {entries column_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set column [expr {int($x / $column_width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
  }
  set items {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend items [lindex $entry 2]
  }
  return $items
}

set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set flops [chain_flops $chain]
  set leaves [dict create]
  set previous_leaf {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne {} && $leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list $inst $x $y]
  }

  # Leaves by their centroid, flops within a leaf by location
  set leaf_entries {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    lappend leaf_entries [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  if {$scan_chain_shape eq "loop"} {
    set leaf_order [loop_order $leaf_entries $leaf_column_width]
  } else {
    set leaf_order [serpentine_order $leaf_entries $leaf_column_width]
  }
  foreach leaf $leaf_order {
    lappend order {*}[serpentine_order [dict get $leaves $leaf] $flop_column_width]
  }

  # A synchronizer's first stage never ends a chain
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0 && [string match {*stage1*} [[lindex $order $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
  }

  set order [move_root_clocked_off_head $order]

  # Stitch again
  set previous $chain_head
  set previous_leaf {}
  foreach inst $order {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    $inst setDoNotTouch $kept
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne {} && $leaf ne $previous_leaf} {
      incr hops_after
    }
    set previous_leaf $leaf
  }
  set out_pin [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  $out_pin disconnect
  $out_pin connect $previous
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 71 "scan chain $chain lost flops in the new order"
  }
}
set removed [remove_unloaded_buffers]
utl::info FLW 70 "core_clk chains: $hops_before hops between leaf nets before the new order, $hops_after after; $removed buffers and inverters of the old hops removed"
