set design_top buteo_tgx
set_thread_count 4

# VARIANT
# The east layout (releases 1.3 and 1.3.1) has the PHY lanes on the east
# edge. The north variant has them on the north edge, for a SerDes above the
# block, and takes the settings of its own from flow/settings_north.tcl at
# the end of this file.
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "east"}]
if {$variant ni {east north}} {
  error "unknown layout variant $variant"
}

# LIBRARIES
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
# Weak x1p and xp cells, and cells that repair must never create. SLVT stays
# usable by repair, which kept core_clk 30 ps better with it than without.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# FLOORPLAN
set site_name asap7sc7p5t
set core_utilization 0.54
set utilization_tolerance 0.01  ;# band held by the floorplan check on the routed layout
# Cell area grew 1.216 times from the netlist to the routed layout of the
# 1.3.1 RTL on the frozen outline (run r33, scan flops, spares, repair,
# clock tree, hold buffers and taps), at 54.0% utilization.
set cell_growth 1.216
# The die, which is the outline the chip sees, is 1.4 times as wide as it
# is tall, with the short edges east and west.
set die_aspect 1.4
set die_aspect_tolerance 0.005  ;# relative, held by the floorplan check
# The margins keep the rows on the M2 and M4 track patterns, which repeat
# every 2.16 um from the die origin in y, and the sites on the M1 tracks in x.
set core_margin_x 1.08
set core_margin_y 2.16
# The outline was frozen with the RTL, at 54% utilization of the routed
# layout. The floorplan stops if the netlist gives another core.
set frozen_core {200.448 140.400}
set macro_halo 2.0
set pin_channel 8.0
set min_row_width 5.0           ;# narrower row pieces between keep-outs are dropped

# Macro bands west to east as {name north_roles south_roles x_start x_end},
# in um of a 192 um core and scaled to the real core width.
set plan_core_width 192.0
set macro_bands {
  {trace      {}             {trace0 trace1}  8.0  61.0}
  {middle_a   path_config    counters        69.0  96.0}
  {middle_b   patterns       expected        96.0 123.0}
  {descriptor descriptors    {}             131.0 158.0}
}

