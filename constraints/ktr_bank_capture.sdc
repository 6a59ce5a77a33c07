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
