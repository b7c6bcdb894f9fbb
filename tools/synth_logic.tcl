# gatesyn tools/synth_logic.tcl OUT_NETLIST TOP SDC SOURCES..
# Logic of an ECO, mapped with the libraries and cell bars of the block's
# synthesis, against the budget that its SDC gives between the released
# registers.

set out [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]

set_thread_count 4
set_design_rules -same_polarity

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*]

read_rtl -top $top {*}$sources
read_sdc $sdc
synthesize
report_checks -path_count 4 -digits 1 > [file rootname $out].timing.txt
report_cell_usage -flat > [file rootname $out].cells.txt
write_netlist $out
