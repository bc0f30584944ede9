# ============================================================================
# rxbf_group_shift.sdc: partition constraints, scan shift mode
# ============================================================================

set rxbf_mode shift
source [file join [file dirname [info script]] rxbf_group.sdc]
