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

# M7 pairs repeat 18 times per partition step, so that every partition
# sees the same straps. Sign-off draws a partition's current at the middle
# of each of its M6 supply pins, so eight more straps on a 0.616 um pitch
# stand on each partition's centre line, in the middle of a gap between
# two regular pairs. They run the full height, since a partition grid with
# straps of its own ends the core's M7 at the partition edge, where the
# router then found 45 gcells over capacity.
set partitions [block_macros]
set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set x0      [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set columns [lsort -unique -integer [lmap partition $partitions {[$partition getBBox] xMin}]]
set first   [[lindex [lsort -integer -index 1 [lmap partition $partitions {
  list $partition [[$partition getBBox] xMin]}]] 0 0] getBBox]
set centre  [expr {([$first xMin] + [$first xMax]) / 2.0 / $dbu}]
set step    [expr {([lindex $columns 1] - [lindex $columns 0]) / double($dbu)}]
set pitch   [expr {$step / 18}]
set regular [expr {fmod($centre - $x0 - ($pitch + 1.088) / 2, $pitch)}]

# The band has the partition's own rails and straps up to M6. Above it a
# mesh of M7 straps, and M8 and M9 under the bumps. M8 and M9 repeat every
# 6.25 um, an eighth of the 50 um bump pitch, at the widest strap and the
# wide-metal space, so every pad covers the same straps: three VDD and two
# VSS of M9, three VSS and two VDD of M8. The M9 straps are the block's
# supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $pitch -offset $regular -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch $step \
  -offset [format %.3f [expr {$centre - $x0 - 3.5 * 0.616}]] -nets {VDD VSS VDD VSS VDD VSS VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.25 -offset 2.42 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.25 -offset 0.35 -starts_with POWER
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
