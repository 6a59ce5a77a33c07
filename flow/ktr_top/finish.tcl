# ============================================================================
# finish.tcl : ktr_top fill and hand-off database
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl

read_top_corner_libraries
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

# The wires are extracted before the constraints are read, since each
# port budget counts from a register chosen for its clock arrival when
# they are read: chosen before extraction, on run N16, it put the
# injection inputs' hold at FF at -21.3 ps, where sign-off's order of
# reading (wires first, then each corner's constraints) gives +11.8 ps.
extract_top_corners [stage_file ktr_top spef]
load_top_tree_timing
add_capture_corners
report_tree_figures [stage_file ktr_top clock.rpt]
report_stage finish
puts "finish: hold at SS [format %.1f [worst_at ss min]],\
  at FF [format %.1f [worst_at ff min]], [cell_mix]"
