# ============================================================================
# ktr_bank_func.sdc : key-bank partition, functional mode
# ============================================================================

set constraints [file dirname [info script]]

set clock_period 1000.0
source $constraints/ktr_bank_clock.tcl

# Test inputs
# Scan is off in functional mode. The scan inputs have no boundary register,
# so the case reaches the scan flops and clock gates directly. bist_mode
# rises at each accepted MBIST start and falls at the end of the run, both
# on clk in this mode, so it is timed with the clocked inputs into the
# collar muxes, the BIST engine and lkp_ready.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/ktr_bank_ports.tcl

# Scan inputs outside shift
# scan_en is held at 0 here, so every scan flop takes D, and sign-off's rtl
# check proves the netlist equal to the RTL with scan_en at 0, in which
# scan_in reads nothing. Setup of the SI pins is judged in shift mode, and
# their hold stays checked here.
set_false_path -setup -from [get_ports scan_in*]
