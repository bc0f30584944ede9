# ============================================================================
# rxbf_top_1150_shift.sdc: top constraints of the 1.15 GHz grade, scan shift
# ============================================================================

set rxbf_mode shift
source [file join [file dirname [info script]] rxbf_1150.sdc]
source [file join [file dirname [info script]] rxbf_top.sdc]
