# ============================================================================
# pdn.tcl : ktr_bank power grid
# ============================================================================

source flow/ktr_bank/setup.tcl
open_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 under every row, M5 straps across the logic and the
# SRAMs alike, and M6 straps that the top lands on as the block's pins.
# Under the MBIST load the drop peaked under two SRAMs' edge, where the
# rails feed a cluster of strong buffers (0.78 % against 0.7 % with M5
# straps every 5.4 um); at a 2.7 um pitch the same partition flow read
# 0.353 %, its scan wire share and timing within their limits.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run east-west on M4 over the whole macro, and the
# core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains Core -macro -cells fakeram_256x128 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies 1

save_stage pdn
