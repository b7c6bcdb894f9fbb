proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set corner [setting CORNER slow]
set model_file [setting MODEL build/handoff/views/buteo_tgx_$corner.lib]
set lef_file [setting LEF build/handoff/views/buteo_tgx.lef]
set flat_file [setting FLAT build/own/phy/margins_$corner.txt]
set derate_file [setting DERATES constraints/environment.sdc]
set work_dir [setting WORK_DIR build/own/model]
set tolerance 2.0
set rx_window 260
set tx_window 250
set half_period 800
file mkdir $work_dir

# CHIP TOP
# One instance of the block, with every pin of the abstract brought out to a
# chip port of the same name
set channel [open $lef_file]
set lef [read $channel]
close $channel
set buses {}
set bits {}
foreach {line name direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} $lef] {
  if {$use ne "SIGNAL"} {
    continue
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set base $name
    set index ""
  }
  dict set buses $base [string tolower $direction]
  if {$index ne ""} {
    dict lappend bits $base $index
  }
}
set chip [open $work_dir/chip.v w]
puts $chip "module chip ([join [dict keys $buses] {, }]);"
dict for {base direction} $buses {
  set range ""
  if {[dict exists $bits $base]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:0\] "
  }
  puts $chip "  $direction $range$base;"
}
puts $chip "  buteo_tgx u_block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
puts $chip "endmodule"
close $chip

# MODEL AND THE DRIVING CELL
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_code [dict get {slow SS fast FF} $corner]
read_liberty [glob $liberty_dir/asap7sc7p5t_INVBUF_RVT_${corner_code}_nldm_*.lib*]
read_liberty $model_file
read_verilog $work_dir/chip.v
link_design chip

# FLAT FIGURES
# The per-bit report of the flat layout at this corner, with the host port
# slacks and the core_clk register that the host budgets count from
set flat {}
set reference {}
set channel [open $flat_file]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  switch -regexp -matchvar fields -- $line {
    {^bit (\S+) (rise|fall) (setup|hold) (-?[0-9.]+)$} {
      dict set flat "[lindex $fields 1] [lindex $fields 2] [lindex $fields 3]" [lindex $fields 4]
    }
    {^port (\S+) (setup|hold) (-?[0-9.]+)$} {
      dict set flat "[lindex $fields 1] [lindex $fields 2]" [lindex $fields 3]
    }
    {^reference core_clk (\S+) late (-?[0-9.]+) early (-?[0-9.]+)$} {
      set reference [lrange $fields 1 3]
    }
    default {
      error "unreadable line in $flat_file: $line"
    }
  }
}
close $channel
if {[llength $reference] != 3} {
  error "$flat_file names no core_clk reference register"
}
lassign $reference reference_pin reference_late reference_early

