# The registers at the host and PHY pins are found from each pin through its
# port buffer and at most three levels of logic, placed in a line from the
# core edge inward at the pin's row, and fixed. Clock nets and nets with more
# than a few loads (resets, m_axis_tready's load enable) end the search, so
# only a pin's own cells move and tx_clock_gen stays beside core_clk. A TX
# data pin has seven: buffer, mux, three inverters and both registers.
set io_search_depth 4
set io_max_fanout 4
set io_max_cells 7

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    if {[regexp {^(.+)/([^/]+)$} $source_name -> inst_name pin_name]} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      set net [[$block findBTerm $source_name] getNet]
    }
    if {$net != "NULL"} {
      lappend clock_nets [$net getName]
    }
  }
}

proc is_register {inst} {
  return [string match {*DF*} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc followed {net} {
  return [expr {[$net getSigType] eq "SIGNAL" && [$net getName] ni $::clock_nets
    && [llength [net_loads $net]] <= $::io_max_fanout}]
}

# Cells of one pin in search order, level by level while they stay few
proc pin_cells {port_name} {
  set bterm [$::block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    return {}
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set nets [list $net]
  for {set level 0} {$level < $::io_search_depth && $nets ne {}} {incr level} {
    set level_cells {}
    set next {}
    foreach net $nets {
      if {$input} {
        if {![followed $net]} {
          continue
        }
        set iterms [net_loads $net]
      } else {
        set driver [net_driver $net]
        set iterms [expr {$driver == "NULL" ? {} : [list $driver]}]
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || $inst in $found || $inst in $level_cells} {
          continue
        }
        lappend level_cells $inst
        if {[is_register $inst]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net == "NULL"} {
            continue
          }
          if {$input && [$other isOutputSignal]} {
            lappend next $other_net
          }
          if {!$input && [$other isInputSignal] && [followed $other_net]} {
            lappend next $other_net
          }
        }
      }
    }
    if {[llength $found] + [llength $level_cells] > $::io_max_cells} {
      break
    }
    set found [concat $found $level_cells]
    set nets $next
  }
  return $found
}

# ROW SPACE
# Free stretches of each row, less the taps and cells already fixed
set row_space [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_space [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_step [$site getWidth]
set row_step [$site getHeight]

proc span_free {row_y lx ux} {
  set inside 0
  foreach piece [dict get $::row_space $row_y] {
    lassign $piece piece_lx piece_ux
    if {$lx >= $piece_lx && $ux <= $piece_ux} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::fixed_spans $row_y]} {
    foreach span [dict get $::fixed_spans $row_y] {
      lassign $span span_lx span_ux
      if {$lx < $span_ux && $ux > $span_lx} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {row_y} {
  return [lindex [dict get $::row_space $row_y] 0 2]
}

# Puts a cell at the first free place going inward from the edge, in the
# pin's row or the nearest rows beside it.
proc place_inward {inst pin_y edge} {
  if {$edge in {north south}} {
    return [place_downward $inst $pin_y $edge]
  }
  set width [[$inst getMaster] getWidth]
  set core [$::block getCoreArea]
  set base_row [expr {[$core yMin] + int(floor(double($pin_y - [$core yMin]) / $::row_step)) * $::row_step}]
  foreach shift {0 1 -1 2 -2 3 -3} {
    set row_y [expr {$base_row + $shift * $::row_step}]
    if {![dict exists $::row_space $row_y]} {
      continue
    }
    for {set step 0} {$step < 400} {incr step} {
      if {$edge eq "west"} {
        set lx [expr {[$core xMin] + $step * $::site_step}]
      } else {
        set lx [expr {[$core xMax] - $width - $step * $::site_step}]
      }
      if {[span_free $row_y $lx [expr {$lx + $width}]]} {
        $inst setOrient [row_orient $row_y]
        $inst setLocation $lx $row_y
        $inst setPlacementStatus FIRM
        dict lappend ::fixed_spans $row_y [list $lx [expr {$lx + $width}]]
        return 1
      }
    }
  }
  return 0
}

# On the north and south edges, the same going inward row by row from the
# edge, at the pin's x or a few sites beside it. A narrow window is tried
# first, so that each pin's cells stack in a column of their own at its x
# and its wires stay short, and a wider one only where that column is full.
proc place_downward {inst pin_x edge} {
  set width [[$inst getMaster] getWidth]
  set core [$::block getCoreArea]
  set rows [expr {([$core yMax] - [$core yMin]) / $::row_step}]
  set base_x [expr {[$core xMin] + int(round(double($pin_x - $width / 2 - [$core xMin]) / $::site_step)) * $::site_step}]
  foreach {window depth} {4 16 12 $rows} {
    set shifts 0
    for {set shift 1} {$shift <= $window} {incr shift} {
      lappend shifts $shift -$shift
    }
    for {set step 0} {$step < [expr $depth] && $step < $rows} {incr step} {
      if {$edge eq "south"} {
        set row_y [expr {[$core yMin] + $step * $::row_step}]
      } else {
        set row_y [expr {[$core yMax] - ($step + 1) * $::row_step}]
      }
      if {![dict exists $::row_space $row_y]} {
        continue
      }
      foreach shift $shifts {
        set lx [expr {$base_x + $shift * $::site_step}]
        if {[span_free $row_y $lx [expr {$lx + $width}]]} {
          $inst setOrient [row_orient $row_y]
          $inst setLocation $lx $row_y
          $inst setPlacementStatus FIRM
          dict lappend ::fixed_spans $row_y [list $lx [expr {$lx + $width}]]
          return 1
        }
      }
    }
  }
  return 0
}

# Edge of a pin, and its place along that edge
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  if {[$box xMin] < [$core xMin]} {
    return west
  } elseif {[$box xMax] > [$core xMax]} {
    return east
  } elseif {[$box yMin] < [$core yMin]} {
    return south
  }
  return north
}

proc pin_position {bterm} {
  set box [$bterm getBBox]
  if {[pin_edge $bterm] in {west east}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set io_cells {}

# TX CLOCK GENERATOR
# tx_clock_gen sits beside the core_clk pin, so that its dividers take the
# clock from the root ahead of the tree and drive the lane clock trunks to
# the PHY edge.
set clock_pin [$block findBTerm core_clk]
set clock_y [pin_position $clock_pin]
set clock_edge [pin_edge $clock_pin]
foreach inst [$block getInsts] {
  if {[string match {u_tx_clock_gen[./]*} [$inst getName]] && ![$inst isFixed]} {
    if {![place_inward $inst $clock_y $clock_edge]} {
      utl::warn FLW 22 "no room for [$inst getName] beside core_clk"
      continue
    }
    $inst setDoNotTouch 1
    lappend io_cells $inst
  }
}

# HOST AND PHY PINS
set io_ports {}
foreach pattern {s_axis_* m_axis_* tx0_data* tx_lclk0 tx1_data* tx_lclk1 rx0_data* rx1_data* phy_* sb_* *_rst_n} {
  foreach port [get_ports $pattern] {
    lappend io_ports [get_full_name $port]
  }
}

# HANDSHAKE RESET
# handshake_reset gates both s_axis_tready and m_axis_tvalid, whose pins
# stand a few rows apart, so it goes midway between them ahead of the
# search, which then places each gate at its own pin.
set handshake_y 0
foreach port_name {s_axis_tready m_axis_tvalid} {
  set bterm [$block findBTerm $port_name]
  incr handshake_y [expr {[pin_position $bterm] / 2}]
}
set handshake_edge [pin_edge [$block findBTerm s_axis_tready]]
set handshake_reset {}
foreach inst [$block getInsts] {
  if {[regexp {^handshake_reset(\$|$)} [$inst getName]]} {
    lappend handshake_reset $inst
  }
}
if {[llength $handshake_reset] != 1} {
  utl::error FLW 23 "[llength $handshake_reset] instances match handshake_reset"
}
if {![place_inward $handshake_reset $handshake_y $handshake_edge]} {
  utl::error FLW 24 "no room for handshake_reset beside the host handshake pins"
}
$handshake_reset setDoNotTouch 1
lappend io_cells $handshake_reset

foreach port_name $io_ports {
  set bterm [$block findBTerm $port_name]
  set pin_y [pin_position $bterm]
  set edge [pin_edge $bterm]
  foreach inst [pin_cells $port_name] {
    if {![place_inward $inst $pin_y $edge]} {
      utl::warn FLW 20 "no room for [$inst getName] beside $port_name"
      continue
    }
    $inst setDoNotTouch 1
    lappend io_cells $inst
  }
}

# PIN REGISTER THRESHOLD
# Repair may not touch the fixed pin cells, so their RVT registers take the
# LVT flop of the same size here. The DDR outputs leave only about 100 ps
# for clock-to-output and the data mux.
set swapped_registers 0
foreach inst $io_cells {
  set master_name [[$inst getMaster] getName]
  if {![is_register $inst] || ![regsub {_ASAP7_75t_R$} $master_name _ASAP7_75t_L fast_name]} {
    continue
  }
  set fast_master [[ord::get_db] findMaster $fast_name]
  if {$fast_master == "NULL"} {
    continue
  }
  $inst setDoNotTouch 0
  if {[$inst swapMaster $fast_master]} {
    incr swapped_registers
  }
  $inst setDoNotTouch 1
}

utl::info FLW 21 "[llength $io_cells] cells fixed beside the host, PHY and clock pins"
utl::info FLW 25 "$swapped_registers pin registers moved from RVT to LVT"
