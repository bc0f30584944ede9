# ============================================================================
# rxbf_top_1150_func.sdc: top constraints of the 1.15 GHz grade, functional mode
# ============================================================================

set rxbf_mode func
source [file join [file dirname [info script]] rxbf_1150.sdc]
source [file join [file dirname [info script]] rxbf_top.sdc]
