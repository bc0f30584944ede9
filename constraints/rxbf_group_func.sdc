# ============================================================================
# rxbf_group_func.sdc: partition constraints, functional mode
# ============================================================================

set rxbf_mode func
source [file join [file dirname [info script]] rxbf_group.sdc]
