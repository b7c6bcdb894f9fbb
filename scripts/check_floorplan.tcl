set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set layout_file [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/flow/2_place.def"}]
source $settings_file

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $layout_file
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
  puts [format "%-5s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE
# The aspect is width over height, so the north variant's is below one.
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict die_aspect [expr {abs($aspect / $die_aspect - 1) <= $die_aspect_tolerance}] \
  [format "%.3f x %.3f um, 1 : %.4f (1 : %.4g +- %.1f %%)" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    $aspect $die_aspect [expr {100 * $die_aspect_tolerance}]]

# UTILIZATION
# The band holds the finished layout, which has its filler cells. Before
# routing the clock tree and hold buffers are still to come, so the figure
# is printed and not judged.
set area 0
set fillers 0
foreach inst [concat $macros $cells] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fillers
    continue
  }
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$area / (double($core_ux - $core_lx) * ($core_uy - $core_ly))}]
set detail [format "%.1f %% (%.1f %% +- %.1f)" [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
if {$fillers > 0} {
  verdict utilization [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] $detail
} else {
  puts [format "%-5s %-16s %s, not judged before the filler cells are placed" INFO utilization $detail]
}

# MACROS
# Inside the core, on the manufacturing grid and the site columns, fixed, and
# clear of each other
set grid [expr {round([$tech getManufacturingGrid])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
    lappend problems "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - $core_lx) % $site_width} {
    lappend problems "$name off the grid"
  }
  if {![$inst isFixed]} {
    lappend problems "$name not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict macros_legal [expr {[llength $macros] == [llength $sram_roles] && $problems eq {}}] \
  "[llength $macros] SRAMs [join $problems {, }]"

# Side of the signal pins, W or E, in the macro's own orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set west [expr {$sum / $count < [$master getWidth] / 2.0}]
  if {[$inst getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  return [expr {$west ? "W" : "E"}]
}

# The pin channel lies in front of the side that holds the signal pins, and
# the halo on the other sides.
set channel [expr {round($pin_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
proc keepout_box {inst} {
  set box [$inst getBBox]
  set side [pin_side $inst]
  return [list \
    [expr {[$box xMin] - ($side eq "W" ? $::channel : $::halo)}] [expr {[$box yMin] - $::halo}] \
    [expr {[$box xMax] + ($side eq "E" ? $::channel : $::halo)}] [expr {[$box yMax] + $::halo}]]
}

set core_height [expr {$core_uy - $core_ly}]
set problems {}
if {[info exists macro_bands]} {
  # Upright against the north or south edge. A tall macro (84 um) shares its
  # x range with no other tall one, nor with any macro on the opposite edge.
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "[$inst getName] is [$inst getOrient]"
    }
    if {[$box yMin] != $core_ly && [$box yMax] != $core_uy} {
      lappend problems "[$inst getName] not flush with the north or south edge"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set box_a [$first getBBox]
      set box_b [$second getBBox]
      if {[$box_a xMin] >= [$box_b xMax] || [$box_a xMax] <= [$box_b xMin]} {
        continue
      }
      set tall_a [expr {[$box_a getDY] > $core_height / 2}]
      set tall_b [expr {[$box_b getDY] > $core_height / 2}]
      set opposite [expr {([$box_a yMin] == $core_ly) != ([$box_b yMin] == $core_ly)}]
      if {($tall_a && $tall_b) || (($tall_a || $tall_b) && $opposite)} {
        lappend problems "[$first getName] and [$second getName] share an x range"
      }
    }
  }
} else {
  # Upright in the columns, each where macro_columns puts it and with its
  # pins on the side that sram_roles gives. Plan places scale to the real
  # core and round up, x to the sites and y to the height step common to a
  # row pair and the M4 pitch. An east column macro ends within a site of
  # the core edge, because its width is no whole number of sites.
  set row_pair [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set m4_pitch [[$tech findLayer M4] getPitch]
  set height_step $row_pair
  while {$height_step % $m4_pitch} {
    incr height_step $row_pair
  }
  set x_scale [expr {double($core_ux - $core_lx) / $plan_core_width}]
  set y_scale [expr {double($core_height) / $plan_core_height}]

  foreach role $sram_roles {
    lassign $role role master pattern wanted_side
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      lappend problems "[llength $found] SRAMs for $role"
      continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box [$inst getBBox]
    set place [lsearch -inline -index 0 $macro_columns $role]
    if {$place eq {}} {
      lappend problems "$name has no place in macro_columns"
      continue
    }
    lassign $place role x_place y_place

    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name is [$inst getOrient]"
    }
    set side [pin_side $inst]
    if {$side ne $wanted_side} {
      lappend problems "$name has its pins $side, not $wanted_side"
    }
    if {$side eq "W" ? [$box xMin] - $channel < $core_lx : [$box xMax] + $channel > $core_ux} {
      lappend problems "$name has its pin channel outside the core"
    }

    switch $x_place {
      west {
        if {[$box xMin] != $core_lx} {
          lappend problems "$name not flush with the west core edge"
        }
      }
      east {
        if {[$box xMax] > $core_ux || [$box xMax] <= $core_ux - $site_width} {
          lappend problems "$name not flush with the east core edge"
        }
      }
      default {
        set x [expr {$core_lx + round(ceil($x_place * $x_scale / $site_width - 1e-9)) * $site_width}]
        if {[$box xMin] != $x} {
          lappend problems [format "%s at x %.3f, not %.3f" $name [expr {double([$box xMin]) / $dbu}] [expr {double($x) / $dbu}]]
        }
      }
    }
    set y [expr {$core_ly + round(ceil($y_place * $y_scale / $height_step - 1e-9)) * $height_step}]
    if {[$box yMin] != $y} {
      lappend problems [format "%s at y %.3f, not %.3f" $name [expr {double([$box yMin]) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }

  # No macro within another's channel or halo
  foreach first $macros {
    lassign [keepout_box $first] lx ly ux uy
    foreach second $macros {
      set box [$second getBBox]
      if {$second ne $first && [$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        lappend problems "[$second getName] inside the keep-out of [$first getName]"
      }
    }
  }
}
verdict macro_placement [expr {$problems eq {}}] [join $problems {, }]

# KEEP-OUTS
set keepouts {}
foreach inst $macros {
  lappend keepouts [list $inst {*}[keepout_box $inst]]
}
set intruders 0
set example ""
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      incr intruders
      set example "[$inst getName] beside [$macro getName]"
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells inside channels or halos $example"

# PINS
set pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box NULL
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set pin_box $box
      set layer [[$box getTechLayer] getName]
    }
  }
  if {$pin_box == "NULL"} {
    dict set pins $name [list none 0 0 none]
    continue
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$x <= $core_lx} {
    set edge west
  } elseif {$x >= $core_ux} {
    set edge east
  } elseif {$y <= $core_ly} {
    set edge south
  } else {
    set edge north
  }
  dict set pins $name [list $edge $x $y $layer]
}

proc pin_group {name} {
  foreach {group patterns} {
    tx1    {tx1_data* tx_lclk1}
    tx0    {tx0_data* tx_lclk0}
    status {phy_* sb_*}
    rx0    {rx0_data* rx_lclk0 rx0_rst_n}
    rx1    {rx1_data* rx_lclk1 rx1_rst_n}
    host   {core_clk core_rst_n s_axis_* m_axis_*}
    test   {test_mode scan_en scan_in* scan_out*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}

# Position along an edge in reading order, north to south on the west and
# east edges and west to east on the others, with the words for its two
# directions
proc along {edge x y} {
  return [expr {$edge in {west east} ? -$y : $x}]
}
proc edge_words {edge} {
  return [expr {$edge in {west east} ? {north south above below} : {west east west east}}]
}

proc expected_layer {group edge} {
  set kind [expr {$group in $::phy_pin_order ? "phy" : $group}]
  if {[info exists ::${kind}_pin_layer]} {
    return [set ::${kind}_pin_layer]
  }
  return [expr {$edge in {west east} ? $::pin_layer_horizontal : $::pin_layer_vertical}]
}

# Extent of each kind of pin along each edge
set spans [dict create]
dict for {name pin} $pins {
  lassign $pin edge x y
  set group [pin_group $name]
  set kind [expr {$group in $phy_pin_order ? "phy" : $group}]
  if {$name eq "scan_in\[0\]"} {
    set kind host
  }
  set position [along $edge $x $y]
  if {[dict exists $spans $edge $kind]} {
    lassign [dict get $spans $edge $kind] low high
    dict set spans $edge $kind [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
  } else {
    dict set spans $edge $kind [list $position $position]
  }
}

# Host ingress lies before the clock pins in reading order, and egress after
# them. scan_in[0] stays with the host pins, beside the flops where chain 0
# begins.
set problems {}
lassign [edge_words $host_edge] first_half second_half
set middle 0
if {[dict exists $spans $host_edge host]} {
  lassign [dict get $spans $host_edge host] low high
  set middle [expr {($low + $high) / 2.0}]
}
dict for {name pin} $pins {
  lassign $pin edge x y layer
  set group [pin_group $name]
  if {$group in $phy_pin_order} {
    set expected $phy_edge
  } else {
    set expected [dict get [list host $host_edge test $test_edge other none] $group]
  }
  if {$name eq "scan_in\[0\]"} {
    set expected $host_edge
  }
  if {$edge ne $expected} {
    lappend problems "$name on the $edge edge"
    continue
  }
  if {$layer ne "none" && $layer ne [expected_layer $group $edge]} {
    lappend problems "$name on $layer"
  }
  set position [along $edge $x $y]
  if {[string match s_axis_* $name] && $position >= $middle} {
    lappend problems "$name in the $second_half half"
  }
  if {[string match m_axis_* $name] && $position <= $middle} {
    lappend problems "$name in the $first_half half"
  }
  if {$group eq "test" && $name ne "scan_in\[0\]"} {
    foreach kind {phy host} {
      if {[dict exists $spans $edge $kind]} {
        lassign [dict get $spans $edge $kind] low high
        if {$position > $low && $position < $high} {
          lappend problems "$name among the $kind pins"
        }
      }
    }
  }
}
foreach name {core_clk core_rst_n} {
  if {[dict exists $pins $name]} {
    lassign [dict get $pins $name] edge x y
    if {$edge eq $host_edge && abs([along $edge $x $y] - $middle) > 5 * $dbu} {
      lappend problems "$name not in the middle of the host pins"
    }
  }
}
verdict pin_sides [expr {$problems eq {}}] "[dict size $pins] pins [join [lrange $problems 0 5] {, }]"

# PHY edge order, with each lane clock between its data pins
set phy_pins {}
dict for {name pin} $pins {
  lassign $pin edge x y
  if {$edge eq $phy_edge} {
    lappend phy_pins [list $name [along $edge $x $y]]
  }
}
set order {}
foreach entry [lsort -integer -increasing -index 1 $phy_pins] {
  set group [pin_group [lindex $entry 0]]
  if {[lindex $order end] ne $group} {
    lappend order $group
  }
}
set problems {}
if {$order ne $phy_pin_order} {
  lappend problems "order $order"
}
lassign [lrange [edge_words $phy_edge] 2 3] before_word after_word
foreach {clock data} {tx_lclk1 tx1_data tx_lclk0 tx0_data rx_lclk0 rx0_data rx_lclk1 rx1_data} {
  set before 0
  set after 0
  lassign [dict get $pins $clock] edge x y
  set clock_position [along $phy_edge $x $y]
  dict for {name pin} $pins {
    lassign $pin edge x y
    if {[string match $data* $name] && $edge eq $phy_edge} {
      if {[along $edge $x $y] < $clock_position} {
        incr before
      } else {
        incr after
      }
    }
  }
  if {$before != $after} {
    lappend problems "$clock has $before data pins $before_word and $after $after_word"
  }
}
verdict ${phy_edge}_order [expr {$problems eq {}}] [expr {$problems eq {} ? $order : [join $problems {, }]}]

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the supplies.
set top_signal [[$tech findLayer $signal_layer_top] getRoutingLevel]
set limit [[$tech findLayer M7] getRoutingLevel]
set problems {}
if {$top_signal > $limit || [[$tech findLayer $clock_layer_top] getRoutingLevel] > $limit} {
  lappend problems "settings reach above M7"
}
dict for {name pin} $pins {
  set layer [lindex $pin 3]
  if {$layer ne "none" && [[$tech findLayer $layer] getRoutingLevel] > $limit} {
    lappend problems "pin $name on $layer"
  }
}
# Wired signal nets are read from the DEF's NETS section, since the
# database offers no walk over a wire's shapes here.
set wired 0
set counted {}
set in_nets 0
set net_name ""
set channel [open $layout_file]
while {[gets $channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    continue
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} $line] {
    if {![dict exists $counted $net_name]} {
      dict set counted $net_name 1
      incr wired
    }
    if {[[$tech findLayer $layer] getRoutingLevel] > $limit && [llength $problems] < 6} {
      lappend problems "$net_name on $layer"
    }
  }
}
close $channel
verdict routing_layers [expr {$problems eq {}}] \
  "signals $signal_layer_bottom-$signal_layer_top, $wired nets wired [join [lrange $problems 0 5] {, }]"

# SCAN CHAINS
# Each chain is followed from scan_in through buffers, SI and QN to
# scan_out, and every flop on it must share one clock domain.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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
    if {[string match {*u_tx_clock_gen*u_lclk_mux*} [$cell getName]]} {
      return [list tx_lclk $inverted]
    }
    if {[string match {*u_tx_clock_gen*u_lclk_q_mux*} [$cell getName]]} {
      return [list tx_lclk_q $inverted]
    }
    if {[string match INV* [[$cell getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [$cell findITerm CLK]
    if {$input == "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list unknown 0]
}

# Next scan input or scan_out port reached from a net through buffers and
# inverter pairs. Repair puts pairs of inverters on long scan nets, so a
# stop counts only behind an even number of inverters.
proc next_in_chain {net} {
  set queue [list [list $net 0]]
  set found {}
  while {$queue ne {}} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chain_domains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chain_domains [expr {$chain < $scan_core_chains ? "core_clk" : [lindex {tx_lclk rx_lclk0 rx_lclk1} [expr {$chain - $scan_core_chains}]]}]
}

set problems {}
set chained 0
set summary {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    lappend problems "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set seen_rising 0
  set last_flop NULL
  set ended ""
  while {$length <= $scan_flops} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set ended "[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object inverted
    if {$inverted} {
      set ended "an odd count of inverters after $length flops"
      break
    }
    if {$kind eq "port"} {
      set ended $object
      break
    }
    incr length
    set last_flop $object
    lassign [clock_domain $object] domain inverted
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set falling [expr {[string match SDFL* [[$object getMaster] getName]] != $inverted}]
    if {$falling && $seen_rising} {
      lappend problems "chain $chain has [$object getName] falling after a rising flop"
    }
    set seen_rising [expr {$seen_rising || !$falling}]
    set net [[$object findITerm QN] getNet]
    if {$net == "NULL"} {
      set ended "open after $length flops"
      break
    }
  }
  incr chained $length
  if {$ended ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $ended"
  }
  if {$domains ne [list [lindex $chain_domains $chain]]} {
    lappend problems "chain $chain clocked by $domains"
  }
  if {$last_flop != "NULL" && [string match {*stage1*} [$last_flop getName]]} {
    lappend problems "chain $chain ends on [$last_flop getName]"
  }
  lappend summary $length
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops on chains"
}
verdict scan_chains [expr {$problems eq {}}] "lengths [join $summary /] [join [lrange $problems 0 5] {, }]"

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
