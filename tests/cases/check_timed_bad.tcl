# ============================================================================
# check_timed_bad.tcl : bist_mode held by case analysis in func
# ============================================================================

source flow/ktr_bank/setup.tcl

open_stage netlist
set_case_analysis 0 [get_ports bist_mode]
check_timed from [get_ports bist_mode]
