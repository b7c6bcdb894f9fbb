source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/7_metal_connect.odb
source flow/platform.tcl
set block [ord::get_db_block]

# NETS OF THE ECO
set routed [dict create]
set branched [dict create]
set channel [open $flow_dir/reports/metal_nets.txt]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    routed   { dict set routed [lindex $line 1] 1 }
    branched { dict set branched [lindex $line 1] 1 }
    moved    { dict set new_pins [lindex [lindex $line 1] 0] [lindex $line 3] }
  }
}
close $channel

# BRANCH ANCHORS
# A net that gained pins keeps its wires. The router joins its new pins to
# the via of the net nearest to them that lands on the ECO's layers. That
# via stands in this session as a block pin of the net, so that the branch
# ends on its centre, while the net's old pins leave the net.
# The mask plan opens M2 and M3 for wires, with V1 and V2 and the M1
# landings of the vias.
set eco_layer_bottom M2
set eco_layer_top M3
set eco_layers {}
set level_bottom [[[ord::get_db_tech] findLayer $eco_layer_bottom] getRoutingLevel]
set level_top [[[ord::get_db_tech] findLayer $eco_layer_top] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $level_bottom && $level <= $level_top} {
    lappend eco_layers [$layer getName]
  }
}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set anchors [dict create]
foreach name [dict keys $branched] {
  set net [$block findNet $name]
  set added {}
  set old {}
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $new_pins $key]} {
      lappend added $iterm
    } else {
      lappend old $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $added {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {$sum_x / [llength $added]}]
  set cy [expr {$sum_y / [llength $added]}]
  set best ""
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      continue
    }
    set via [$shape getTechVia]
    set layer ""
    foreach candidate [list [$via getTopLayer] [$via getBottomLayer]] {
      if {$layer eq "" && [lsearch -exact $eco_layers [$candidate getName]] >= 0} {
        set layer $candidate
      }
    }
    if {$layer eq ""} {
      continue
    }
    set box [$shape getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set half [expr {[$layer getWidth] / 2}]
      set best [list $distance [$layer getName] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] \
        [$via getName] $x $y]
    }
  }
  if {$best eq ""} {
    utl::error FLW 312 "$name has no via on $eco_layer_bottom-$eco_layer_top to branch from"
  }
  dict set anchors $name [lrange $best 1 end]
  foreach iterm $old {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
  }
  utl::info FLW 311 "$name: branch from [lindex $best 6] at ([lindex $best 7] [lindex $best 8]) on [lindex $best 1],\
    [format %.1f [expr {[lindex $best 0] / 1000.0}]] um from its new pins"
}

# HELD WIRES
# This session is scratch: every wire that the ECO keeps becomes a special
# wire, which the router leaves alone, so that it routes only the nets of
# the ECO. The nets it routes are copied back into the layout by
# scripts/metal_splice.py, and every other net keeps its wires as they were.
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL" || [dict exists $routed [$net getName]]} {
    continue
  }
  set anchor {}
  if {[dict exists $anchors [$net getName]]} {
    set anchor [dict get $anchors [$net getName]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set box [$shape getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[list [[$shape getTechVia] getName] $x $y] eq [lrange $anchor 5 7]} {
        continue
      }
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  if {[dict exists $anchors [$net getName]]} {
    lassign $anchor layer x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $net "eco_anchor_[$net getName]"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  } else {
    $net setSpecial
  }
  incr held
}
utl::info FLW 310 "$held nets held as special wires"

# ROUTING
# Only the layers that the mask plan opens are offered to the router.
set_routing_layers -signal $eco_layer_bottom-$eco_layer_top
global_route -congestion_report_file $flow_dir/reports/metal_congestion.rpt -verbose
detailed_route -output_drc $flow_dir/reports/metal_route_drc.rpt \
  -bottom_routing_layer $eco_layer_bottom -top_routing_layer $eco_layer_top -verbose 1
write_def $flow_dir/7_metal_scratch.def
