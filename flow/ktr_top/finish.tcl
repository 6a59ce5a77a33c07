# ============================================================================
# finish.tcl : ktr_top fill and hand-off database
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl
source flow/lib/scenes.tcl

read_top_scene_libraries
open_top_layout $::env(INPUT_DB)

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

save_stage ktr_top
write_def [stage_file ktr_top def]
write_verilog [stage_file ktr_top v]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Timed as sign-off times it: the wires extracted first, then each mode's
# constraints at one corner at a time (scenes.tcl), since each port budget
# counts from a register chosen for its clock arrival when they are read.
# With the constraints read once for both corners ahead of the wires, run
# N16 read the injection inputs' hold at FF at -21.3 ps against +11.8 ps
# in sign-off's order; with the wires read first and the capture corners
# added after them, capture's figures were far off (hold at SS -222.7 ps
# against sign-off's order's +24.0 ps).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file ktr_top spef]
load_signoff_scenes [stage_file ktr_top spef]
report_tree_figures [stage_file ktr_top clock.rpt]
report_stage finish
puts "finish: hold at SS [format %.1f [worst_at ss min]],\
  at FF [format %.1f [worst_at ff min]], [cell_mix]"