# Role, master, instance path pattern, side of the signal pins (W or E)
set sram_roles {
  {trace0       fakeram_256x128 {u_return_checker*trace*0*}        W}
  {trace1       fakeram_256x128 {u_return_checker*trace*1*}        E}
  {path_config  fakeram7_256x32 {u_credit_scheduler*path*}         W}
  {counters     fakeram_256x64  {u_return_checker*count*}          W}
  {patterns     fakeram_256x64  {u_tx_framer*pattern*}             E}
  {expected     fakeram_256x64  {u_return_checker*expect*}         E}
  {descriptors  fakeram_256x128 {u_descriptor_engine*descriptor*}  W}
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
# The PHY edge, north to south, is the pin order handed to the SerDes.
set phy_edge east
set host_edge west
set test_edge south
set phy_pin_order {tx1 tx0 status rx0 rx1}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set lane_pin_pitch 1.296        ;# east edge
set host_pin_pitch 1.296        ;# west edge, clock and reset
set test_pin_pitch 1.008        ;# south edge

# ROUTING LAYERS
# M1 holds the cell pins and rails, so signal routing starts on M2. M8 and
# M9 carry the supplies only.
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set clock_layer_top M7

# POWER GRID
set supply_pin_layer M9
set m7_strap_pitch 21.6         ;# um, a VDD and a VSS strap each

# SCAN
set scan_chain_count 12
# The falling-edge divider copy takes core_clk from the root, about 180 ps
# ahead of the tree. At the head of chain 0 it was the scan_in[0] port
# register and broke the 40 ps port skew limit, and as in the rest of
# tx_clock_gen, test_mode bypasses its output. It stays a plain flop, and so
# does the dividers' reset copy beside it.
set scan_excluded {u_tx_clock_gen.div_fall* u_tx_clock_gen.divider_reset*}
set scan_root_clocked {u_tx_clock_gen.*}   ;# never at the head of a chain
set scan_chain_shape serpentine ;# or loop, out and back to the south edge

proc is_root_clocked {inst} {
  # Pin registers at the south edge sit next to the clock root too, and a
  # chain that goes out and back never starts on one.
  if {$::scan_chain_shape eq "loop" && [$inst isFixed]} {
    return 1
  }
  foreach pattern $::scan_root_clocked {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Entries {item x y} north through the east half of their span and back
# south through the west half, in bands of band_height whose direction
# alternates, so that a chain starts and ends at the south edge, and starts
# on the side nearer the test pins at its east end.
proc loop_order {entries band_height} {
  set xs [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach entry $entries {
    lassign $entry item x y
    set band [expr {int(floor($y / $band_height))}]
    if {$x >= $middle} {
      lappend east [list $band [expr {$band % 2 ? $x : -$x}] $item]
    } else {
      lappend west [list [expr {-$band}] [expr {$band % 2 ? -$x : $x}] $item]
    }
  }
  set items {}
  foreach half [list $east $west] {
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $half]] {
      lappend items [lindex $entry 2]
    }
  }
  return $items
}

# A flop clocked from the root ahead of the tree never heads a chain, where
# it would be the scan_in port register about 230 ps before the mean
# core_clk arrival that the port budget counts from.
proc move_root_clocked_off_head {order} {
  set first 0
  while {$first < [llength $order] && [is_root_clocked [lindex $order $first]]} {
    incr first
  }
  if {$first > 0 && $first < [llength $order]} {
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
  }
  return $order
}
set scan_core_chains 9          ;# chains 0 to 8 on core_clk

# PORT BUFFERS
# The outputs take a strong buffer, the same after every TX data mux and
# after the forwarded clock mux, so that data and clock keep one path shape.
set output_port_buffer BUFx4_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
set placement_density_margin 0.10
set global_padding_sites 1

# SPARE CELLS
set spare_min_row_share 0.2     ;# of a tile's area in rows, or no cluster there

# TIMING REPAIR
set setup_margin 20             ;# ps kept for clock skew and routed wires

# DETAILED PLACEMENT
set detail_padding_sites 0

# TIMING CORNERS
# Libraries of each corner by file. The SRAMs have a typical view only, which
# serves both corners.
proc corner_libraries {corner} {
  set corner_code [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_*_@_nldm_220122 SIMPLE_*_@_nldm_211120 AO_*_@_nldm_211120 OA_*_@_nldm_211120 SEQ_*_@_nldm_220123} {
      set pattern asap7sc7p5t_[string map [list * $vt @ $corner_code] $group].lib*
      lappend files {*}[glob $::liberty_dir/$pattern]
    }
  }
  foreach macro $::sram_masters {
    lappend files $::liberty_dir/$macro.lib
  }
  return $files
}

# platform.tcl has read the slow corner already. The fast libraries are
# read after it and both corners are made scenes from their own files.
proc define_flow_corners {} {
  foreach file [corner_libraries fast] {
    if {![string match *fakeram* $file]} {
      read_liberty $file
    }
  }
  foreach corner {slow fast} {
    define_scene $corner -liberty [corner_libraries $corner]
  }
  set_flow_rc
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set core_clock_skew 55          ;# ps, of the 80 ps limit, the rest left for routed wires
set lane_clock_skew 50          ;# tx_lclk and tx_lclk_q trees at the TX groups
set rx_clock_skew 15            ;# ps, over each lane's capture flops, against 30
set clock_max_slew 50           ;# ps at the register pins, signoff allows 60 at typical
# The builder estimates its wires on M5, but leaf nets are routed on the
# signal layers. In run r06 the widest leaves (up to 33 x 20 um and 49
# sinks) reached 88 ps at the typical corner, so leaf clusters are bounded.
set clock_leaf_sinks 32
set clock_leaf_span 20          ;# um
set trunk_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}  ;# tx_lclk_q, whose four loads let the builder pick weak cells

# TX LANE WINDOW
# Lag of tx_lclk_q at each lane's clock mux behind the mean tx_lclk arrival
# at that lane's output registers, at the slow corner. The register path
# (clock-to-output, inverter and mux data arc) bounds setup, and the select
# path through the data mux bounds hold, so the lag puts the forwarded edge
# between them. The clock report allows 80 ps routed. Routed, the lag came
# out 7 to 11 ps above the placement estimate (runs r25), so the estimate
# aims at 66 ps, and each step takes the delay buffer (about 19 ps) or the
# faster SLVT one (about 15 ps) that lands nearer the aim.
set tx_clock_lag 66             ;# ps
set tx_lag_buffer BUFx2_ASAP7_75t_L
set tx_lag_trim_buffer BUFx2_ASAP7_75t_SL
set tx_lag_step 18.6            ;# ps, placement estimate of each buffer
set tx_lag_trim_step 15.5
set tx_lag_tolerance 3          ;# ps
# The data mux selects take two buffers more than the output registers,
# about 43 ps at the slow corner, which widens the window by as much on the
# hold side. That stays well under the registers' clock-to-output and
# inverter (about 80 ps), so a mux still moves off each register before
# that register changes.
set tx_select_delay_cells {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# EGRESS CLOCK DELAY
set egress_clock_delay_cell BUFx2_ASAP7_75t_L  ;# about 19 ps at the slow corner

# POST-CTS REPAIR
# The fakeram views carry their own 50 ps hold time, which repair sees. The
# kit's hold cells are free for hold repair alone, so that setup and slew
# repair never take a weak xp cell (see don't use above).
set hold_margin 15              ;# ps
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set slvt_share_limit 0.25

proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# Shift mode times the RX data pins with a minimum input delay of 0 at the
# mean lane clock arrival, where the functional constraints allow 260 ps.
# The flow repairs the functional mode only, so after the tree the minimum
# delay of those pins is lowered to the fast corner's mean arrival, which
# pads the capture flops for shift hold at every corner. The pins keep over
# 200 ps of functional setup slack for it.
proc set_shift_input_hold {} {
  foreach lane {0 1} {
    set arrival [mean_clock_arrival rx_lclk$lane fast]
    set rx_data [get_ports rx${lane}_data*]
    set_input_delay -clock rx_lclk$lane -min $arrival -add_delay $rx_data
    set_input_delay -clock rx_lclk$lane -clock_fall -min $arrival -add_delay $rx_data
    utl::info FLW 64 [format "rx lane %d data held from %.1f ps for shift hold" $lane $arrival]
  }
}

# GLOBAL AND DETAILED ROUTE
set routing_layer_adjustment 0.25
set route_setup_margin 10       ;# ps kept at global route for the detailed wires
# Sign-off's extraction read the worst routed path 5 ps later than the
# router's own (run r06, scan_in[8] at +3.4 against -1.6 ps), so the ECO
# repairs to a margin above that.
set eco_setup_margin 8          ;# ps
set unbuffer_tx_outputs 0       ;# the north variant sets it
# The forwarded clock lag is set at the tree on placement estimates, and
# came out 8.7 and 13.9 ps above them routed in the last two layouts (67.7
# and 82.3 ps, against 80). The routed database trims it to 70 ps on the
# router's extraction, about 5 ps under the final one.
set trim_tx_lag 1
set tx_routed_lag 70            ;# ps, routed aim of the trim, against 80
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# The north variant's own settings
if {$variant eq "north"} {
  source flow/settings_north.tcl
}
