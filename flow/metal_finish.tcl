source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/7_metal_connect.odb
source flow/platform.tcl
source tools/stage_timing.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SPLICED WIRES
# The connected database, which holds every other wire as 1.3 left it,
# takes the wires of the ECO's nets from the spliced DEF, statement by
# statement as a DEF reader encodes them. Reading the whole DEF into a new
# database instead changed the supply pins of the abstract.
set channel [open $flow_dir/reports/metal_nets.txt]
set eco_nets {}
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "routed" || [lindex $line 0] eq "branched"} {
    lappend eco_nets [lindex $line 1]
  }
}
close $channel
set channel [open $flow_dir/7_metal_spliced.def]
set spliced [read $channel]
close $channel
set encoder [odb::dbWireEncoder]
foreach name $eco_nets {
  set net [$block findNet $name]
  set pattern "\n    - [string map {[ \\[ ] \\]} $name] "
  set start [string first $pattern $spliced]
  if {$start < 0} {
    utl::error FLW 320 "$name is not in the spliced layout"
  }
  set end [string first ";\n" $spliced $start]
  set entry [string range $spliced $start $end]
  set routed [string first "+ ROUTED " $entry]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$routed < 0} {
    continue
  }
  $encoder begin [odb::dbWire_create $net]
  set statements [regsub -all {\s+} [string range $entry [expr {$routed + 9}] end-1] " "]
  foreach statement [split [string map {" NEW " "\x01"} " $statements"] "\x01"] {
    set words [string trim $statement]
    set layer [$tech findLayer [lindex $words 0]]
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set rest [lrange $words 1 end]
    while {[llength $rest] > 0} {
      if {[lindex $rest 0] eq "("} {
        set px [lindex $rest 1]
        set py [lindex $rest 2]
        set x [expr {$px eq "*" ? $x : $px}]
        set y [expr {$py eq "*" ? $y : $py}]
        $encoder addPoint $x $y
        set rest [lrange $rest 4 end]
      } elseif {[lindex $rest 0] eq "RECT"} {
        $encoder addRect {*}[lrange $rest 2 5]
        set rest [lrange $rest 7 end]
      } else {
        set via [$tech findVia [lindex $rest 0]]
        if {$via == "NULL"} {
          utl::error FLW 321 "$name: cannot read '[lindex $rest 0]' in its wires"
        }
        $encoder addTechVia $via
        set rest [lrange $rest 1 end]
      }
    }
  }
  $encoder end
}
utl::info FLW 322 "wires of [llength $eco_nets] nets taken from the spliced layout"

# RULES ON THE SPLICED WIRES
# The router counts what breaks the rules in the layout as it stands and
# changes nothing.
detailed_route -check_only -output_drc $flow_dir/reports/metal_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/metal_antenna.rpt
check_placement -verbose

# FINAL DATABASE
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
utl::info FLW 90 "6_final from 7_metal_spliced"

# PARASITICS AND TIMING
define_flow_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef

report_worst_slack -max -digits 1 > $flow_dir/reports/final_summary.rpt
report_worst_slack -min -digits 1 >> $flow_dir/reports/final_summary.rpt
report_tns -digits 1 >> $flow_dir/reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/final_summary.rpt
file delete $flow_dir/reports/final_timing.rpt
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 1 -digits 1 >> $flow_dir/reports/final_timing.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 1 -digits 1 >> $flow_dir/reports/final_timing.rpt
}

# PATHS OF THE ECO
# Setup and hold at both corners through every pin that the ECO moved.
set channel [open $flow_dir/reports/metal_nets.txt]
set pins {}
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "moved"} {
    lappend pins [string map {[ \\[ ] \\]} [lindex $line 1]]
  }
}
close $channel
file delete $flow_dir/reports/metal_paths.rpt
foreach pin $pins {
  foreach scene {slow fast} {
    foreach delay {max min} {
      report_checks -scenes $scene -path_delay $delay -through [get_pins $pin] -format end -digits 1 \
        >> $flow_dir/reports/metal_paths.rpt
    }
  }
}