# CHIP CONSTRAINTS
# The hand-off constraints at the block's pins.
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_generated_clock -name tx_lclk -source [get_ports core_clk] -edges {1 3 5} [get_pins u_block/tx_lclk]
create_generated_clock -name tx_lclk0 -source [get_ports core_clk] -edges {2 4 6} [get_ports tx_lclk0]
create_generated_clock -name tx_lclk1 -source [get_ports core_clk] -edges {2 4 6} [get_ports tx_lclk1]
create_clock -name rx_lclk0 -period 1600 [get_ports rx_lclk0]
create_clock -name rx_lclk1 -period 1600 [get_ports rx_lclk1]
set_clock_uncertainty -setup 48 [get_clocks {tx_lclk tx_lclk0 tx_lclk1 rx_lclk0 rx_lclk1}]
set_clock_uncertainty -hold 8 [get_clocks {tx_lclk tx_lclk0 tx_lclk1 rx_lclk0 rx_lclk1}]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The model's delay arcs are nominal: the writer takes the block's cell and
# wire derates out of each clock-to-output arc, as model_tx_arcs.py does for
# the TX arcs, and leaves them in the setup and hold arcs. The chip applies
# the block's on-chip-variation derates to its cells, the model among them,
# as the flat timing does. They are read from the block's constraints: every
# set_timing_derate line there that names no objects, and nothing else.
set derates 0
set channel [open $derate_file]
foreach line [split [read $channel] "\n"] {
  if {![string match set_timing_derate* $line]} {
    continue
  }
  if {![regexp {^set_timing_derate -(early|late) ([0-9.]+) -(cell_delay|net_delay)(\s+\[.*)?$} $line -> side factor kind objects]} {
    error "unreadable derate in $derate_file: $line"
  }
  if {$objects ne ""} {
    continue
  }
  set_timing_derate -$side $factor -$kind
  puts "derate      -$side $factor -$kind"
  incr derates
}
close $channel
if {$derates != 4} {
  error "$derate_file gives $derates of the 4 global derates (early and late, cells and wires)"
}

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

# The host budgets count from the clock arrival at the reference register,
# which the flat figures give at this corner. The flat timing takes the
# reference register's late arrival for setup and its early one for hold, at
# inputs and outputs alike, and no credit for a clock path that the reference
# register shares with the launch or capture register.
set host_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast m_axis_tready}]
set host_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set_input_delay -clock core_clk -max [expr {520 + $reference_late}] $host_inputs
set_input_delay -clock core_clk -min $reference_early $host_inputs
set_output_delay -clock core_clk -max [expr {520 - $reference_late}] $host_outputs
set_output_delay -clock core_clk -min [expr {-$reference_early}] $host_outputs

puts "model       $model_file"
puts "flat        $flat_file"
puts "corner      $corner"
puts "reference   $reference_pin, late $reference_late ps, early $reference_early ps"

# COMPARISON
proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
}

set failures 0
set compared 0
set largest 0.0
proc compare {key path} {
  global flat failures compared largest tolerance
  if {![dict exists $flat $key]} {
    # A constant output has no path in either view
    if {$path eq ""} {
      return [format "%-34s flat    none  model    none          PASS" $key]
    }
    incr failures
    return [format "%-34s flat    none  model %7.2f          FAIL" $key [expr {[$path slack] * 1e12}]]
  }
  incr compared
  set flat_slack [dict get $flat $key]
  if {$path eq ""} {
    incr failures
    return [format "%-34s flat %7.2f  model none  FAIL" $key $flat_slack]
  }
  set model_slack [expr {[$path slack] * 1e12}]
  set difference [expr {$model_slack - $flat_slack}]
  set largest [expr {max($largest, abs($difference))}]
  set verdict PASS
  if {abs($difference) > $tolerance} {
    incr failures
    set verdict FAIL
  }
  return [format "%-34s flat %7.2f  model %7.2f  %+6.2f  %s" $key $flat_slack $model_slack $difference $verdict]
}

puts ""
puts "item                               slack (ps)"
foreach lane {0 1} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set port [get_ports "rx${lane}_data\[$bit\]"]
    foreach edge {rise fall} {
      foreach check {max min} name {setup hold} {
        puts [compare "rx${lane}_data\[$bit\] $edge $name" [worst_path -from $port -${edge}_to [get_clocks rx_lclk$lane] -path_delay $check]]
      }
    }
  }
}
foreach lane {0 1} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set port [get_ports "tx${lane}_data\[$bit\]"]
    foreach edge {rise fall} {
      foreach check {max min} name {setup hold} {
        puts [compare "tx${lane}_data\[$bit\] $edge $name" [worst_path -through $port -${edge}_to [get_clocks tx_lclk$lane] -path_delay $check]]
      }
    }
  }
}
foreach port [concat $host_inputs $host_outputs] {
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach check {max min} name {setup hold} {
    puts [compare "[get_full_name $port] $name" [worst_path $through $port -path_delay $check]]
  }
}

# Every flat figure must have been compared
set expected [dict size $flat]
puts ""
if {$compared != $expected} {
  puts "the flat figures hold $expected items and $compared of them were compared"
  incr failures
}
puts [format "model check %s: %d items, largest difference %.2f ps of %.1f" $corner $compared $largest $tolerance]
if {$failures > 0} {
  puts "model check $corner: FAIL, $failures items"
  exit 1
}
puts "model check $corner: PASS"
