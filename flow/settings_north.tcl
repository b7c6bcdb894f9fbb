# FLOORPLAN
# The die is 1.4 times as tall as it is wide, with the short edges north and
# south. The outline is frozen like the east one once the netlist gave it.
set die_aspect [expr {1 / 1.4}]
set frozen_core {142.884 198.720}

# Macro places as {role x y}, in um of a 142 x 198 um core and scaled to the
# real one. x is the west edge of the macro, or west or east for a macro
# flush with that core edge, and y its south edge. The TX memories stand in
# the west column and the RX memories in the east one, with the first trace
# bank inside, between the two host units.
unset macro_bands
set plan_core_width 142.0
set plan_core_height 198.0
set macro_columns {
  {descriptors west  10.0}
  {path_config west  98.0}
  {patterns    west 144.0}
  {trace1      east  10.0}
  {counters    east  98.0}
  {expected    east 144.0}
  {trace0      64.0  10.0}
}

# Role, master, instance path pattern, side of the signal pins (W or E).
# Every pin edge faces the logic between the columns.
set sram_roles {
  {trace0       fakeram_256x128 {u_return_checker*trace*0*}        E}
  {trace1       fakeram_256x128 {u_return_checker*trace*1*}        W}
  {path_config  fakeram7_256x32 {u_credit_scheduler*path*}         E}
  {counters     fakeram_256x64  {u_return_checker*count*}          W}
  {patterns     fakeram_256x64  {u_tx_framer*pattern*}             E}
  {expected     fakeram_256x64  {u_return_checker*expect*}         W}
  {descriptors  fakeram_256x128 {u_descriptor_engine*descriptor*}  E}
}

# PINS
# The PHY edge, west to east, is the pin order handed to the SerDes: that of
# the east layout's edge, north to south, turned with it. The pins of the
# north and south edges are on vertical M5 tracks. The test pins take the
# east end of the south edge, under the east column of macros.
set phy_edge north
set host_edge south
set test_edge south
set phy_pin_layer M5
set host_pin_layer M5
set test_pin_layer M5

# POWER GRID
# The 256 x 32 macro of the path configuration stands against the west
# edge, 8.36 um wide, and with M7 pairs every 21.6 um only a VDD strap
# crossed it: its VSS current ran up to 11 um along M6 to the next VSS strap,
# and the VSS drop there read 2.43% against the block's 1.5% (run r31). M7
# pairs every 10.8 um put both nets over every macro.
set m7_strap_pitch 10.8

# SCAN
# The scan pins are at the south edge, so every core_clk chain runs north and
# back. A chain that ended at the north edge missed the scan_out budget by
# 18 ps over 283 um.
set scan_chain_shape loop

# SPARE CELLS
# Three tile columns are mostly macro keep-out. Their clusters go into the
# rows beside the pin channels rather than being left out.
set spare_min_row_share 0.1

# ECO
# Buffers that placement repair put between a TX output register and its
# fixed output logic are taken out on the routed layout.
set unbuffer_tx_outputs 1
# The forwarded clock lag came out between 68 and 86 ps routed in its first
# runs, so the routed database trims it to 70 ps on the router's extraction,
# which read 5 ps under the final extraction.
set trim_tx_lag 1
