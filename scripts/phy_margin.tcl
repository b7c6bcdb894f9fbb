source flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set layout_file [setting LAYOUT build/flow/final.def]
set corner [setting CORNER slow]
set spef_file [setting SPEF ""]
set work_dir [setting WORK_DIR build/own/phy]
set rx_window [setting RX_WINDOW 260]       ;# ps valid either side of each rx_lclkN edge
set tx_window [setting TX_WINDOW 250]       ;# ps valid either side of each forwarded clock edge
set lane_skew_limit [setting LANE_SKEW 200]
set half_period 800
file mkdir $work_dir

# TECHNOLOGY, LIBRARIES AND LAYOUT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_def $layout_file

set block [ord::get_db_block]

# LAYOUT STAGE
# A core_clk pin net with hundreds of loads has no tree yet, and a layout
# without signal wires is not routed.
set clock_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
set clock_tree_built [expr {$clock_loads < 64}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] != "NULL"} {
    set routed 1
    break
  }
}

# PARASITICS
# ASAP7 has one set of extraction rules, so the slow and fast corners share
# the extracted RC and differ by their libraries alone.
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work_dir/$corner.spef
  read_spef $work_dir/$corner.spef
  set parasitics "extracted from the routed layout with the platform's one rule set"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, the layout is not routed"
}

# CONSTRAINTS
# Read after the parasitics, so that the host port delays count from the
# register that sign-off takes.
read_sdc constraints/func.sdc

# The PHY port delays are set again from the windows, so that a narrower
# window can be tried without editing the constraints.
foreach lane {0 1} {
  set rx_data [get_ports rx${lane}_data*]
  set_input_delay -clock rx_lclk$lane -max [expr {$half_period - $rx_window}] $rx_data
  set_input_delay -clock rx_lclk$lane -min $rx_window $rx_data
  set_input_delay -clock rx_lclk$lane -clock_fall -max [expr {$half_period - $rx_window}] -add_delay $rx_data
  set_input_delay -clock rx_lclk$lane -clock_fall -min $rx_window -add_delay $rx_data

  set tx_data [get_ports tx${lane}_data*]
  set_output_delay -clock tx_lclk$lane -max $tx_window $tx_data
  set_output_delay -clock tx_lclk$lane -min -$tx_window $tx_data
  set_output_delay -clock tx_lclk$lane -clock_fall -max $tx_window -add_delay $tx_data
  set_output_delay -clock tx_lclk$lane -clock_fall -min -$tx_window -add_delay $tx_data
}

# The margins are taken without the credit for the clock path that launch
# and capture share inside the block (CRPR). The hand-off model cannot carry
# that credit, and the model check compares it with these figures. On the
# register-launched TX bits and the host ports the credit is up to 8 ps, so
# the margins here are that much below sign-off's.
set sta_crpr_enabled 0

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks "ideal, the layout has no clock tree"
}

puts "layout      $layout_file"
puts "corner      $corner"
puts "parasitics  $parasitics"
puts "clocks      $clocks, no CRPR credit"
puts "windows     RX +-$rx_window ps, TX +-$tx_window ps, lane skew $lane_skew_limit ps"

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst path of one check, or an empty list where there is none
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    return {}
  }
  return [lindex $paths 0]
}

# The margins also go to a figures file, against which the hand-off model is
# checked.
set figures [open $work_dir/margins_$corner.txt w]
set failures 0
set worst [dict create rx_setup 1e9 rx_hold 1e9 tx_setup 1e9 tx_hold 1e9]

proc record {kind margin} {
  if {$margin < [dict get $::worst $kind]} {
    dict set ::worst $kind $margin
  }
}

proc margin_text {path kind {label ""}} {
  if {$path eq {}} {
    incr ::failures
    return "  none"
  }
  set margin [ps [$path slack]]
  if {$label ne ""} {
    puts $::figures [format "%s %.2f" $label $margin]
  }
  record $kind $margin
  if {$margin < 0} {
    incr ::failures
  }
  return [format "%6.1f" $margin]
}

