source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
# The ECO stage always comes after routing.
set source_stage 6_eco
read_db $flow_dir/$source_stage.odb
source flow/platform.tcl
source tools/stage_timing.tcl

# FILL
# The platform has no metal fill rules, so fill is the filler cells that
# the route stage placed. Every gap is checked filled here.
global_connect
check_placement -verbose

# FINAL DATABASE
# Written ahead of extract_parasitics, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
utl::info FLW 90 "6_final from $source_stage"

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
