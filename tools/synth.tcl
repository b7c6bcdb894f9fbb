# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

# SETTINGS
# Registers keep their RTL names and values so that the RTL check and the
# equivalence checker can pair them one to one.
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LIBRARIES
# LVT is the base and RVT may stand in where a path has time. The kit cells
# that the wrappers instantiate are RVT. The fakeram views come last since the
# first file sets the units.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]

# Flops must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the
# single-Q x4 flops go. Latches, scan flops and clock gates are never
# inferred. The weak x1p and xp cells are barred as in the layout flow.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*]

# SOURCES
read_rtl -top buteo_tgx {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# The clock muxes, their select inverters and the clock gates are placed by
# hand in the wrappers and must come through unchanged.
set_dont_touch [get_cells -quiet {*.u_mux *.u_select_inv *.u_icg}]

# Keep each reset bypass mux apart from the logic it feeds. Merged into that
# logic, the raw reset pin was left in paths that only other inputs mask, and
# the crossing check took those for unsynchronized resets (out_rise in
# tx_lane).
set_dont_touch [get_nets {core_rst_sync_n tx_rst_sync_n rx0_rst_sync_n rx1_rst_sync_n}]

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 -digits 1 > $out/timing.txt
report_wns -digits 1 >> $out/timing.txt
report_tns -digits 1 >> $out/timing.txt

write_netlist $out/buteo_tgx.v
