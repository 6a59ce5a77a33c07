# ============================================================================
# ktr_bank_mbist.sdc : key-bank partition, MBIST mode
# ============================================================================

set constraints [file dirname [info script]]

set clock_period 1000.0
source $constraints/ktr_bank_clock.tcl

# Static test inputs
# March test at core speed with the collar muxes on the BIST engine side.
# The block is quiesced before bist_mode rises, so the functional side of
# the collars carries no transfer in this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

source $constraints/ktr_bank_ports.tcl
