# ============================================================================
# rxbf_top_impl.sdc: top constraints, the flow's mode, test controls free
# ============================================================================

set rxbf_mode impl
source [file join [file dirname [info script]] rxbf_top.sdc]
