set platform_dir $::env(FLOW_HOME)/platforms/asap7

# TECHNOLOGY AND CELLS
# A stage that starts from a saved database has them already.
if {[[ord::get_db] getTech] == "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# SLOW CORNER LIBERTY
set liberty_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_*_SS_nldm_220122 SIMPLE_*_SS_nldm_211120 AO_*_SS_nldm_211120 OA_*_SS_nldm_211120 SEQ_*_SS_nldm_220123} {
    set pattern asap7sc7p5t_[string map [list * $vt] $group].lib*
    foreach file [glob $liberty_dir/$pattern] {
      read_liberty $file
    }
  }
}
foreach macro $sram_masters {
  read_liberty $liberty_dir/$macro.lib
}

# PARASITICS
proc set_flow_rc {} {
  source $::platform_dir/setRC.tcl
  # Clock wires are estimated on M5, where the tree is routed, not at the platform's average.
  set_wire_rc -clock -layer M5
}
