# ============================================================================
# rxbf_top_capture.sdc: top constraints, at-speed capture mode
# ============================================================================

set rxbf_mode capture
source [file join [file dirname [info script]] rxbf_top.sdc]
