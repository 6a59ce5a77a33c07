# ============================================================================
# scan.tcl : ktr_top scan flop swap
# ============================================================================

source flow/ktr_top/setup.tcl
open_stage pdn

# The TAP stays out of the chains, because it controls test, and so do the
# reset synchronizers, which would otherwise reset the chains.
swap_scan_flops scan_en {tck} {u_tap.* u_core_reset_sync.* u_axi_reset_sync.*}
check_supplies 1

save_stage scan
