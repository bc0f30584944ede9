# Harmotome-RXBF rxbf_top, the physical flow's mode: functional, with scan_en left free.
# The constraints of all modes are in rxbf_top.sdc beside this file.
set rxbf_mode impl
source [file join [file dirname [info script]] rxbf_top.sdc]
