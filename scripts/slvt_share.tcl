source flow/settings.tcl

set layout_file [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/flow/final.def"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : $slvt_share_limit}]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $layout_file

# CELL COUNT BY THRESHOLD VOLTAGE
# Taps, fill and decap are physical cells only and are left out of both counts.
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    puts "FAIL  $name has no threshold voltage in its name"
    exit 1
  }
  dict incr counts $vt
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL  no standard cells in $layout_file"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s  SLVT share %.1f %% of at most %.1f %%" $verdict [expr {100 * $share}] [expr {100 * $limit}]]
if {$verdict eq "FAIL"} {
  exit 1
}
