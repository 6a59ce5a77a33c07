# ============================================================================
# ktr_bank_shift_view.sdc : scan shift mode, for writing timing views
# ============================================================================

set timing_view 1
source [file join [file dirname [info script]] ktr_bank_shift.sdc]
