# ============================================================================
# ktr_top_mbist.sdc : key-tag resolver top level, MBIST mode
# ============================================================================

set constraints [file dirname [info script]]

set clock_period 1000.0
set axi_clock    aclk
source $constraints/ktr_top_clocks.tcl

# Static test inputs
# March test at core speed, with every collar on the BIST engine side.
# bist_mode is set only after the block has quiesced, so the functional
# side of the collars carries no transfer in this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_bist_mode_buf/Y]

source $constraints/ktr_top_common.tcl
