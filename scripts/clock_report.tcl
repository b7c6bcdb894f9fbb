source flow/settings.tcl

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/flow/3_cts.odb"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]

# LIMITS
# In ps. A file named by CLOCK_LIMITS may set others.
array set limit {
  core_clk_skew       80
  core_clk_insertion 350
  tx_lclk_skew        80
  tx_lclk_insertion  420
  tx_lclk_q_offset    80
  rx_lclk_skew        80
  rx_lclk_insertion  350
  rx_capture_skew     30
  tx_lane_skew       200
}
if {[info exists ::env(CLOCK_LIMITS)]} {
  source $::env(CLOCK_LIMITS)
}

# ONE SESSION PER CORNER
# Libraries cannot be dropped from a session, so without CORNER the script
# runs itself once for each corner and passes only if both pass.
if {![info exists ::env(CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    if {[catch {exec [info nameofexecutable] -exit [info script] 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output \n] {
      if {[string match "clock *" $line] || [string match "*ERROR*" $line]} {
        puts $line
      }
    }
  }
  unset ::env(CORNER)
  if {$failed} {
    puts "clock report: FAIL"
    exit 1
  }
  puts "clock report: PASS"
  exit 0
}
set corner $::env(CORNER)

# DESIGN
if {[string match *.odb $layout]} {
  read_db $layout
  source flow/platform.tcl
} else {
  source flow/platform.tcl
  read_def $layout
}
if {$corner eq "fast"} {
  foreach file [corner_libraries fast] {
    if {![string match *fakeram* $file]} {
      read_liberty $file
    }
  }
}
define_scene $corner -liberty [corner_libraries $corner]

set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
# The tree is measured without the on-chip variation derates.
unset_timing_derate
set_flow_rc

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# FIGURES
set failures 0
proc figure {name value limit_name} {
  set bound $::limit($limit_name)
  set verdict [expr {$value <= $bound ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "clock %-4s %-34s %7.1f ps  limit %5.1f ps  %s" $::corner $name $value $bound $verdict]
}

# Rising arrival at each pin, less the clock edge time
proc arrivals {pins edge} {
  set values {}
  foreach pin $pins {
    lappend values [expr {[get_property $pin arrival_max_rise] - $edge}]
  }
  return $values
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc latest {values} {
  return [tcl::mathfunc::max {*}$values]
}

proc clock_pins {clock_name} {
  return [all_registers -clock [get_clocks $clock_name] -clock_pins]
}

# CORE CLOCK
# Registers of the generated and lane clocks are left out, and so are the
# tx_clock_gen dividers, which are clocked from the root on purpose.
set other_pins {}
foreach clock_name {tx_lclk rx_lclk0 rx_lclk1} {
  foreach pin [clock_pins $clock_name] {
    dict set other_pins [get_full_name $pin] 1
  }
}
set core_pins {}
foreach pin [clock_pins core_clk] {
  set name [get_full_name $pin]
  if {![dict exists $other_pins $name] && ![string match {u_tx_clock_gen*} $name]} {
    lappend core_pins $pin
  }
}
set core_arrivals [arrivals $core_pins 0]
figure "core_clk skew" [spread $core_arrivals] core_clk_skew
figure "core_clk insertion" [latest $core_arrivals] core_clk_insertion

# CLOCK GATES
# The sinks behind each gate are traced through the tree's buffers and
# inverters in the database, and each must be a timed core_clk register
# above. A gate that the timer does not pass would otherwise just drop its
# registers from the skew and insertion figures.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# A register behind a gate that the timer holds closed keeps its clock but
# gets no arrival, so only finite arrivals count as timed.
set timed_pins [dict create]
foreach pin $core_pins arrival $core_arrivals {
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    dict set timed_pins [plain_name [get_full_name $pin]] $arrival
  }
}

proc gate_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

set gate_count 0
set gated_sinks 0
set gated_arrivals {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set sinks [gate_sinks [[$inst findITerm GCLK] getNet]]
  set timed 0
  foreach sink $sinks {
    set name [plain_name $sink]
    if {[dict exists $timed_pins $name]} {
      incr timed
      lappend gated_arrivals [dict get $timed_pins $name]
    }
  }
  incr gated_sinks [llength $sinks]
  set verdict [expr {[llength $sinks] > 0 && $timed == [llength $sinks] ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "clock %-4s gate %-58s %4d sinks %4d timed  %s" $corner [plain_name [$inst getName]] \
    [llength $sinks] $timed $verdict]
}
puts [format "clock %-4s core_clk %d registers, %d of them behind %d gates" $corner [llength $core_pins] $gated_sinks $gate_count]
if {[llength $gated_arrivals] > 0} {
  puts [format "clock %-4s core_clk gated registers from %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$gated_arrivals] [tcl::mathfunc::max {*}$gated_arrivals]]
}

# SRAM CLOCK PINS
# The SRAM clock pins count among the core_clk registers above, and one
# that the tree does not reach would drop out of them unseen. Each must be
# timed, and its arrival is shown against the registers'.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name "[$inst getName]/clk"]
  if {[dict exists $timed_pins $name]} {
    puts [format "clock %-4s sram %-58s %7.1f ps  PASS" $corner $name [dict get $timed_pins $name]]
  } else {
    puts [format "clock %-4s sram %-58s untimed     FAIL" $corner $name]
    incr failures
  }
}

# TX LANE CLOCKS
set tx_arrivals [arrivals [clock_pins tx_lclk] 0]
figure "tx_lclk skew" [spread $tx_arrivals] tx_lclk_skew
figure "tx_lclk insertion" [latest $tx_arrivals] tx_lclk_insertion
# tx_lclk_q is matched to tx_lclk: its arrival at each lane's clock mux
# against the mean tx_lclk arrival at that lane's output registers.
set worst_offset 0.0
foreach lane {0 1} {
  set lane_arrivals [arrivals [get_pins "u_tx${lane}_lane.out_high*/CLK u_tx${lane}_lane.out_low*/CLK"] 0]
  set lane_mean [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
  set forwarded [arrivals [get_pins u_tx${lane}_lane.u_clock_out.u_mux/B2] 400]
  set worst_offset [expr {max($worst_offset, abs($forwarded - $lane_mean))}]
}
figure "tx_lclk_q offset from tx_lclk" $worst_offset tx_lclk_q_offset

# RX LANE CLOCKS
foreach lane {0 1} {
  set rx_arrivals [arrivals [clock_pins rx_lclk$lane] 0]
  figure "rx_lclk$lane skew" [spread $rx_arrivals] rx_lclk_skew
  figure "rx_lclk$lane insertion" [latest $rx_arrivals] rx_lclk_insertion
  set capture_pins [get_pins "u_rx${lane}_capture.capture_rise*/CLK u_rx${lane}_capture.capture_fall*/CLK"]
  if {[llength $capture_pins] != 32} {
    utl::error FLW 70 "[llength $capture_pins] capture flops found on rx lane $lane, not 32"
  }
  figure "rx_lclk$lane capture skew" [spread [arrivals $capture_pins 0]] rx_capture_skew
}

# TX LANE TO LANE AT THE PINS
# Both lanes have the same edges at each pin, so the arrivals compare
# directly. Ports carry no arrival here, so each is read at the output of
# the port buffer that drives it.
proc port_drivers {ports} {
  set drivers {}
  foreach port $ports {
    lappend drivers [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction==output"]
  }
  return $drivers
}
set clock_drivers [port_drivers [get_ports {tx_lclk0 tx_lclk1}]]
figure "tx forwarded clock lane to lane" [spread [arrivals $clock_drivers 0]] tx_lane_skew
set worst_bit 0.0
for {set bit 0} {$bit < 16} {incr bit} {
  set bit_skew [spread [arrivals [port_drivers [get_ports "tx0_data\[$bit\] tx1_data\[$bit\]"]] 0]]
  set worst_bit [expr {max($worst_bit, $bit_skew)}]
}
figure "tx data lane to lane, worst bit" $worst_bit tx_lane_skew

exit [expr {$failures > 0}]
