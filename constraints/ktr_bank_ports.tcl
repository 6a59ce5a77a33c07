# ============================================================================
# ktr_bank_ports.tcl : partition derates, drivers, loads and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays and checks take twice the
# derate of the standard cells.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late  -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late  -cell_check 1.10 $sram

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written without drivers, because the abstract would
# otherwise carry the driver's delay in every arc.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Clocked ports
# Inputs are captured and outputs launched by a register at the boundary.
# The top's side of each path is a register, up to 450 um of buffered route
# and, for the key stream, the response mux, which sets the split.
set input_delay  [expr {0.40 * $clock_period}]
set output_delay [expr {0.55 * $clock_period}]

set inputs [get_ports -filter "direction == input" {
    rst_n scan_mode scan_en bist_mode
    lkp_* rpl_*
    rel_* sts_*
    upd_*
    bist_start
}]
set outputs [get_ports -filter "direction == output" {
    lkp_* rpl_*
    key_*
    rel_* sts_*
    upd_* bank_idle
    bist_done bist_fail*
}]

set_input_delay  {*}$at_clk -max $input_delay $inputs
set_input_delay  {*}$at_clk -min 0.0 $inputs
set_output_delay {*}$at_clk -max $output_delay $outputs
set_output_delay {*}$at_clk -min 0.0 $outputs

# Scan chain links
# Every scan_in is driven by a lockup latch, the top segment's or the
# previous partition's, that opens on the falling edge, so its delay counts
# from that edge. scan_out leaves this partition's own lockup latch.
set scan_in_delay  [expr {0.35 * $clock_period}]
set scan_out_delay [expr {0.30 * $clock_period}]
set_input_delay  {*}$at_clk -clock_fall -max $scan_in_delay [get_ports scan_in*]
set_input_delay  {*}$at_clk -clock_fall -min 0.0 [get_ports scan_in*]
set_output_delay {*}$at_clk -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0.0 [get_ports scan_out*]
