include = "signoff/buteo_tgx.limits.toml"
name = "buteo_tgx_metal"
# The patched copy of the design that make writes (make metal-source)
design = "build/metal/source/design.json"

[vars]
layout = "build/metal/flow"

[files]
synth = "build/metal/synth/buteo_tgx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# RELEASED LAYOUT
# The ECO starts from the final layout of release 1.3, which make rebuilds
# from the frozen sources in build/flow. Eight spare cells are rewired and
# only the wires and vias on M1 to M3 change, so every cell, the clock tree,
# the pins and every other layer must stand as they were.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change on M1 to M3 and vias V1 and V2, made with spare cells of release 1.3"

# ECO FIGURES
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# BLOCK SHARE OF THE STATIC DROP
# The drops of the chip grid and of the block add, so each takes half of the
# 3% limit of a rail, as the integration notes give.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# STANDARD-CELL POWER
# Release 1.1 takes the standard cells 20% under the 21.27 mW of release 1.0
# on the same workload at SS. The SRAMs are left out, since their figure is
# the fixed macro power plus the kit's models.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.0

[[goal]]
figure = "power_mw"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["m_axis_tkeep"]
reason = "every egress beat is a whole dword, so the interface gives m_axis_tkeep as 4'hF while m_axis_tvalid is high"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx*_elastic_buffer.write_gray*", "u_rx*_elastic_buffer.read_gray*"]
reason = "Gray-coded FIFO pointers of the RX elastic buffers, one bit into each sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx*_elastic_buffer.write_flush", "u_rx*_elastic_buffer.write_ack", "u_rx*_elastic_buffer.flush_request"]
reason = "flush handshake levels of the RX elastic buffers, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_rx*_elastic_buffer.entries*"]
reason = "FIFO words, read into read_word only once the synchronized write pointer shows the entry written"

[[crossing]]
scheme = "synchroniser"
from = ["phy_pll_locked", "phy_rx_detect", "sb_rx"]
reason = "asynchronous PHY status and sideband inputs, each into a sync_cell in link_trainer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a reset_sync in each clock domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# HAND-OFF VIEWS
# The views rebuilt from the ECO layout (make metal-views). The abstract is
# compared with the committed one of release 1.3, which shows it unchanged;
# the pin tables differ from 1.3's only in the layout digest that they
# name, which make metal-pins shows.
[[rebuilt]]
committed = "handoff/buteo_tgx.lef"
built = "build/metal/handoff/views/buteo_tgx.lef"

[[rebuilt]]
committed = "eco/handoff/buteo_tgx_slow.lib"
built = "build/metal/handoff/views/buteo_tgx_slow.lib"

[[rebuilt]]
committed = "eco/handoff/buteo_tgx_fast.lib"
built = "build/metal/handoff/views/buteo_tgx_fast.lib"

[[rebuilt]]
committed = "eco/handoff/func_slow.sdc"
built = "build/metal/handoff/views/func_slow.sdc"

[[rebuilt]]
committed = "eco/handoff/func_fast.sdc"
built = "build/metal/handoff/views/func_fast.sdc"

[[rebuilt]]
committed = "eco/handoff/shift_slow.sdc"
built = "build/metal/handoff/views/shift_slow.sdc"

[[rebuilt]]
committed = "eco/handoff/shift_fast.sdc"
built = "build/metal/handoff/views/shift_fast.sdc"


[[rebuilt]]
committed = "eco/handoff/buteo_tgx_pins.csv"
built = "build/metal/handoff/views/buteo_tgx_pins.csv"

[[rebuilt]]
committed = "eco/pin_order.rst"
built = "build/metal/handoff/views/pin_order.rst"

# CLOCK GATE DUTY
# The specification's table of measured duties must equal the one rebuilt
# from the patched RTL and its synthesized netlist (make metal-views): the
# new register is not behind a gate, so the table is that of 1.3.
[[rebuilt]]
committed = "doc/gate_duty.rst"
built = "build/metal/power/gate_duty.rst"

