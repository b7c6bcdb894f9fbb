# Port bits in index order, highest first, found by query
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    } else {
      lappend bits [list 0 $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# A lane: its clock pin in the middle of its data pins
proc lane_pins {data_pattern clock} {
  set data [port_bits $data_pattern]
  set half [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$half - 1}]] [list $clock] [lrange $data $half end]]
}

# Pins down a vertical edge, north to south, centred on y_center
proc place_edge_column {names x y_center pitch layer} {
  set count [llength $names]
  set y [expr {$y_center + ($count - 1) * $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# Pins spread evenly over a stretch of a vertical edge, north to south
proc spread_edge_column {names x y_top y_bottom layer} {
  set count [llength $names]
  set pitch [expr {($y_top - $y_bottom) / $count}]
  set y [expr {$y_top - $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# Pins along a horizontal edge, west to east, centred on x_center
proc place_edge_row {names x_center y pitch layer} {
  set count [llength $names]
  set x [expr {$x_center - ($count - 1) * $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Pins spread evenly over a stretch of a horizontal edge, west to east
proc spread_edge_row {names x_left x_right y layer} {
  set count [llength $names]
  set pitch [expr {($x_right - $x_left) / $count}]
  set x [expr {$x_left + $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc phy_groups {} {
  set groups {}
  foreach group $::phy_pin_order {
    switch $group {
      tx1 {lappend groups [lane_pins tx1_data* tx_lclk1]}
      tx0 {lappend groups [lane_pins tx0_data* tx_lclk0]}
      status {
        lappend groups [concat {phy_pll_locked} [port_bits phy_rx_detect*] \
          [port_bits phy_tx_enable*] [port_bits phy_rx_enable*] {sb_rx sb_tx}]
      }
      rx0 {lappend groups [concat {rx0_rst_n} [lane_pins rx0_data* rx_lclk0]]}
      rx1 {lappend groups [concat {rx1_rst_n} [lane_pins rx1_data* rx_lclk1]]}
    }
  }
  return $groups
}

proc test_pin_names {} {
  set names [list test_mode scan_en]
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    if {$chain > 0} {
      lappend names scan_in\[$chain\]
    }
    lappend names scan_out\[$chain\]
  }
  return $names
}

set die_box [$block getDieArea]
set die_ux [microns [$die_box xMax]]
set die_uy [microns [$die_box yMax]]
set die_middle [expr {$die_uy / 2.0}]

if {$phy_edge eq "east"} {
  # WEST EDGE
  # Clock and reset in the middle, host ingress above, host egress below.
  # scan_in[0] sits just above core_clk, beside the west column of flops
  # where chain 0 begins.
  place_edge_column {scan_in[0] core_clk core_rst_n} 0 $die_middle $host_pin_pitch $pin_layer_horizontal

  set ingress_pins [concat [port_bits s_axis_tdata*] [port_bits s_axis_tkeep*] \
    {s_axis_tvalid s_axis_tlast s_axis_tready}]
  set egress_pins [concat {m_axis_tready m_axis_tlast m_axis_tvalid} \
    [port_bits m_axis_tkeep*] [port_bits m_axis_tdata*]]
  spread_edge_column $ingress_pins 0 $core_uy [expr {$die_middle + 2 * $host_pin_pitch}] $pin_layer_horizontal
  spread_edge_column $egress_pins 0 [expr {$die_middle - 2 * $host_pin_pitch}] $core_ly $pin_layer_horizontal

  # EAST EDGE
  set east_groups [phy_groups]

  # The groups stand apart by a whole number of steps common to the rows and
  # the M4 tracks, so that both lanes of a kind sit alike against rows and
  # tracks, and their pin registers can take the same pattern.
  set row_step [$site getHeight]
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]]
  set track_step [expr {[lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]}]
  set common_step [microns [expr {$row_step / [gcd $row_step $track_step] * $track_step}]]
  set group_count [llength $east_groups]
  set slot_height [expr {floor(($core_uy - $core_ly) / $group_count / $common_step) * $common_step}]
  set slot_center [expr {$die_middle + ($group_count - 1) / 2.0 * $slot_height}]
  foreach group $east_groups {
    place_edge_column $group $die_ux $slot_center $lane_pin_pitch $pin_layer_horizontal
    set slot_center [expr {$slot_center - $slot_height}]
  }

  # SOUTH EDGE
  # Test pins go in the gaps between the south macros' keep-outs, from the
  # first gap east of the trace banks to the east end of the descriptor band.
  set test_pins [test_pin_names]

  set gap_lx [expr {$core_lx + [lindex $macro_bands 0 4] * $x_scale}]
  set gap_ux [expr {$core_lx + [lindex $macro_bands end 4] * $x_scale}]
  set gaps [list [list $gap_lx $gap_ux]]
  foreach box $macro_keepouts {
    lassign $box lx ly ux uy
    if {$ly > $core_ly + 1e-6} {
      continue
    }
    set kept {}
    foreach gap $gaps {
      lassign $gap lo hi
      if {$ux <= $lo || $lx >= $hi} {
        lappend kept $gap
        continue
      }
      if {$lx > $lo} {
        lappend kept [list $lo $lx]
      }
      if {$ux < $hi} {
        lappend kept [list $ux $hi]
      }
    }
    set gaps $kept
  }

  set slots {}
  foreach gap [lsort -real -index 0 $gaps] {
    lassign $gap lo hi
    for {set x [expr {$lo + $test_pin_pitch}]} {$x < $hi - $test_pin_pitch / 2.0} {set x [expr {$x + $test_pin_pitch}]} {
      lappend slots $x
    }
  }
  if {[llength $slots] < [llength $test_pins]} {
    utl::error FLW 3 "south edge gaps hold [llength $slots] test pins, [llength $test_pins] needed"
  }
  set first_slot [expr {([llength $slots] - [llength $test_pins]) / 2}]
  foreach name $test_pins x [lrange $slots $first_slot [expr {$first_slot + [llength $test_pins] - 1}]] {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  }
} else {
  # SOUTH EDGE
  # Test pins at the east end, then host egress, core_rst_n, core_clk,
  # scan_in[0] and host ingress going west, as the east layout's west and
  # south edges turned with it.
  set test_pins [test_pin_names]
  set test_lx [expr {$core_ux - [llength $test_pins] * $test_pin_pitch}]
  place_edge_row $test_pins [expr {$test_lx + [llength $test_pins] * $test_pin_pitch / 2.0}] 0 $test_pin_pitch $test_pin_layer

  set host_ux [expr {$test_lx - $host_pin_pitch}]
  set host_middle [expr {($core_lx + $host_ux) / 2.0}]
  place_edge_row {scan_in[0] core_clk core_rst_n} $host_middle 0 $host_pin_pitch $host_pin_layer
  set ingress_pins [concat [port_bits s_axis_tdata*] [port_bits s_axis_tkeep*] \
    {s_axis_tvalid s_axis_tlast s_axis_tready}]
  set egress_pins [concat {m_axis_tready m_axis_tlast m_axis_tvalid} \
    [port_bits m_axis_tkeep*] [port_bits m_axis_tdata*]]
  spread_edge_row $ingress_pins $core_lx [expr {$host_middle - 2 * $host_pin_pitch}] 0 $host_pin_layer
  spread_edge_row $egress_pins [expr {$host_middle + 2 * $host_pin_pitch}] $host_ux 0 $host_pin_layer

  # NORTH EDGE
  # The groups stand apart by a whole number of steps common to the sites
  # and the M5 tracks, so that both lanes of a kind sit alike against them.
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $phy_pin_layer]]
  set track_step [expr {[lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]}]
  set site_step [$site getWidth]
  set common_step [microns [expr {$site_step / [gcd $site_step $track_step] * $track_step}]]
  set phy_groups [phy_groups]
  set group_count [llength $phy_groups]
  set slot_width [expr {floor(($core_ux - $core_lx) / $group_count / $common_step) * $common_step}]
  set slot_center [expr {$die_ux / 2.0 - ($group_count - 1) / 2.0 * $slot_width}]
  foreach group $phy_groups {
    place_edge_row $group $slot_center $die_uy $lane_pin_pitch $phy_pin_layer
    set slot_center [expr {$slot_center + $slot_width}]
  }
}
