# One clock gate held closed, so that the timer passes no clock to the
# registers behind it. The clock report must fail on that gate.
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  lappend gates [list [get_full_name $cell] $cell]
}
set stopped_gate [lindex [lsort -index 0 $gates] 0]
foreach pin [get_pins -of_objects [lindex $stopped_gate 1]] {
  if {[get_property $pin lib_pin_name] eq "ENA"} {
    set_case_analysis 0 $pin
  }
}
puts "clock gate held closed: [lindex $stopped_gate 0]"