# SUPPLY FEED POINTS
# Bumps 40 um apart for each rail with 16 um pads on the M9 straps, as the
# integration notes assume. Generated by scripts/power_sources.py from the
# floorplan DEF.
[power]
sources.VDD = [["M9", 14.080, 26.360], ["M9", 14.080, 30.360], ["M9", 14.080, 34.360], ["M9", 14.080, 38.360], ["M9", 20.080, 26.360], ["M9", 20.080, 30.360], ["M9", 20.080, 34.360], ["M9", 20.080, 38.360], ["M9", 26.080, 26.360], ["M9", 26.080, 30.360], ["M9", 26.080, 34.360], ["M9", 26.080, 38.360], ["M9", 14.080, 66.360], ["M9", 14.080, 70.360], ["M9", 14.080, 74.360], ["M9", 14.080, 78.360], ["M9", 20.080, 66.360], ["M9", 20.080, 70.360], ["M9", 20.080, 74.360], ["M9", 20.080, 78.360], ["M9", 26.080, 66.360], ["M9", 26.080, 70.360], ["M9", 26.080, 74.360], ["M9", 26.080, 78.360], ["M9", 14.080, 106.360], ["M9", 14.080, 110.360], ["M9", 14.080, 114.360], ["M9", 14.080, 118.360], ["M9", 20.080, 106.360], ["M9", 20.080, 110.360], ["M9", 20.080, 114.360], ["M9", 20.080, 118.360], ["M9", 26.080, 106.360], ["M9", 26.080, 110.360], ["M9", 26.080, 114.360], ["M9", 26.080, 118.360], ["M9", 56.080, 26.360], ["M9", 56.080, 30.360], ["M9", 56.080, 34.360], ["M9", 56.080, 38.360], ["M9", 62.080, 26.360], ["M9", 62.080, 30.360], ["M9", 62.080, 34.360], ["M9", 62.080, 38.360], ["M9", 68.080, 26.360], ["M9", 68.080, 30.360], ["M9", 68.080, 34.360], ["M9", 68.080, 38.360], ["M9", 56.080, 66.360], ["M9", 56.080, 70.360], ["M9", 56.080, 74.360], ["M9", 56.080, 78.360], ["M9", 62.080, 66.360], ["M9", 62.080, 70.360], ["M9", 62.080, 74.360], ["M9", 62.080, 78.360], ["M9", 68.080, 66.360], ["M9", 68.080, 70.360], ["M9", 68.080, 74.360], ["M9", 68.080, 78.360], ["M9", 56.080, 106.360], ["M9", 56.080, 110.360], ["M9", 56.080, 114.360], ["M9", 56.080, 118.360], ["M9", 62.080, 106.360], ["M9", 62.080, 110.360], ["M9", 62.080, 114.360], ["M9", 62.080, 118.360], ["M9", 68.080, 106.360], ["M9", 68.080, 110.360], ["M9", 68.080, 114.360], ["M9", 68.080, 118.360], ["M9", 98.080, 26.360], ["M9", 98.080, 30.360], ["M9", 98.080, 34.360], ["M9", 98.080, 38.360], ["M9", 104.080, 26.360], ["M9", 104.080, 30.360], ["M9", 104.080, 34.360], ["M9", 104.080, 38.360], ["M9", 98.080, 66.360], ["M9", 98.080, 70.360], ["M9", 98.080, 74.360], ["M9", 98.080, 78.360], ["M9", 104.080, 66.360], ["M9", 104.080, 70.360], ["M9", 104.080, 74.360], ["M9", 104.080, 78.360], ["M9", 98.080, 106.360], ["M9", 98.080, 110.360], ["M9", 98.080, 114.360], ["M9", 98.080, 118.360], ["M9", 104.080, 106.360], ["M9", 104.080, 110.360], ["M9", 104.080, 114.360], ["M9", 104.080, 118.360], ["M9", 134.080, 26.360], ["M9", 134.080, 30.360], ["M9", 134.080, 34.360], ["M9", 134.080, 38.360], ["M9", 140.080, 26.360], ["M9", 140.080, 30.360], ["M9", 140.080, 34.360], ["M9", 140.080, 38.360], ["M9", 146.080, 26.360], ["M9", 146.080, 30.360], ["M9", 146.080, 34.360], ["M9", 146.080, 38.360], ["M9", 134.080, 66.360], ["M9", 134.080, 70.360], ["M9", 134.080, 74.360], ["M9", 134.080, 78.360], ["M9", 140.080, 66.360], ["M9", 140.080, 70.360], ["M9", 140.080, 74.360], ["M9", 140.080, 78.360], ["M9", 146.080, 66.360], ["M9", 146.080, 70.360], ["M9", 146.080, 74.360], ["M9", 146.080, 78.360], ["M9", 134.080, 106.360], ["M9", 134.080, 110.360], ["M9", 134.080, 114.360], ["M9", 134.080, 118.360], ["M9", 140.080, 106.360], ["M9", 140.080, 110.360], ["M9", 140.080, 114.360], ["M9", 140.080, 118.360], ["M9", 146.080, 106.360], ["M9", 146.080, 110.360], ["M9", 146.080, 114.360], ["M9", 146.080, 118.360], ["M9", 176.080, 26.360], ["M9", 176.080, 30.360], ["M9", 176.080, 34.360], ["M9", 176.080, 38.360], ["M9", 182.080, 26.360], ["M9", 182.080, 30.360], ["M9", 182.080, 34.360], ["M9", 182.080, 38.360], ["M9", 188.080, 26.360], ["M9", 188.080, 30.360], ["M9", 188.080, 34.360], ["M9", 188.080, 38.360], ["M9", 176.080, 66.360], ["M9", 176.080, 70.360], ["M9", 176.080, 74.360], ["M9", 176.080, 78.360], ["M9", 182.080, 66.360], ["M9", 182.080, 70.360], ["M9", 182.080, 74.360], ["M9", 182.080, 78.360], ["M9", 188.080, 66.360], ["M9", 188.080, 70.360], ["M9", 188.080, 74.360], ["M9", 188.080, 78.360], ["M9", 176.080, 106.360], ["M9", 176.080, 110.360], ["M9", 176.080, 114.360], ["M9", 176.080, 118.360], ["M9", 182.080, 106.360], ["M9", 182.080, 110.360], ["M9", 182.080, 114.360], ["M9", 182.080, 118.360], ["M9", 188.080, 106.360], ["M9", 188.080, 110.360], ["M9", 188.080, 114.360], ["M9", 188.080, 118.360]]
sources.VSS = [["M9", 5.080, 6.360], ["M9", 5.080, 10.360], ["M9", 5.080, 14.360], ["M9", 5.080, 18.360], ["M9", 5.080, 46.360], ["M9", 5.080, 50.360], ["M9", 5.080, 54.360], ["M9", 5.080, 58.360], ["M9", 5.080, 86.360], ["M9", 5.080, 90.360], ["M9", 5.080, 94.360], ["M9", 5.080, 98.360], ["M9", 5.080, 126.360], ["M9", 5.080, 130.360], ["M9", 5.080, 134.360], ["M9", 5.080, 138.360], ["M9", 35.080, 6.360], ["M9", 35.080, 10.360], ["M9", 35.080, 14.360], ["M9", 35.080, 18.360], ["M9", 41.080, 6.360], ["M9", 41.080, 10.360], ["M9", 41.080, 14.360], ["M9", 41.080, 18.360], ["M9", 47.080, 6.360], ["M9", 47.080, 10.360], ["M9", 47.080, 14.360], ["M9", 47.080, 18.360], ["M9", 35.080, 46.360], ["M9", 35.080, 50.360], ["M9", 35.080, 54.360], ["M9", 35.080, 58.360], ["M9", 41.080, 46.360], ["M9", 41.080, 50.360], ["M9", 41.080, 54.360], ["M9", 41.080, 58.360], ["M9", 47.080, 46.360], ["M9", 47.080, 50.360], ["M9", 47.080, 54.360], ["M9", 47.080, 58.360], ["M9", 35.080, 86.360], ["M9", 35.080, 90.360], ["M9", 35.080, 94.360], ["M9", 35.080, 98.360], ["M9", 41.080, 86.360], ["M9", 41.080, 90.360], ["M9", 41.080, 94.360], ["M9", 41.080, 98.360], ["M9", 47.080, 86.360], ["M9", 47.080, 90.360], ["M9", 47.080, 94.360], ["M9", 47.080, 98.360], ["M9", 35.080, 126.360], ["M9", 35.080, 130.360], ["M9", 35.080, 134.360], ["M9", 35.080, 138.360], ["M9", 41.080, 126.360], ["M9", 41.080, 130.360], ["M9", 41.080, 134.360], ["M9", 41.080, 138.360], ["M9", 47.080, 126.360], ["M9", 47.080, 130.360], ["M9", 47.080, 134.360], ["M9", 47.080, 138.360], ["M9", 77.080, 6.360], ["M9", 77.080, 10.360], ["M9", 77.080, 14.360], ["M9", 77.080, 18.360], ["M9", 83.080, 6.360], ["M9", 83.080, 10.360], ["M9", 83.080, 14.360], ["M9", 83.080, 18.360], ["M9", 89.080, 6.360], ["M9", 89.080, 10.360], ["M9", 89.080, 14.360], ["M9", 89.080, 18.360], ["M9", 77.080, 46.360], ["M9", 77.080, 50.360], ["M9", 77.080, 54.360], ["M9", 77.080, 58.360], ["M9", 83.080, 46.360], ["M9", 83.080, 50.360], ["M9", 83.080, 54.360], ["M9", 83.080, 58.360], ["M9", 89.080, 46.360], ["M9", 89.080, 50.360], ["M9", 89.080, 54.360], ["M9", 89.080, 58.360], ["M9", 77.080, 86.360], ["M9", 77.080, 90.360], ["M9", 77.080, 94.360], ["M9", 77.080, 98.360], ["M9", 83.080, 86.360], ["M9", 83.080, 90.360], ["M9", 83.080, 94.360], ["M9", 83.080, 98.360], ["M9", 89.080, 86.360], ["M9", 89.080, 90.360], ["M9", 89.080, 94.360], ["M9", 89.080, 98.360], ["M9", 77.080, 126.360], ["M9", 77.080, 130.360], ["M9", 77.080, 134.360], ["M9", 77.080, 138.360], ["M9", 83.080, 126.360], ["M9", 83.080, 130.360], ["M9", 83.080, 134.360], ["M9", 83.080, 138.360], ["M9", 89.080, 126.360], ["M9", 89.080, 130.360], ["M9", 89.080, 134.360], ["M9", 89.080, 138.360], ["M9", 119.080, 6.360], ["M9", 119.080, 10.360], ["M9", 119.080, 14.360], ["M9", 119.080, 18.360], ["M9", 125.080, 6.360], ["M9", 125.080, 10.360], ["M9", 125.080, 14.360], ["M9", 125.080, 18.360], ["M9", 119.080, 46.360], ["M9", 119.080, 50.360], ["M9", 119.080, 54.360], ["M9", 119.080, 58.360], ["M9", 125.080, 46.360], ["M9", 125.080, 50.360], ["M9", 125.080, 54.360], ["M9", 125.080, 58.360], ["M9", 119.080, 86.360], ["M9", 119.080, 90.360], ["M9", 119.080, 94.360], ["M9", 119.080, 98.360], ["M9", 125.080, 86.360], ["M9", 125.080, 90.360], ["M9", 125.080, 94.360], ["M9", 125.080, 98.360], ["M9", 119.080, 126.360], ["M9", 119.080, 130.360], ["M9", 119.080, 134.360], ["M9", 119.080, 138.360], ["M9", 125.080, 126.360], ["M9", 125.080, 130.360], ["M9", 125.080, 134.360], ["M9", 125.080, 138.360], ["M9", 155.080, 6.360], ["M9", 155.080, 10.360], ["M9", 155.080, 14.360], ["M9", 155.080, 18.360], ["M9", 161.080, 6.360], ["M9", 161.080, 10.360], ["M9", 161.080, 14.360], ["M9", 161.080, 18.360], ["M9", 167.080, 6.360], ["M9", 167.080, 10.360], ["M9", 167.080, 14.360], ["M9", 167.080, 18.360], ["M9", 155.080, 46.360], ["M9", 155.080, 50.360], ["M9", 155.080, 54.360], ["M9", 155.080, 58.360], ["M9", 161.080, 46.360], ["M9", 161.080, 50.360], ["M9", 161.080, 54.360], ["M9", 161.080, 58.360], ["M9", 167.080, 46.360], ["M9", 167.080, 50.360], ["M9", 167.080, 54.360], ["M9", 167.080, 58.360], ["M9", 155.080, 86.360], ["M9", 155.080, 90.360], ["M9", 155.080, 94.360], ["M9", 155.080, 98.360], ["M9", 161.080, 86.360], ["M9", 161.080, 90.360], ["M9", 161.080, 94.360], ["M9", 161.080, 98.360], ["M9", 167.080, 86.360], ["M9", 167.080, 90.360], ["M9", 167.080, 94.360], ["M9", 167.080, 98.360], ["M9", 155.080, 126.360], ["M9", 155.080, 130.360], ["M9", 155.080, 134.360], ["M9", 155.080, 138.360], ["M9", 161.080, 126.360], ["M9", 161.080, 130.360], ["M9", 161.080, 134.360], ["M9", 161.080, 138.360], ["M9", 167.080, 126.360], ["M9", 167.080, 130.360], ["M9", 167.080, 134.360], ["M9", 167.080, 138.360], ["M9", 197.080, 6.360], ["M9", 197.080, 10.360], ["M9", 197.080, 14.360], ["M9", 197.080, 18.360], ["M9", 197.080, 46.360], ["M9", 197.080, 50.360], ["M9", 197.080, 54.360], ["M9", 197.080, 58.360], ["M9", 197.080, 86.360], ["M9", 197.080, 90.360], ["M9", 197.080, 94.360], ["M9", 197.080, 98.360], ["M9", 197.080, 126.360], ["M9", 197.080, 130.360], ["M9", 197.080, 134.360], ["M9", 197.080, 138.360]]