# RX BITS
# Setup and hold at the capture flops of each edge, from data that is valid
# the window's width either side of that edge at the pin
puts ""
puts "bit            edge  setup   hold   (ps)"
foreach lane {0 1} {
  set clock [get_clocks rx_lclk$lane]
  for {set bit 0} {$bit < 16} {incr bit} {
    set port [get_ports "rx${lane}_data\[$bit\]"]
    set line [format "%-14s" "rx${lane}_data\[$bit\]"]
    set bad_before $failures
    foreach edge {rise fall} {
      set setup [margin_text [worst_path -from $port -${edge}_to $clock -path_delay max] rx_setup "bit [get_full_name $port] $edge setup"]
      set hold [margin_text [worst_path -from $port -${edge}_to $clock -path_delay min] rx_hold "bit [get_full_name $port] $edge hold"]
      append line [format " %-4s %s %s" $edge $setup $hold]
    }
    puts "$line  [expr {$failures == $bad_before ? "PASS" : "FAIL"}]"
  }
}

# TX BITS
# Against each edge of the lane's forwarded clock at its pin. The arrivals of
# the setup paths give the lane-to-lane skew.
set data_arrival [dict create]
set clock_arrival [dict create]
foreach lane {0 1} {
  set clock [get_clocks tx_lclk$lane]
  for {set bit 0} {$bit < 16} {incr bit} {
    set port [get_ports "tx${lane}_data\[$bit\]"]
    set line [format "%-14s" "tx${lane}_data\[$bit\]"]
    set bad_before $failures
    foreach edge {rise fall} {
      # A path found earlier is gone once the next search runs.
      set setup_path [worst_path -through $port -${edge}_to $clock -path_delay max]
      if {$setup_path ne {}} {
        dict lappend data_arrival $edge,$lane [ps [$setup_path data_arrival_time]]
        dict lappend clock_arrival $edge,$lane [ps [$setup_path target_clk_delay]]
      }
      set setup [margin_text $setup_path tx_setup "bit [get_full_name $port] $edge setup"]
      set hold [margin_text [worst_path -through $port -${edge}_to $clock -path_delay min] tx_hold "bit [get_full_name $port] $edge hold"]
      append line [format " %-4s %s %s" $edge $setup $hold]
    }
    puts "$line  [expr {$failures == $bad_before ? "PASS" : "FAIL"}]"
  }
}

# LANE-TO-LANE SKEW
# The largest difference between a pin of one lane and a pin of the other on
# the same edge, data pins and forwarded clocks taken apart
puts ""
set lane_skew 0
foreach edge {rise fall} {
  if {![dict exists $data_arrival $edge,0] || ![dict exists $data_arrival $edge,1]} {
    puts "lane skew $edge: no TX paths"
    incr failures
    continue
  }
  set data0 [lsort -real [dict get $data_arrival $edge,0]]
  set data1 [lsort -real [dict get $data_arrival $edge,1]]
  set data_skew [expr {max([lindex $data0 end] - [lindex $data1 0], [lindex $data1 end] - [lindex $data0 0])}]
  set clock_skew [expr {abs([lindex [dict get $clock_arrival $edge,0] 0] - [lindex [dict get $clock_arrival $edge,1] 0])}]
  puts [format "lane skew %-4s data %6.1f ps, forwarded clocks %6.1f ps" $edge $data_skew $clock_skew]
  set lane_skew [expr {max($lane_skew, $data_skew, $clock_skew)}]
}
if {$lane_skew > $lane_skew_limit} {
  incr failures
}

# HOST PORTS
# Worst slack of every host port, for the model check only
foreach port [get_ports {s_axis_* m_axis_*}] {
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach check {max min} name {setup hold} {
    set path [worst_path $through $port -path_delay $check]
    if {$path ne {}} {
      puts $figures [format "port %s %s %.2f" [get_full_name $port] $name [ps [$path slack]]]
    }
  }
}

