# ============================================================================
# detail.tcl : ktr_bank legal placement and placed timing
# ============================================================================

source flow/ktr_bank/setup.tcl
open_stage global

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

# A trial global route measures whether the columns and the strip under
# the SRAMs route at this density, ahead of the tree and the real routing.
global_route -verbose -allow_congestion -congestion_report_file [stage_file detail congestion.rpt]

estimate_parasitics -placement
check_macros
check_supplies 0
report_stage detail

save_stage detail
write_def [stage_file ktr_bank def]
write_verilog [stage_file detail v]
