# SPARE CELLS
# Clusters of spare gates on a grid of tiles, with a second cluster in tiles
# whose registers are mostly control logic. Gates and ties are kept by
# dont_touch from here on. The register stays free, since a dont_touch
# register stops the tree builder, and takes core_clk from the root so that
# the tree builder puts it on the ungated tree.
set spare_lib R
set spare_cluster {
  INVx2 inv 2
  BUFx2 buf 2
  NAND2x1 nand2 2
  NOR2x1 nor2 2
  AOI22x1 aoi22 1
  OAI22x1 oai22 1
  XOR2x2 xor2 1
  SDFHx1 flop 1
}
set spare_tie TIELOx1
set spare_pitch 30.0             ;# um between tile centres
set spare_control_share 0.5
set spare_control_units {u_credit_scheduler u_descriptor_engine u_return_checker u_host_ingress u_host_egress}

set core [$block getCoreArea]
set spare_columns [expr {max(1, round([microns [$core dx]] / $spare_pitch))}]
set spare_rows [expr {max(1, round([microns [$core dy]] / $spare_pitch))}]
set tile_width [expr {double([$core dx]) / $spare_columns}]
set tile_height [expr {double([$core dy]) / $spare_rows}]

proc tile_of {x y} {
  set column [expr {min($::spare_columns - 1, max(0, int(($x - [$::core xMin]) / $::tile_width)))}]
  set row [expr {min($::spare_rows - 1, max(0, int(($y - [$::core yMin]) / $::tile_height)))}]
  return [list $column $row]
}

# REGISTERS BY TILE
set tile_registers [dict create]
set tile_control [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set tile [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr tile_registers $tile
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $spare_control_units} {
    dict incr tile_control $tile
  }
}

# Nearest point on a row of the tile, or {} if the tile has too few rows
proc row_point {column row x y} {
  set lx [expr {[$::core xMin] + $column * $::tile_width}]
  set ly [expr {[$::core yMin] + $row * $::tile_height}]
  set ux [expr {$lx + $::tile_width}]
  set uy [expr {$ly + $::tile_height}]
  set row_area 0.0
  set best {}
  set best_distance 0
  foreach db_row [$::block getRows] {
    set box [$db_row getBBox]
    set rlx [expr {max($lx, [$box xMin])}]
    set rux [expr {min($ux, [$box xMax] - 4 * [$::site getWidth])}]
    if {[$box yMin] < $ly || [$box yMin] >= $uy || $rux <= $rlx} {
      continue
    }
    set row_area [expr {$row_area + ($rux - $rlx) * double([$box dy])}]
    set px [expr {min(max($x, $rlx), $rux)}]
    set distance [expr {abs($px - $x) + abs([$box yMin] - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $px [$box yMin]]
      set best_distance $distance
    }
  }
  if {$row_area < $::spare_min_row_share * $::tile_width * $::tile_height} {
    return {}
  }
  return $best
}

# SITES
# First a site in each tile, then a second in each control tile, at the
# tile corner farthest from every site so far, since a corner in an SRAM
# moves back next to a site and neighbouring tiles share corners.
set spare_sites {}
set control_tiles {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set cx [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
    set cy [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
    set point [row_point $column $row $cx $cy]
    if {$point eq {}} {
      utl::info FLW 80 "tile $column,$row has too few rows for a spare cluster"
      continue
    }
    lappend spare_sites $point
    set tile [list $column $row]
    set registers [expr {[dict exists $tile_registers $tile] ? [dict get $tile_registers $tile] : 0}]
    set control [expr {[dict exists $tile_control $tile] ? [dict get $tile_control $tile] : 0}]
    if {$registers > 0 && $control >= $spare_control_share * $registers} {
      lappend control_tiles [list $column $row $cx $cy]
    }
  }
}

proc nearest_site {point} {
  set nearest {}
  foreach site $::spare_sites {
    set distance [expr {abs([lindex $site 0] - [lindex $point 0]) + abs([lindex $site 1] - [lindex $point 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

foreach tile $control_tiles {
  lassign $tile column row cx cy
  set second {}
  set second_distance [expr {$tile_width / 4}]
  foreach {dx dy} {0.5 0.5 -0.5 0.5 0.5 -0.5 -0.5 -0.5} {
    set corner [row_point $column $row [expr {$cx + $dx * $tile_width}] [expr {$cy + $dy * $tile_height}]]
    if {$corner eq {}} {
      continue
    }
    set distance [nearest_site $corner]
    if {$distance > $second_distance} {
      set second $corner
      set second_distance $distance
    }
  }
  if {$second ne {}} {
    lappend spare_sites $second
  } else {
    utl::info FLW 82 "control tile $column,$row has no free corner for a second cluster"
  }
}

# CLUSTERS
set db [ord::get_db]
set core_clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set spare_count 0
set cluster 0
foreach point $spare_sites {
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_$spare_lib] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [expr {round($x)}] $y
  $tie setPlacementStatus PLACED
  set offset [[$tie getMaster] getWidth]
  foreach {cell kind count} $spare_cluster {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$spare_lib] spare_${cluster}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
          $iterm connect $tie_net
        }
      }
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $core_clock_net
        [$inst findITerm SE] connect $scan_enable_net
      } else {
        $inst setDoNotTouch 1
      }
      $inst setLocation [expr {round($x + $offset)}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      incr spare_count
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr spare_count
  incr cluster
}
global_connect
utl::info FLW 81 "$cluster spare clusters, $spare_count cells"
