# ============================================================================
# rxbf_top_shift.sdc: top constraints, scan shift mode
# ============================================================================

set rxbf_mode shift
source [file join [file dirname [info script]] rxbf_top.sdc]
