# CLOCK DOMAINS
# A flop's domain is found by walking from its clock pin back through the
# clock tree cells to a clock port or to the tx_lclk mux of tx_clock_gen.
# Inverters on the way count, so a rising flop behind one shifts on the
# falling edge.
set domain_chains [dict create core_clk {} \
  tx_lclk $scan_core_chains \
  rx_lclk0 [expr {$scan_core_chains + 1}] \
  rx_lclk1 [expr {$scan_core_chains + 2}]]
set clock_sources {
  {*u_tx_clock_gen*u_lclk_q_mux*} tx_lclk_q
  {*u_tx_clock_gen*u_lclk_mux*}   tx_lclk
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      break
    }
    set cell [$driver getInst]
    foreach {pattern source} $::clock_sources {
      if {[string match $pattern [$cell getName]]} {
        return [list $source $inverted]
      }
    }
    set master [[$cell getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set clock_input [$cell findITerm CLK]
    if {$clock_input == "NULL"} {
      set clock_input [$cell findITerm A]
    }
    if {$clock_input == "NULL"} {
      break
    }
    set net [$clock_input getNet]
  }
  utl::error FLW 30 "clock of [$inst getName] traces to no clock source"
}

set chain_flops [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  dict set chain_flops $chain {}
}

set core_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  lassign [clock_domain $inst] domain inverted
  if {![dict exists $domain_chains $domain]} {
    utl::error FLW 31 "[$inst getName] is clocked by $domain, which has no chain"
  }
  set falling [expr {($edge eq "L") != $inverted}]
  set box [$inst getBBox]
  set flop [list $inst [$box xMin] [$box yMin] $falling]
  set chain [dict get $domain_chains $domain]
  if {$chain eq {}} {
    lappend core_flops $flop
  } else {
    dict lappend chain_flops $chain $flop
  }
}

# CORE CHAINS
# core_clk flops are cut into vertical stripes of equal count, one a chain,
# west to east. A falling-edge core_clk flop would go to the head of chain
# 0. The only one, the divider copy in tx_clock_gen, is not a scan flop.
set core_falling {}
set core_rising {}
foreach flop $core_flops {
  if {[lindex $flop 3]} {
    lappend core_falling $flop
  } else {
    lappend core_rising $flop
  }
}
set core_rising [lsort -integer -index 1 $core_rising]
set stripe_size [expr {int(ceil(double([llength $core_rising]) / $scan_core_chains))}]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $stripe_size}]
  dict set chain_flops $chain [lrange $core_rising $first [expr {$first + $stripe_size - 1}]]
}
dict set chain_flops 0 [concat $core_falling [dict get $chain_flops 0]]

# ORDER
# Within a chain the flops run in columns about 4 um wide, up one and down
# the next. Falling-edge flops come first, so that no rising flop feeds a
# falling one in the same shift cycle.
set column_width [expr {4 * $dbu}]

proc serpentine {flops} {
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int($x / $::column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $key $inst]
  }
  set insts {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend insts [lindex $entry 2]
  }
  return $insts
}

# A synchronizer's first stage never ends a chain, because its output
# would reach scan_out straight from a crossing.
proc is_first_stage {inst} {
  return [string match {*stage1*} [$inst getName]]
}

# Removes a net that drives nothing, with its driver and whatever fed only that
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [net_loads $net]] > 0} {
    return
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver == "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Puts a scan port buffer at its pin, pulled into the core, for the
# legalizer to settle.
proc place_at_pin {inst bterm} {
  set pin_box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set scan_buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set falling {}
  set rising {}
  foreach flop [dict get $chain_flops $chain] {
    if {[lindex $flop 3]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  if {$chain < $scan_core_chains && $scan_chain_shape eq "loop"} {
    set order [concat [loop_order $falling $column_width] [loop_order $rising $column_width]]
  } else {
    set order [concat [serpentine $falling] [serpentine $rising]]
  }
  if {$order eq {}} {
    utl::error FLW 32 "scan chain $chain has no flops"
  }

  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0 && [is_first_stage [lindex $order $index]]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 33 "scan chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
  }
  if {$chain < $scan_core_chains} {
    set order [move_root_clocked_off_head $order]
  }

  # Each scan port has a buffer of its own at the pin.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net == "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  place_at_pin $buffer $scan_in
  foreach inst $order {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[incr stitched]"]
      $qn connect $previous
    }
    $inst setDoNotTouch $kept
  }

  # scan_out leaves its tie-low net
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net != "NULL"} {
    remove_unloaded $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  place_at_pin $buffer $scan_out

  utl::info FLW 34 [format "scan chain %2d: %5d flops, %d falling" $chain [llength $order] [llength $falling]]
}

global_connect
