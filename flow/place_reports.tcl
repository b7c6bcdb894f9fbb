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

set summary [open $summary_report w]
puts $summary [format "core area              %10.1f um2 (%.3f x %.3f um)" $core_area [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "placed cells           %10d" $placed]
puts $summary [format "cell area              %10.1f um2" $cell_area]
puts $summary [format "tap area               %10.1f um2" $tap_area]
puts $summary [format "SRAM area              %10.1f um2" $sram_area]
puts $summary [format "utilization            %10.1f %%" [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $core_area}]]
puts $summary [format "SLVT cells             %10d (%.1f %%)" $slvt [expr {100.0 * $slvt / max(1, $placed)}]]
puts $summary "\nWorst setup per path group"
close $summary
report_checks -path_delay max -format slack_only -digits 1 >> $summary_report

# Port and scan input delays aside, as they stand after the clock tree
set summary [open $summary_report a]
puts $summary "Worst setup per path group, register to register"
close $summary
report_checks -path_delay max -from [all_registers] -to [all_registers] -format slack_only -digits 1 >> $summary_report
