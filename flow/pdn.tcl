# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -pitch $m7_strap_pitch -offset 5.4
# M8 and M9 carry only power, so each net's straps are close to the 2 um
# maximum width and cover 30% of the layer. Straps of 1.6 um every 20 um
# dropped 7.1% on VDD from 40 um bumps (run r06).
add_pdn_stripe -grid core_grid -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Default via arrays here stand too close for the V6 and V8 spacing rules.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars over the whole macro, so M5
# straps across them, joined up to M6, carry the supply in.
# Its halo is half the keep-out, so that the core straps still reach the
# rails of the rows just outside the keep-out.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells $sram_masters -halo [expr {$macro_halo / 2}] -starts_with POWER
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
