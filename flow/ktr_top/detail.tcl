# ============================================================================
# detail.tcl : ktr_top legal placement and placed timing
# ============================================================================

source flow/ktr_top/setup.tcl
open_stage global

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The placer weighs a gate's enable logic and ignores its wide GCLK net,
# so the injection gate stood at the west edge beside inj_valid, 149 um
# from the centroid of its 967 registers (run N8). The tree then ran 400 um
# west to the gate and back east to the registers: its branch was bound by
# wire, 65 ps early at SS and 105 ps late at FF against the budgets'
# reference register, and the hold padding that FF asked for cost setup
# at SS on every injection input. A gate of 16 registers or more moves to
# the centroid of its registers, and the enable net takes the distance.
proc gate_registers {gate} {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  return $registers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set registers [gate_registers $gate]
  if {[llength $registers] < 16} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    set box [$register getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set master [$gate getMaster]
  set x [expr {round($sum_x / [llength $registers] - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / [llength $registers] - [$master getHeight] / 2.0)}]
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  utl::info FLW 93 [format "%s: %d registers, gate moved %.1f um to their centroid" [$gate getName] \
    [llength $registers] [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Setup repair on placed wires
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A trial global route measures whether the band carries the crossbar
# buses at this height, ahead of the tree and the real routing.
global_route -verbose -allow_congestion -congestion_report_file [stage_file detail congestion.rpt]

estimate_parasitics -placement
check_macros
check_supplies 0
report_stage detail

save_stage detail
write_def [stage_file ktr_top def]
write_verilog [stage_file detail v]
