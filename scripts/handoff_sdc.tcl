source flow/settings.tcl

set mode $::env(MODE)
set layout_file $::env(LAYOUT)
set spef_file $::env(SPEF)
set out_file $::env(OUT)
set sdc_file constraints/$mode.sdc

# LAYOUT AT BOTH CORNERS
if {[string match *.odb $layout_file]} {
  read_db $layout_file
  source flow/platform.tcl
} else {
  source flow/platform.tcl
  read_def $layout_file
}
define_flow_corners
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}

# SIGN-OFF CONSTRAINTS
# at_mean_arrival picks its reference pins while the constraints are read,
# with both corners loaded, and keeps each choice in ::clock_arrival::chosen.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {![array exists ::clock_arrival::chosen]} {
  error "$sdc_file: at_mean_arrival recorded no reference pin"
}
set reference_pins [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.+)$} $key -> clock pin
  if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
    error "$sdc_file: at_mean_arrival chose both [dict get $reference_pins $clock] and $pin for $clock"
  }
  dict set reference_pins $clock $pin
}

# CORE CLOCK REFERENCE
# Sign-off times each corner alone, and there at_mean_arrival takes the
# register whose arrival, midway between early and late, is nearest that
# corner's mean. One file for both corners must name one pin, and the port
# checks read its late arrival for one side and its early one for the other.
# Behind a clock gate the spread between the two is wider, and the register
# nearest the mean at both corners at once came out 1.24 ps off each
# corner's own register on both sides. The register whose early and late
# arrivals are nearest those of each corner's own register is used instead.
proc corner_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$clock eq "core_clk" && $edge eq "rise"} {
        dict set found $corner $side $time
      }
    }
  }
  return $found
}

lassign [::clock_arrival::measure core_clk] clock_name register_latencies corner_means
set register_arrivals [dict create]
dict for {pin corners} $register_latencies {
  set arrivals [corner_arrivals $pin]
  if {[dict size $arrivals] == [dict size $corner_means]} {
    dict set register_arrivals $pin $arrivals
  }
}
set corner_targets [dict create]
dict for {corner mean} $corner_means {
  set best {}
  dict for {pin arrivals} $register_arrivals {
    set middle [expr {([dict get $arrivals $corner min] + [dict get $arrivals $corner max]) / 2}]
    if {$best eq {} || abs($middle - $mean) < [lindex $best 0]} {
      set best [list [expr {abs($middle - $mean)}] [dict get $arrivals $corner]]
    }
  }
  dict set corner_targets $corner [lindex $best 1]
}
set best {}
dict for {pin arrivals} $register_arrivals {
  set off 0.0
  dict for {corner target} $corner_targets {
    foreach side {min max} {
      set off [expr {max($off, abs([dict get $arrivals $corner $side] - [dict get $target $side]))}]
    }
  }
  if {$best eq {} || $off < [lindex $best 0]} {
    set best [list $off [get_full_name $pin]]
  }
}
dict set reference_pins core_clk [lindex $best 1]
puts [format "core_clk reference %s, early and late within %.2f ps of each corner's own register" \
  [lindex $best 1] [expr {[lindex $best 0] * 1e12}]]

# The names are written as they are, brackets included, so each must find
# its own pin again.
dict for {clock pin} $reference_pins {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1 || [get_full_name $found] ne $pin} {
    error "reference pin $pin of $clock does not find itself by name"
  }
  puts [format "%-10s %s" $clock $pin]
}

# INLINED CONSTRAINTS
# Project files are inlined where they are sourced. The file that defines
# at_mean_arrival belongs to the sign-off command and its line is dropped.
proc inline {file} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set text {}
  foreach line $lines {
    if {![regexp {^\s*source\s+(.+?)\s*$} $line -> argument]} {
      lappend text $line
      continue
    }
    set script [info script]
    info script $file
    set target [subst $argument]
    info script $script
    set channel [open $target]
    set content [read $channel]
    close $channel
    if {[regexp {\mproc\s+(::)?at_mean_arrival\M} $content]} {
      continue
    }
    if {[file pathtype $target] ne "relative"} {
      error "$file sources $target, which is not a project file"
    }
    lappend text {*}[inline $target]
  }
  return $text
}
set body [join [inline $sdc_file] \n]
regsub -all {\[at_mean_arrival } $body {[at_reference_pin } body
foreach word {at_mean_arrival mean_clock_arrival clock_arrival {info script}} {
  if {[string first $word $body] >= 0} {
    error "$sdc_file still uses $word after inlining"
  }
}

# GENERATED FILE
set reference_table {}
dict for {clock pin} $reference_pins {
  append reference_table [format "        %-9s %s\n" $clock [list $pin]]
}
set channel [open $out_file w]
puts $channel "# Generated by scripts/handoff_sdc.tcl from $sdc_file and the"
puts $channel "# signed-off layout ([file tail $layout_file], [file tail $spef_file]). Do not edit."
puts $channel "# Changes go into the constraints, and the file is generated again."
puts $channel ""
puts $channel "# PORT CLOCK REFERENCES"
puts $channel "# Register clock pin whose early and late arrivals at the slow and fast"
puts $channel "# corners of the signed-off layout are nearest those of the register that"
puts $channel "# sign-off takes at each corner. The port delays count from it."
puts $channel "proc at_reference_pin {clock} {"
puts $channel "    set pins {"
puts -nonewline $channel $reference_table
puts $channel "    }"
puts $channel "    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$pins \$clock\]\]\]"
puts $channel "}"
puts $channel ""
puts $channel $body
close $channel
puts "written $out_file"
