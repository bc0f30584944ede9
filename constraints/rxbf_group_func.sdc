# Harmotome-RXBF rxbf_group, functional mode: scan_en and test_mode low.
# The constraints of all modes are in rxbf_group.sdc beside this file.
set rxbf_mode func
source [file join [file dirname [info script]] rxbf_group.sdc]
