# The hand-off model's host items against the flat timing, arc by arc, at one
# corner. The same script runs in the layout tool, whose model writer makes
# the hand-off model, and in the timing tool of the flat figures, on the same
# layout, parasitics and constraints (those that the model is written with),
# so that the two reports can be laid side by side.
#
# It reports the worst hold path from m_axis_tready and the paths to each
# register in ENDPOINTS, the delay calculation of every cell arc on them, and
# the late and early arrival at every host output with the clock pin's edge
# taken as ideal, as the model writer takes it.

source flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set layout_file [setting LAYOUT build/flow/final.def]
set spef_file [setting SPEF build/flow/6_final.spef]
set sdc_file [setting SDC build/handoff/model_sdc/func.sdc]
set corner [setting CORNER slow]
set endpoints [setting ENDPOINTS {}]
set port_name [setting PORT m_axis_tready]
set work_dir [setting WORK_DIR build/own/model_diagnosis]
file mkdir $work_dir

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
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

puts "layout      $layout_file"
puts "parasitics  $spef_file"
puts "constraints $sdc_file"
puts "corner      $corner"

set port [get_ports $port_name]
if {[llength $port] != 1} {
  error "no port $port_name"
}
set format {-format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2}

# Every cell arc of a path, input pin to output pin, from the path's pins as
# the JSON form of the report lists them
proc cell_arcs {args} {
  set file [file join $::work_dir path.json]
  report_checks {*}$args -format json > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {"source_path": \[(.*?)\]} $text -> source]} {
    error "no source path in the JSON report of $args"
  }
  set arcs {}
  set previous {}
  foreach {-> pin} [regexp -all -inline {"pin": "([^"]+)"} $source] {
    if {$previous ne {} && [string first / $pin] > 0 && [string first / $previous] > 0} {
      if {[string range $previous 0 [string last / $previous]] eq [string range $pin 0 [string last / $pin]]} {
        lappend arcs [list $previous $pin]
      }
    }
    set previous $pin
  }
  if {$arcs eq {}} {
    error "no cell arc on the path of $args"
  }
  return $arcs
}

proc report_path_arcs {args} {
  foreach arc [cell_arcs {*}$args] {
    lassign $arc from to
    puts "arc $from -> $to"
    report_dcalc -from [get_pins $from] -to [get_pins $to] -min -digits 3
  }
}

set worst [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
if {$worst eq {}} {
  error "no hold path from $port_name"
}
puts "\nWORST HOLD PATH FROM $port_name: [get_full_name [[lindex $worst 0] pin]]"
report_checks -from $port -path_delay min {*}$format
report_path_arcs -from $port -path_delay min

foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  if {[llength $pin] != 1} {
    error "no pin $endpoint"
  }
  set path [find_timing_paths -from $port -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {$path eq {}} {
    error "no hold path from $port_name to $endpoint"
  }
  puts "\nHOLD PATH FROM $port_name TO $endpoint"
  report_checks -from $port -to $pin -path_delay min {*}$format
  report_path_arcs -from $port -to $pin -path_delay min
}

# Host output arrivals from an ideal edge at the clock pin, in ps
puts ""
foreach output [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}] {
  # The timing tool keeps arrivals on the port's pin, the layout tool on the port
  if {[info commands sta::get_port_pin_error] ne ""} {
    set object [sta::get_port_pin_error port $output]
  } else {
    set object $output
  }
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set value none
    }
    lappend arrivals $value
  }
  puts "output [get_full_name $output] late [lrange $arrivals 0 1] early [lrange $arrivals 2 3]"
}
puts "\nmodel diagnosis $corner: done"
