# ============================================================================
# ktr_bank_shift.sdc : key-bank partition, scan shift mode
# ============================================================================

set constraints [file dirname [info script]]

set clock_period 10000.0
source $constraints/ktr_bank_clock.tcl

# Static test inputs
# Scan shift at 100 MHz. Every flop takes its scan input and every clock
# gate passes the clock. bist_mode is low, because the top forces it low
# while scan_mode is high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source $constraints/ktr_bank_ports.tcl
