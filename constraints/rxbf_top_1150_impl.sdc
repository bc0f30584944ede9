# ============================================================================
# rxbf_top_1150_impl.sdc: top constraints of the 1.15 GHz grade, the flow's mode, scan_en free
# ============================================================================

set rxbf_mode impl
source [file join [file dirname [info script]] rxbf_1150.sdc]
source [file join [file dirname [info script]] rxbf_top.sdc]
