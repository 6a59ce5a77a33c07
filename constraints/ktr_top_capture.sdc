# ============================================================================
# ktr_top_capture.sdc : key-tag resolver top level, at-speed scan capture mode
# ============================================================================

set constraints [file dirname [info script]]

set clock_period 1000.0
set axi_clock    clk
source $constraints/ktr_top_clocks.tcl

# Static test inputs
# At-speed capture on clk, with the aclk domain fed from clk through the
# test mux. The BIST controller forces bist_mode low while scan_mode is
# high, so a scanned mode flop never switches the collars, and the case on
# the buffer output holds the value that the logic sees.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_bist_mode_buf/Y]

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
