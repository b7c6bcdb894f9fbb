estimate_parasitics -placement
set timing_report $flow_dir/reports/place_timing.rpt
set summary_report $flow_dir/reports/place_summary.rpt

proc heading {text} {
  set file [open $::timing_report a]
  puts $file "\n$text"
  close $file
}

# WORST SETUP PER CLOCK GROUP
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_wns -digits 1 >> $timing_report

# SCHEDULER LOOP
set scheduler_registers {}
foreach cell [all_registers -cells] {
  if {[string match {u_credit_scheduler[./]*} [get_full_name $cell]]} {
    lappend scheduler_registers $cell
  }
}
if {$scheduler_registers ne {}} {
  heading "Scheduler loop"
  report_checks -path_delay max -from $scheduler_registers -to $scheduler_registers \
    -fields {fanout cap slew} -digits 1 >> $timing_report
}

# HOST AND PHY PORTS
# Setup and hold apart, since hold before the clock tree is only a guide
set port_groups {
  host_inputs  {-from {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast m_axis_tready}}
  host_outputs {-to {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast s_axis_tready}}
  rx_inputs    {-from {rx0_data* rx1_data*}}
  tx_outputs   {-to {tx0_data* tx1_data* tx_lclk0 tx_lclk1}}
}
foreach {name selection} $port_groups {
  lassign $selection direction patterns
  foreach check {max min} {
    heading "Ports $name, [expr {$check eq "max" ? "setup" : "hold"}]"
    report_checks -path_delay $check $direction [get_ports $patterns] -digits 1 >> $timing_report
  }
}

# CELL COUNTS AND UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    incr placed
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}

# SLACK BY CLOCK
# Ends are sorted by their capture clock. Scan inputs and the forwarded
# clock outputs count in the first table, so the second, register to
# register, is the one that placement can be judged by.
proc slack_by_clock {args} {
  set result [dict create]
  foreach path [find_timing_paths -path_delay max -endpoint_path_count 1 {*}$args] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} {
      continue
    }
    set name [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $result $name]} {
      dict set result $name [list $slack 0.0 0]
    }
    lassign [dict get $result $name] worst total failing
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set result $name [list [expr {min($worst, $slack)}] $total $failing]
  }
  return $result
}

proc merge_slacks {worst failing} {
  set result [dict create]
  dict for {name entry} $worst {
    set total 0.0
    set count 0
    if {[dict exists $failing $name]} {
      lassign [dict get $failing $name] - total count
    }
    dict set result $name [list [lindex $entry 0] $total $count]
  }
  return $result
}

set all_paths [merge_slacks [slack_by_clock -group_path_count 1] \
  [slack_by_clock -group_path_count 100000 -slack_max 0]]
set register_paths [merge_slacks \
  [slack_by_clock -from [all_registers] -to [all_registers] -group_path_count 1] \
  [slack_by_clock -from [all_registers] -to [all_registers] -group_path_count 100000 -slack_max 0]]

set scheduler_slack {}
if {$scheduler_registers ne {}} {
  set path [find_timing_paths -path_delay max -from $scheduler_registers -to $scheduler_registers]
  set scheduler_slack [get_property $path slack]
}

# SUMMARY
set summary [open $summary_report w]
puts $summary [format "core area              %10.1f um2 (%.3f x %.3f um)" $core_area [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "placed cells           %10d" $placed]
puts $summary [format "cell area              %10.1f um2" $cell_area]
puts $summary [format "tap area               %10.1f um2" $tap_area]
puts $summary [format "SRAM area              %10.1f um2" $sram_area]
puts $summary [format "utilization            %10.1f %%" [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $core_area}]]
puts $summary [format "SLVT cells             %10d (%.1f %%)" $slvt [expr {100.0 * $slvt / max(1, $placed)}]]
if {$scheduler_slack ne {}} {
  puts $summary [format "scheduler loop slack   %10.1f ps" $scheduler_slack]
}

foreach {title table} [list "All paths" $all_paths "Register to register" $register_paths] {
  puts $summary "\n$title"
  puts $summary [format "%-12s %10s %10s %8s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach name [lsort [dict keys $table]] {
    lassign [dict get $table $name] worst total failing
    puts $summary [format "%-12s %10.1f %10.1f %8d" $name $worst $total $failing]
  }
}
close $summary
