# ============================================================================
# ktr_bank_capture_view.sdc : at-speed scan capture mode, for writing timing views
# ============================================================================

set timing_view 1
source [file join [file dirname [info script]] ktr_bank_capture.sdc]
