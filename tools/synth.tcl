# ============================================================================
# synth.tcl : gatesyn script for ktr_bank and ktr_top
# ============================================================================

set top       $::env(TOP)
set netlist   $::env(NETLIST)
set stages    $::env(STAGES)
set reports   $::env(REPORTS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units (ps, fF).
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the scan flops come in after synthesis.
set_dont_use [concat $::env(DONT_USE) {DFFHQx4_* SDF*}]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL and never hold their complement,
# so that the equivalence and sign-off RTL checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $::env(BLACK_BOXES) {
  read_rtl -blackbox $module
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(RTL)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

synthesize -stages $stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results          > $reports/synth_results.txt
report_cell_usage       > $reports/synth_cells.txt
report_estimate         > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
