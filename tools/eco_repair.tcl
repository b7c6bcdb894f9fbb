# Repair for an ECO in the layout tool. Its repair moves cells, clones gates
# and changes the clock tree to close a near miss unless told not to, so
# these calls keep every placed cell where it is; the caller marks what may
# change.

proc eco_repair_placed {setup_margin hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}

# On the routed design: repair on extracted parasitics, route and extract
# again, and undo a round that makes things worse
proc eco_repair_routed {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
    -extract_args $extract_args \
    -repair_args {-skip_cell_moves -skip_last_gasp -skip_gate_cloning} -hold_args {-skip_cell_moves} \
    -route_args $route_args
}
