# ============================================================================
# ktr_top_common.tcl : top-level derates, ports and clock crossings
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Each budget is a share of its clock's period, counted from the mean clock
# arrival at the registers once the tree exists.
set clk_period [get_property [get_clocks clk] period]
set axi_period [get_property [get_clocks $axi_clock] period]
set tck_period [get_property [get_clocks tck] period]

set at_clk [at_mean_arrival clk]
set at_axi [at_mean_arrival $axi_clock]
set at_tck [at_mean_arrival tck]

# Requester, response and completion
set budget  [expr {0.40 * $clk_period}]
set inputs  [get_ports -filter "direction == input" {req* cpl*}]
set outputs [get_ports -filter "direction == output" {req* rsp* cpl*}]
set_input_delay  {*}$at_clk -max $budget $inputs
set_input_delay  {*}$at_clk -min 0.0 $inputs
set_output_delay {*}$at_clk -max $budget $outputs
set_output_delay {*}$at_clk -min 0.0 $outputs

# Injection stream
set budget [expr {0.55 * $clk_period}]
set_input_delay  {*}$at_clk -max $budget [get_ports {inj_valid inj_data* inj_last}]
set_input_delay  {*}$at_clk -min 0.0 [get_ports {inj_valid inj_data* inj_last}]
set_output_delay {*}$at_clk -max $budget [get_ports inj_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports inj_ready]

# AXI4-Lite
# axi_aresetn is asserted asynchronously but released on an aclk edge by
# the master, so it carries the same budget as the other AXI4-Lite inputs.
set budget  [expr {0.50 * $axi_period}]
set inputs  [get_ports -filter "direction == input" axi_*]
set outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$at_axi -max $budget $inputs
set_input_delay  {*}$at_axi -min 0.0 $inputs
set_output_delay {*}$at_axi -max $budget $outputs
set_output_delay {*}$at_axi -min 0.0 $outputs

# TAP
set budget [expr {0.50 * $tck_period}]
set_input_delay  {*}$at_tck -max $budget [get_ports {tms tdi}]
set_input_delay  {*}$at_tck -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$at_tck -max $budget [get_ports {tdo tdo_en}]
set_output_delay {*}$at_tck -min 0.0 [get_ports {tdo tdo_en}]

# Scan
set budget [expr {0.50 * $clk_period}]
set_input_delay  {*}$at_clk -max $budget [get_ports {scan_mode scan_en scan_in*}]
set_input_delay  {*}$at_clk -min 0.0 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$at_clk -max $budget [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# TAP crossings
# ----------------------------------------------------------------------------

# tck is asynchronous to the core clocks. Control crosses through two-stage
# synchronizers and MBIST results are read once the synchronized done flag
# is set, so each crossing is bounded to one core cycle and has no hold check.
set core_clocks [get_clocks -quiet {clk aclk}]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks tck] -to $core_clocks
set_max_delay 1000.0 -ignore_clock_latency -from $core_clocks -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously into the core reset synchronizer, and
# trst_n clears the TAP flops directly as IEEE 1149.1 requires. Neither has
# a clock at the pin, so the path from each is bounded to one core cycle.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]
