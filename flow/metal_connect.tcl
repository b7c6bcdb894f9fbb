source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
read_db $::env(START_DIR)/6_final.odb
source flow/platform.tcl
set block [ord::get_db_block]

# CONNECTIONS
# Each pin leaves the net that it is on for the one that the list gives.
# Spares and their tie nets are dont_touch, which is lifted only while a
# pin moves.
set before [dict create]
set after [dict create]
set moved {}
set channel [open $::env(CONNECTIONS)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 300 "instance $inst_name is not in the layout"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL"} {
    utl::error FLW 301 "$inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    dict set after $net_name new
  } elseif {![dict exists $after $net_name]} {
    dict set after $net_name gained
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    dict set before [$old getName] lost
  }
  set touched [list $inst $net]
  if {$old != "NULL"} {
    lappend touched $old
  }
  set kept {}
  foreach object $touched {
    lappend kept [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $touched state $kept {
    $object setDoNotTouch $state
  }
  lappend moved "$inst_name/$pin_name [expr {$old == "NULL" ? "-" : [$old getName]}] $net_name"
}
close $channel

# NETS TO ROUTE
# A net that lost a pin loses its wires and is routed again whole, like a
# new net. A net that only gained pins keeps its wires, and the router adds
# a branch to each new pin.
set routed {}
set branched {}
foreach {name kind} $after {
  if {$kind eq "new"} {
    lappend routed $name
  }
}
foreach {name kind} $before {
  lappend routed $name
}
set routed [lsort -unique $routed]
foreach {name kind} $after {
  if {$kind eq "gained" && [lsearch -exact $routed $name] < 0} {
    lappend branched $name
  }
}
foreach name $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set channel [open $flow_dir/reports/metal_nets.txt w]
foreach entry $moved {
  puts $channel "moved $entry"
}
foreach name $routed {
  puts $channel "routed $name [llength [[$block findNet $name] getITerms]]"
}
foreach name $branched {
  puts $channel "branched $name [llength [[$block findNet $name] getITerms]]"
}
close $channel
utl::info FLW 302 "[llength $moved] pins moved, [llength $routed] nets to route, [llength $branched] to branch"

write_db $flow_dir/7_metal_connect.odb
write_def $flow_dir/7_metal_connect.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/7_metal_connect.v
