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

# Scan inputs outside shift
# scan_en is held at 0 here, so every scan flop takes D, and sign-off's rtl
# check proves the netlist equal to the RTL with scan_en at 0, in which
# scan_in reads nothing. Setup of the SI pins is judged in shift mode, and
# their hold stays checked here.
set_false_path -setup -from [get_ports scan_in*]
