# ============================================================================
# cts.tcl : ktr_bank clock tree and hold repair
# ============================================================================

source flow/ktr_bank/setup.tcl
open_stage detail

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins leave the net for the build and
# join the register tree afterwards, at the leaf nearest each pin.
set srams {}
foreach macro [block_macros] {
  set pin [$macro findITerm clk]
  lappend srams $pin
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is well under the
# kit's mean figure for clock wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable

proc nearest_leaf {pin} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"
        || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach {cx cy} [$inst getLocation] {}
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best [$clock getNet]
    }
  }
  return $best
}

foreach pin $srams {
  $pin connect [nearest_leaf $pin]
}

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
load_timing {scan_en scan_mode}
estimate_parasitics -placement
repair_clock_nets
repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > [stage_file cts skew.rpt]
check_supplies 0
report_stage cts

save_stage cts
