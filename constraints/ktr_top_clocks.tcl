# ============================================================================
# ktr_top_clocks.tcl : core, AXI4-Lite and TAP clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]

# ----------------------------------------------------------------------------
# AXI4-Lite clock
# ----------------------------------------------------------------------------

# aclk rises with every second clk edge at the block's pins, so both clocks
# start at 0 and every path between them is timed as a synchronous path.
# In the scan modes the test mux feeds the aclk domain from clk, and aclk
# itself is not defined.
if {$axi_clock eq "aclk"} {
    create_clock -name aclk -period 2000.0 -waveform {0.0 1000.0} [get_ports aclk]
}

# ----------------------------------------------------------------------------
# TAP clock
# ----------------------------------------------------------------------------

create_clock -name tck -period 40000.0 [get_ports tck]

# ----------------------------------------------------------------------------
# Uncertainty and propagation
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
