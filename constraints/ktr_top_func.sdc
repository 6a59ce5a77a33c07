# ============================================================================
# ktr_top_func.sdc : key-tag resolver top level, functional mode
# ============================================================================

set constraints [file dirname [info script]]

set clock_period 1000.0
set axi_clock    aclk
source $constraints/ktr_top_clocks.tcl

# Static test inputs
# Scan and MBIST are off. bist_mode is an inner net, so its case sits on
# the output of its dont-touch buffer, a leaf pin that the flat layout keeps.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_bist_mode_buf/Y]

source $constraints/ktr_top_common.tcl
