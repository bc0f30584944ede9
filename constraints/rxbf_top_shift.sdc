# Harmotome-RXBF rxbf_top, scan shift mode: scan_en and test_mode high, every clock at 100 MHz.
# The constraints of all modes are in rxbf_top.sdc beside this file.
set rxbf_mode shift
source [file join [file dirname [info script]] rxbf_top.sdc]
