source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
read_db $flow_dir/1_floorplan.odb
source flow/platform.tcl
source tools/stage_timing.tcl
set_dont_use $dont_use_cells
read_sdc $::env(SDC)
set_flow_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own ahead of the pin
# registers, which are placed with it. Clock and constant inputs are left
# out, and so are the scan ports, which the chains only reach later.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_port_buffer

# I/O REGISTERS
source flow/io_registers.tcl

# GLOBAL PLACEMENT
# The target density is the cells' share of the free rows plus a margin, so
# that the placer spreads them to the planned utilization.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set density [expr {min(0.95, $cell_area / $row_area + $placement_density_margin)}]
utl::info FLW 40 [format "cells fill %.3f of the rows, placement density %.3f" [expr {$cell_area / $row_area}] $density]

set_placement_padding -global -left $global_padding_sites -right $global_padding_sites
global_placement -timing_driven -density $density

source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
set_placement_padding -global -left $detail_padding_sites -right $detail_padding_sites
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $flow_dir/2_place.odb
write_def $flow_dir/2_place.def

# REPORTS
source flow/place_reports.tcl
