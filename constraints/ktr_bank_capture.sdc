# ============================================================================
# ktr_bank_capture.sdc : key-bank partition, at-speed scan capture mode
# ============================================================================

set constraints [file dirname [info script]]

set clock_period 1000.0
source $constraints/ktr_bank_clock.tcl

# Static test inputs
# At-speed capture with the functional paths selected. bist_mode is low,
# because the top forces it low while scan_mode is high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source $constraints/ktr_bank_ports.tcl

# Scan inputs outside shift
# scan_en is held at 0 here, so every scan flop takes D, and sign-off's rtl
# check proves the netlist equal to the RTL with scan_en at 0, in which
# scan_in reads nothing. Setup of the SI pins is judged in shift mode, and
# their hold stays checked here.
set_false_path -setup -from [get_ports scan_in*]
