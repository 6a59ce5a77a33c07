# ============================================================================
# pdn.tcl : ktr_top power grid
# ============================================================================

source flow/ktr_top/setup.tcl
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

# The band has the partition's own rails and straps up to M6. Above it a
# mesh of M7 straps, and M8 and M9 under the bumps, which stand on a 50 um
# pitch, so two pairs of M9 straps fall under each bump column. The M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wider cut pitches than pdngen's own keep the V6 and V8 arrays at the
# spacing that the kit's rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# The M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -voltage_domains Core -macro -cells ktr_bank
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_supplies 1

save_stage pdn
