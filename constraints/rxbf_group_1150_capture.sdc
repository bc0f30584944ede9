# ============================================================================
# rxbf_group_1150_capture.sdc: partition constraints of the 1.15 GHz grade, at-speed capture
# ============================================================================

set rxbf_mode capture
source [file join [file dirname [info script]] rxbf_1150.sdc]
source [file join [file dirname [info script]] rxbf_group.sdc]
