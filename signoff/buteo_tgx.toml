include = "signoff/buteo_tgx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/buteo_tgx.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins around their synchronizers, and the tester holds them still while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
