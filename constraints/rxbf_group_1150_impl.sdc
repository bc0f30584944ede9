# ============================================================================
# rxbf_group_1150_impl.sdc: partition constraints of the 1.15 GHz grade, the flow's mode, scan_en free
# ============================================================================

set rxbf_mode impl
source [file join [file dirname [info script]] rxbf_1150.sdc]
source [file join [file dirname [info script]] rxbf_group.sdc]
