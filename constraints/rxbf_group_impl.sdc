# Harmotome-RXBF rxbf_group, the physical flow's mode: functional, with scan_en left free.
# The constraints of all modes are in rxbf_group.sdc beside this file.
set rxbf_mode impl
source [file join [file dirname [info script]] rxbf_group.sdc]
