# ============================================================================
# rxbf_top_1150_capture.sdc: top constraints of the 1.15 GHz grade, at-speed capture
# ============================================================================

set rxbf_mode capture
source [file join [file dirname [info script]] rxbf_1150.sdc]
source [file join [file dirname [info script]] rxbf_top.sdc]
