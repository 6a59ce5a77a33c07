# ============================================================================
# route.tcl : ktr_bank global and detailed routing
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl

read_corner_libraries
open_layout $::env(INPUT_DB)
load_tree_timing

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow, so a
# congested one stops the stage here.
global_route -congestion_report_file [stage_file route congestion.rpt]

estimate_parasitics -global_routing
report_stage global_route
puts "route: global route, hold at SS [format %.1f [corner_slack ss min]],\
  at FF [format %.1f [corner_slack ff min]]"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file [stage_file route congestion_repaired.rpt]

estimate_parasitics -global_routing
report_stage repaired_route
puts "route: repaired, hold at SS [format %.1f [corner_slack ss min]],\
  at FF [format %.1f [corner_slack ff min]], [cell_mix]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc [stage_file route drc.rpt] -verbose 1

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
check_supplies 0
save_stage route
write_def [stage_file route def]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_corners [stage_file route spef]
report_clock_tree clk [stage_file route clock.rpt]
report_stage route
puts "route: extracted, hold at SS [format %.1f [corner_slack ss min]],\
  at FF [format %.1f [corner_slack ff min]], [cell_mix]"
