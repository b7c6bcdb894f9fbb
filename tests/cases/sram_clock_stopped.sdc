# The clock buffer of the first SRAM passes no edge
set_disable_timing [get_cells clkbuf_sram_0]
