# ============================================================================
# scan.tcl : ktr_bank scan flop swap
# ============================================================================

source flow/ktr_bank/setup.tcl
open_stage pdn

swap_scan_flops scan_en
check_supplies 1

save_stage scan
