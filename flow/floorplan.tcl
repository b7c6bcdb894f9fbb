source flow/settings.tcl
source flow/platform.tcl
source tools/stage_timing.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

read_verilog $::env(NETLIST)
link_design $design_top
set_dont_use $dont_use_cells
set_flow_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc round_up {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# CORE SIZE FROM THE NETLIST
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site != "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The core height is a whole number of steps common to a row pair and the
# M4 pitch. Every SRAM then stands on the M4 tracks against either edge,
# because its pins lie on that pitch from its own origin and the core edges
# sit on the track grid.
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set row_pair [expr {2 * [$site getHeight]}]
set height_step [microns [expr {$row_pair / [gcd $row_pair $m4_pitch] * $m4_pitch}]]

# The core height is the step nearest to the one at which the die has the
# planned aspect and the core the planned area.
set core_area [expr {($cell_area * $cell_growth + $sram_area) / $core_utilization}]
set width_offset [expr {2 * $die_aspect * $core_margin_y - 2 * $core_margin_x}]
set exact_height [expr {(sqrt($width_offset ** 2 + 4 * $die_aspect * $core_area) - $width_offset) / (2 * $die_aspect)}]
set core_height [expr {round($exact_height / $height_step) * $height_step}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set site_pair [expr {2 * $site_width}]
set core_width [expr {round(($die_aspect * $die_height - 2 * $core_margin_x) / $site_pair) * $site_pair}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
if {[format "%.3f %.3f" $core_width $core_height] ne [format "%.3f %.3f" {*}$frozen_core]} {
  utl::error FLW 5 [format "the netlist gives a core of %.3f x %.3f um, not the frozen %.3f x %.3f um" $core_width $core_height {*}$frozen_core]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_box [$block getCoreArea]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch
set core_lx [microns [$core_box xMin]]
set core_ly [microns [$core_box yMin]]
set core_ux [microns [$core_box xMax]]
set core_uy [microns [$core_box yMax]]

# MACROS
# Every SRAM stands upright against the north or south edge. Its signal pins
# are on M4 along the west side in R0, so MY turns them to the east.
proc find_sram {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set macro_keepouts {}
set placed_srams {}

proc take_sram {role} {
  set entry [lsearch -inline -index 0 $::sram_roles $role]
  lassign $entry role master pattern pin_side
  set candidates {}
  foreach inst [find_sram $master $pattern] {
    if {[lsearch $::placed_srams $inst] < 0} {
      lappend candidates $inst
    }
  }
  if {[llength $candidates] != 1} {
    utl::error FLW 1 "SRAM $role: [llength $candidates] instances of $master match $pattern"
  }
  lappend ::placed_srams [lindex $candidates 0]
  return [list [lindex $candidates 0] $pin_side]
}

proc fix_sram {role inst orient x y} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set clock_box [[$inst findITerm clk] getBBox]
  set offset [expr {(([$clock_box yMin] + [$clock_box yMax]) / 2 - $::track_origin) % $::track_pitch}]
  if {$offset != 0} {
    utl::error FLW 4 "SRAM $role pins lie $offset database units off the M4 tracks"
  }
  puts [format "SRAM %-12s %-45s %s x %.3f y %.3f" $role [$inst getName] $orient $x $y]
}

if {[info exists macro_bands]} {
  set x_scale [expr {$core_width / $plan_core_width}]
  foreach band $macro_bands {
    lassign $band band_name north_roles south_roles band_start band_end
    set band_lx [expr {$core_lx + $band_start * $x_scale}]
    set band_ux [expr {$core_lx + $band_end * $x_scale}]
    foreach edge {north south} roles [list $north_roles $south_roles] {
      foreach role $roles {
        lassign [take_sram $role] inst pin_side

        set width [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        if {$pin_side eq "W"} {
          set orient R0
          set x [expr {$band_lx + $pin_channel}]
        } else {
          set orient MY
          set x [expr {$band_ux - $pin_channel - $width}]
        }
        set x [expr {$core_lx + [round_up [expr {$x - $core_lx}] $site_width]}]
        if {$edge eq "south"} {
          set y $core_ly
        } else {
          set y [expr {$core_uy - $height}]
        }
        fix_sram $role $inst $orient $x $y

        set keep_lx [expr {$x - ($pin_side eq "W" ? $pin_channel : $macro_halo)}]
        set keep_ux [expr {$x + $width + ($pin_side eq "E" ? $pin_channel : $macro_halo)}]
        set keep_ly [expr {$edge eq "south" ? $core_ly : $y - $macro_halo}]
        set keep_uy [expr {$edge eq "north" ? $core_uy : $y + $height + $macro_halo}]
        lappend macro_keepouts [list $keep_lx $keep_ly $keep_ux $keep_uy]
      }
    }
  }
} else {
  # Columns against the west and east edges, and columns inside, with the y
  # of each macro's south edge on the height step, so that its pins stay on
  # the M4 tracks as against the south edge.
  set x_scale [expr {$core_width / $plan_core_width}]
  set y_scale [expr {$core_height / $plan_core_height}]
  foreach place $macro_columns {
    lassign $place role x_place y_place
    lassign [take_sram $role] inst pin_side
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set orient [expr {$pin_side eq "W" ? "R0" : "MY"}]
    switch $x_place {
      west {set x $core_lx}
      east {set x [expr {$core_lx + floor(($core_ux - $width - $core_lx) / $site_width + 1e-9) * $site_width}]}
      default {set x [expr {$core_lx + [round_up [expr {$x_place * $x_scale}] $site_width]}]}
    }
    set y [expr {$core_ly + [round_up [expr {$y_place * $y_scale}] $height_step]}]
    fix_sram $role $inst $orient $x $y

    set keep_lx [expr {max($core_lx, $x - ($pin_side eq "W" ? $pin_channel : $macro_halo))}]
    set keep_ux [expr {min($core_ux, $x + $width + ($pin_side eq "E" ? $pin_channel : $macro_halo))}]
    set keep_ly [expr {max($core_ly, $y - $macro_halo)}]
    set keep_uy [expr {min($core_uy, $y + $height + $macro_halo)}]
    lappend macro_keepouts [list $keep_lx $keep_ly $keep_ux $keep_uy]
  }

  # Keep-outs of stacked macros that leave a gap of less than three rows are
  # joined, because the placer filled a lone row between two halos.
  set joined {}
  foreach box $macro_keepouts {
    lassign $box lx ly ux uy
    foreach other $macro_keepouts {
      lassign $other other_lx other_ly other_ux other_uy
      if {$other_lx < $ux && $other_ux > $lx && $other_ly > $uy && $other_ly - $uy < 3 * $row_height} {
        set uy $other_ly
      }
    }
    lappend joined [list $lx $ly $ux $uy]
  }
  set macro_keepouts $joined
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch $placed_srams $inst] < 0} {
    utl::error FLW 2 "SRAM [$inst getName] has no place in the macro table"
  }
}

# KEEP-OUTS
# Rows are cut by hand because the pin channel is wider than the halo on the
# other sides, which tapcell's symmetric halo can't express. A hard blockage
# over each keep-out also keeps repair buffers out of the channels.
foreach box $macro_keepouts {
  lassign $box lx ly ux uy
  odb::dbBlockage_create $block [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]
}

foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_lx [microns [$row_box xMin]]
  set row_ly [microns [$row_box yMin]]
  set row_ux [microns [$row_box xMax]]
  set row_uy [microns [$row_box yMax]]
  set cuts {}
  foreach box $macro_keepouts {
    lassign $box lx ly ux uy
    if {$ly < $row_uy - 1e-6 && $uy > $row_ly + 1e-6} {
      lappend cuts [list $lx $ux]
    }
  }
  if {$cuts eq {}} {
    continue
  }

  set pieces [list [list $row_lx $row_ux]]
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut cut_lx cut_ux
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_lx piece_ux
      if {$cut_ux <= $piece_lx || $cut_lx >= $piece_ux} {
        lappend kept $piece
        continue
      }
      if {$cut_lx > $piece_lx} {
        lappend kept [list $piece_lx $cut_lx]
      }
      if {$cut_ux < $piece_ux} {
        lappend kept [list $cut_ux $piece_ux]
      }
    }
    set pieces $kept
  }

  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece piece_lx piece_ux
    set first_site [expr {int(ceil(($piece_lx - $core_lx) / $site_width - 1e-6))}]
    set last_site [expr {int(floor(($piece_ux - $core_lx) / $site_width + 1e-6))}]
    set site_count [expr {$last_site - $first_site}]
    if {$site_count * $site_width < $min_row_width} {
      continue
    }
    odb::dbRow_create $block ${name}_$index $site \
      [to_dbu [expr {$core_lx + $first_site * $site_width}]] [to_dbu $row_ly] \
      $orient HORIZONTAL $site_count [$site getWidth]
    incr index
  }
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# POWER GRID
source flow/pdn.tcl

# PINS
source flow/pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# The constraints are read once the flops have their scan masters, since
# exceptions on the pins of a swapped flop would be dropped with it.
read_sdc $::env(SDC)

# ROUTING LAYERS
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
  -clock $clock_layer_bottom-$clock_layer_top

# REPORTS
set report [open $flow_dir/reports/floorplan.rpt w]
puts $report [format "cell area from netlist   %10.1f um2" $cell_area]
puts $report [format "SRAM area                %10.1f um2" $sram_area]
puts $report [format "core                     %8.3f x %8.3f um" $core_width $core_height]
puts $report [format "die                      %8.3f x %8.3f um" $die_width $die_height]
puts $report [format "die aspect               %10.4f" [expr {$die_width / $die_height}]]
puts $report [format "planned utilization at frozen core %6.3f" [expr {$core_area * $core_utilization / ($core_width * $core_height)}]]
puts $report [format "planned utilization      %10.3f" $core_utilization]
close $report

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
