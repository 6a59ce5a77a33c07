# ============================================================================
# ktr_bank_mbist_view.sdc : MBIST mode, for writing timing views
# ============================================================================

set timing_view 1
source [file join [file dirname [info script]] ktr_bank_mbist.sdc]
