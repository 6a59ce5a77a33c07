# ============================================================================
# route.tcl : ktr_top global and detailed routing
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl

read_top_corner_libraries
open_top_layout $::env(INPUT_DB)
load_top_tree_timing
add_capture_corners

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow, so a
# congested one stops the stage here. Nothing is repaired on the global
# routes, since the clock stage already repaired on a trial one. Timing
# repair here took the worst setup slack from -134 to -328 ps and added
# 5,595 hold buffers (12.1 % of the cell area), and balancing the partition
# pins and aclk again left -523 ps of setup and -221 ps of hold.
global_route -congestion_report_file [stage_file route congestion.rpt]

estimate_parasitics -global_routing
report_stage global_route
puts "route: global route, hold at SS [format %.1f [worst_at ss min]],\
  at FF [format %.1f [worst_at ff min]]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The route stops after 15 minutes, with whatever violations are left, so
# that a crowded band cannot hold up the stages behind it.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 900 -output_drc [stage_file route drc.rpt] -verbose 1

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
check_supplies 0
save_stage route
write_def [stage_file route def]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Violations that the router left can join two nets, which stops a plain
# extraction, so this one, for the report alone, keeps going past them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef [stage_file route spef]
read_spef [stage_file route spef]
report_tree_figures [stage_file route clock.rpt]
report_stage route
puts "route: extracted, hold at SS [format %.1f [worst_at ss min]],\
  at FF [format %.1f [worst_at ff min]], [cell_mix]"
