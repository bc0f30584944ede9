# ============================================================================
# rxbf_group_capture.sdc: partition constraints, at-speed capture mode
# ============================================================================

set rxbf_mode capture
source [file join [file dirname [info script]] rxbf_group.sdc]