# The core_clk register that the host port delays count from
set host_clock [at_mean_arrival core_clk]
if {[llength $host_clock] == 4} {
  set reference [lindex $host_clock end]
  puts $figures [format "reference core_clk %s late %.2f early %.2f" [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}
close $figures

# TX LANE FIGURES
# The model writer leaves out every pin that a clock reaches, which holds for
# the forwarded clocks and, through the select of each output mux, for the TX
# data. Their arrivals are measured here at three loads, and
# scripts/model_tx_arcs.py adds them to the hand-off model. A data bit is launched by
# the tx_lclk edge that switches its output mux, and the figures of each edge
# are kept apart, because a rising select and a falling one take different
# paths through the mux.
proc tx_picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set tx_ports [get_ports {tx0_data* tx1_data* tx_lclk0 tx_lclk1}]
set divider_pin [get_pins u_tx_clock_gen.u_lclk_mux.u_mux/Y]
set figures [open $work_dir/tx_figures_$corner.txt w]
set divider_figures {}
foreach {transition edge_time} {rise 0 fall 800} {
  foreach side {max min} early_late {late early} {
    set delay [tx_picoseconds [expr {([get_property $divider_pin arrival_${side}_$transition] - $edge_time) * 1e-12}]]
    set slew [format %.2f [get_property $divider_pin slew_${side}_$transition]]
    dict set divider_figures $transition,$early_late [list $delay $slew]
    puts $figures "divider $transition $early_late $delay $slew"
  }
}

# Setup against a forwarded clock edge pairs it with the data launched 400 ps
# before it, and hold with the data launched 400 ps after it. The setup paths
# give the late figures and the hold paths the early ones. Each figure counts
# from the divider output at that launch, whether the path starts at the mux
# select or at a data register, so that the model gives every check its flat
# slack. A launch is the last core_clk rising edge before the arrival, and
# its tx_lclk edge must be the one that the check pairs.
foreach load {2 10 40} {
  set_load $load $tx_ports
  foreach lane {0 1} {
    set forwarded [get_clocks tx_lclk$lane]
    for {set bit 0} {$bit < 16} {incr bit} {
      set port [get_ports "tx${lane}_data\[$bit\]"]
      foreach check {max min} {
        foreach capture {rise fall} {
          if {$check eq "max"} {
            set launch [expr {$capture eq "rise" ? "rise" : "fall"}]
            set early_late late
          } else {
            set launch [expr {$capture eq "rise" ? "fall" : "rise"}]
            set early_late early
          }
          set divider_delay [lindex [dict get $divider_figures $launch,$early_late] 0]
          foreach transition {rise fall} {
            set path_end [lindex [find_timing_paths -${transition}_through $port -${capture}_to $forwarded -path_delay $check] 0]
            if {$path_end eq ""} {
              error "no $check path from [get_full_name $port] $transition to tx_lclk$lane $capture"
            }
            set arrival [expr {[$path_end data_arrival_time] * 1e12}]
            set launch_time [expr {800 * int(floor($arrival / 800))}]
            if {($launch_time % 1600 == 0) != ($launch eq "rise")} {
              error "[get_full_name $port] $transition arrives at $arrival ps, not within 800 ps of a tx_lclk $launch edge"
            }
            set delay [expr {($arrival - $launch_time - $divider_delay) * 1e-12}]
            puts $figures "data [get_full_name $port] $launch $transition $early_late $load [tx_picoseconds $delay] [format %.2f [get_property [sta::get_port_pin_error port $port] slew_${check}_$transition]]"
            if {$bit == 0 && $transition eq "rise"} {
              set clock_side [expr {$check eq "max" ? "min" : "max"}]
              puts $figures "clock tx_lclk$lane $capture [expr {$check eq "max" ? "early" : "late"}] $load [tx_picoseconds [$path_end target_clk_delay]] [format %.2f [get_property [sta::get_port_pin_error port [get_ports tx_lclk$lane]] slew_${clock_side}_$capture]]"
            }
          }
        }
      }
    }
  }
}
close $figures
set_load 10 $tx_ports

# SUMMARY
puts ""
puts [format "summary %s: RX setup %.1f hold %.1f, TX setup %.1f hold %.1f, lane skew %.1f of %d ps" $corner \
  [dict get $worst rx_setup] [dict get $worst rx_hold] [dict get $worst tx_setup] [dict get $worst tx_hold] \
  $lane_skew $lane_skew_limit]
if {$failures > 0} {
  puts "PHY margin $corner: FAIL, $failures negative or missing margins"
  exit 1
}
puts "PHY margin $corner: PASS"
