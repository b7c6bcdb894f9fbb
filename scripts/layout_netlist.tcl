source flow/settings.tcl

set layout_file $::env(LAYOUT)
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $layout_file
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
