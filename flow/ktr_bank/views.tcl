# ============================================================================
# views.tcl : ktr_bank abstract and timing model of one corner
# ============================================================================

source flow/lib/design.tcl
source flow/lib/figures.tcl

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output and hides hold at the top.
set corner $::env(CORNER)
read_libraries

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# The routed partition when one is given, with its tree propagated and its
# wires extracted; otherwise the placed one on estimated wires, so that the
# top can start early.
set views $::env(VIEW_DIR)
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file join $views ktr_bank_$corner.spef]
  read_spef [file join $views ktr_bank_$corner.spef]
} else {
  load_stage detail
  read_constraints $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ktr_bank_$corner -cell_name ktr_bank \
  [file join $views ktr_bank_$corner.lib]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views ktr_bank.lef]
}

report_clock_tree clk [file join $views clock_$corner.rpt]
puts "views: $corner, worst setup slack [format %.1f [worst_slack -max]],\
  hold [format %.1f [worst_slack -min]]"
