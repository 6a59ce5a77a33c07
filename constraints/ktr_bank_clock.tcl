# ============================================================================
# ktr_bank_clock.tcl : partition core clock
# ============================================================================

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
