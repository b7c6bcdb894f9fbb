source flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set corner $::env(CORNER)
set mode $::env(MODE)
set layout_file $::env(LAYOUT)
set spef_file $::env(SPEF)
set handoff_sdc $::env(SDC)
set work_dir [setting WORK_DIR build/handoff/check]
set original [setting ORIGINAL 0]    ;# set in the session that reads the sign-off constraints
set original_results $work_dir/original_${mode}_$corner.tcl
set original_log $work_dir/original_${mode}_$corner.log
file mkdir $work_dir

# TOLERANCES
# In ps. A path that starts or ends at a port may move by up to 1 ps. Until
# release 1.2 the generated file held one reference pin for both corners,
# and on the 1.2 layout the largest gap was 0.94 ps, on host port paths at
# the slow corner. Each file now holds its own corner's pins.
set tolerance 0.1
set port_tolerance 1.0

# LAYOUT AT ONE CORNER
if {[string match *.odb $layout_file]} {
  read_db $layout_file
  source flow/platform.tcl
} else {
  source flow/platform.tcl
  read_def $layout_file
}
if {$corner eq "fast"} {
  foreach file [corner_libraries fast] {
    if {![string match *fakeram* $file]} {
      read_liberty $file
    }
  }
}
define_scene $corner -liberty [corner_libraries $corner]
read_spef $spef_file

# CONSTRAINTS
if {$original} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
} else {
  if {[catch {read_sdc $handoff_sdc} message]} {
    puts "FAIL  $handoff_sdc: $message"
    puts "handoff SDC $mode $corner: FAIL"
    exit 1
  }
  if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    puts "FAIL  $handoff_sdc loads the sign-off command's SDC procedures"
    puts "handoff SDC $mode $corner: FAIL"
    exit 1
  }
}
set_propagated_clock [all_clocks]

# MEASUREMENTS
# Each item is a list of times in ps, or for a slack the worst slack and
# whether that path starts or ends at a port.
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {$ends eq {}} {
    return {}
  }
  set end [lindex $ends 0]
  set pins [[$end path] pins]
  set at_port [expr {[[lindex $pins 0] is_top_level_port] || [[lindex $pins end] is_top_level_port]}]
  return [list [ps [$end slack]] $at_port]
}

set results [dict create]
set unconstrained 0
foreach warning [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  incr unconstrained [expr {[llength $warning] - 1}]
}
dict set results "unconstrained endpoints" $unconstrained

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}

foreach check {setup hold} delay {max min} {
  foreach group [sta::path_group_names] {
    dict set results "$check group $group" [worst_slack -path_group [list $group] -path_delay $delay]
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set results "$check from $name" [worst_slack -from $clock -path_delay $delay]
    dict set results "$check to $name" [worst_slack -to $clock -path_delay $delay]
  }

  # A port whose delay is lost need not hold the worst path of any group.
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    dict set results "$check port $name" [worst_slack $side $port -path_delay $delay]
  }
}

# Generated clocks have their waveforms once timing has been updated.
foreach clock [all_clocks] {
  dict set results "clock [get_name $clock]" [lmap time [list [$clock period] {*}[$clock waveform]] {ps $time}]
}

if {$original} {
  set channel [open $original_results w]
  puts $channel $results
  close $channel
  exit 0
}

# SIGN-OFF CONSTRAINTS
# The same items are measured in a session of their own, because the
# generated file must be read where at_mean_arrival was never defined.
file delete $original_results
set ::env(ORIGINAL) 1
set failed [catch {exec [info nameofexecutable] -no_splash -exit [info script] >& $original_log}]
unset ::env(ORIGINAL)
if {$failed || ![file exists $original_results]} {
  puts "FAIL  session with constraints/$mode.sdc, see $original_log"
  puts "handoff SDC $mode $corner: FAIL"
  exit 1
}

# COMPARISON
set channel [open $original_results]
set expected [read $channel]
close $channel

puts ""
puts [format "%-5s %-30s %10s %10s  (ps, generated against constraints/%s.sdc)" "" item generated original $mode]
set failures 0
foreach item [lsort -unique [concat [dict keys $expected] [dict keys $results]]] {
  set got [expr {[dict exists $results $item] ? [dict get $results $item] : "missing"}]
  set want [expr {[dict exists $expected $item] ? [dict get $expected $item] : "missing"}]
  set limit $tolerance
  if {[lindex $item 0] in {setup hold}} {
    if {[lindex $got 1] == 1 || [lindex $want 1] == 1} {
      set limit $port_tolerance
    }
    # The slack, or none where no path is timed
    set got [lindex [concat $got none] 0]
    set want [lindex [concat $want none] 0]
  }
  set passed [expr {[llength $got] == [llength $want]}]
  foreach a $got b $want {
    if {[string is double -strict $a] && [string is double -strict $b]} {
      set passed [expr {$passed && abs($a - $b) <= $limit}]
    } else {
      set passed [expr {$passed && $a eq $b}]
    }
  }
  if {!$passed} {
    incr failures
  }
  puts [format "%-5s %-30s %10s %10s" [expr {$passed ? "PASS" : "FAIL"}] $item [join $got] [join $want]]
}

puts ""
if {$failures > 0} {
  puts "handoff SDC $mode $corner: FAIL, $failures items differ"
  exit 1
}
puts "handoff SDC $mode $corner: PASS"
