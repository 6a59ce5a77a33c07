# ============================================================================
# ktr_top_func.sdc : key-tag resolver top level, functional mode
# ============================================================================

set constraints [file dirname [info script]]

set clock_period 1000.0
set axi_clock    aclk
source $constraints/ktr_top_clocks.tcl

# Test inputs
# Scan is off. bist_mode switches on clk at every MBIST start and end, so
# its route from the BIST controller to the eight partitions is timed here
# as an ordinary path. Only the MBIST mode holds it, at 1.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/ktr_top_common.tcl

# Scan paths
# scan_en is held at 0, so no scan flop takes its SI pin, and the scan
# ports and the links into and out of the partitions carry nothing at this
# speed. The rtl check proves the netlist equal to the RTL with scan_en at
# 0. Their setup is judged in shift mode, and their hold stays checked
# here. Scan paths that cross between clk and aclk keep their bound.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -from [get_clocks clk] -to [get_pins u_bank*/scan_in*]
set_false_path -setup -through [get_pins u_bank*/scan_out*]
