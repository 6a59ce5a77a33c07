# ============================================================================
# place.tcl : ktr_bank global placement and scan stitching
# ============================================================================

source flow/ktr_bank/setup.tcl
open_stage scan
check_endpoints
check_timed from [get_ports bist_mode]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each input is one small load on the top's wire. Each output gets a strong
# buffer, kept from being sized down, because at the top it drives up to
# 450 um of wire, far above the 10 fF of the constraints. A north-row
# output drives its first 110 um over the south row with no repeater, and
# with BUFx6f that took 623 ps into 66 fF. The scan outputs are still tied
# off here and get their lockup latches below.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx16f_ASAP7_75t_R
foreach port [get_ports -filter "direction == output && name !~ scan_out*"] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    set_dont_touch [get_cells -of_objects $pin]
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains 16 clk [stage_file scan_chains txt]
rebuild_enable_tree scan_en {32 16}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

check_macros
check_supplies 1
report_stage global

save_stage global
write_verilog [stage_file global v]
