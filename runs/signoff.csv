name,figure,value
rxbf_group,bench_beam_msps,16.6047
rxbf_group,bench_window_end_ns,19474.5
rxbf_group,bench_window_start_ns,7625.39
rxbf_group,cell_area_um2,3557.52
rxbf_group,core_area_um2,16684.2
rxbf_group,die_area_um2,17246.9
rxbf_group,excepted_endpoints,0
rxbf_group,exceptions,6
rxbf_group,hold_slack_ns,0.006009
rxbf_group,period_ns,0.941
rxbf_group,power_mw,48.7699
rxbf_group,setup_slack_ns,0.009249
rxbf_group,synth_cells,20275
rxbf_group,timed_endpoints,32646
rxbf_group,wire_length_um,154600
