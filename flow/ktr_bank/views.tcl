# ============================================================================
# views.tcl : ktr_bank abstract and timing model of one corner
# ============================================================================

source flow/lib/design.tcl

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output and hides hold at the top.
set corner $::env(CORNER)
read_libraries
load_stage detail
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views $::env(VIEW_DIR)
write_timing_model -library_name ktr_bank_$corner -cell_name ktr_bank \
  [file join $views ktr_bank_$corner.lib]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views ktr_bank.lef]
}
