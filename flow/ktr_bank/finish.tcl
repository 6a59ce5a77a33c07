# ============================================================================
# finish.tcl : ktr_bank fill and hand-off database
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl

read_corner_libraries
open_layout $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies 0

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

save_stage ktr_bank
write_def [stage_file ktr_bank def]
write_verilog [stage_file ktr_bank v]

load_tree_timing
extract_corners [stage_file ktr_bank spef]
report_stage finish
puts "finish: hold at SS [format %.1f [corner_slack ss min]],\
  at FF [format %.1f [corner_slack ff min]], [cell_mix]"
