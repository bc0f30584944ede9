# Harmotome-RXBF rxbf_group, at-speed capture mode: scan_en low, test_mode high, functional periods.
# The constraints of all modes are in rxbf_group.sdc beside this file.
set rxbf_mode capture
source [file join [file dirname [info script]] rxbf_group.sdc]
