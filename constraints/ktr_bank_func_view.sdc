# ============================================================================
# ktr_bank_func_view.sdc : functional mode, for writing timing views
# ============================================================================

set timing_view 1
source [file join [file dirname [info script]] ktr_bank_func.sdc]
