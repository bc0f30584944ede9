# ============================================================================
# rxbf_top_func.sdc: top constraints, functional mode
# ============================================================================

set rxbf_mode func
source [file join [file dirname [info script]] rxbf_top.sdc]
