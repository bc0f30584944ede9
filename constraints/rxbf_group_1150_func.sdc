# ============================================================================
# rxbf_group_1150_func.sdc: partition constraints of the 1.15 GHz grade, functional mode
# ============================================================================

set rxbf_mode func
source [file join [file dirname [info script]] rxbf_1150.sdc]
source [file join [file dirname [info script]] rxbf_group.sdc]
