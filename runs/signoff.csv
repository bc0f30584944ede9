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
rxbf_group_1150,bench_beam_msps,17.9804
rxbf_group_1150,bench_window_end_ns,18526.6
rxbf_group_1150,bench_window_start_ns,7584.2
rxbf_group_1150,cell_area_um2,3538.45
rxbf_group_1150,core_area_um2,16684.2
rxbf_group_1150,die_area_um2,17246.9
rxbf_group_1150,excepted_endpoints,0
rxbf_group_1150,exceptions,6
rxbf_group_1150,hold_slack_ns,0.004717
rxbf_group_1150,period_ns,0.869
rxbf_group_1150,power_mw,52.6578
rxbf_group_1150,setup_slack_ns,0.025936
rxbf_group_1150,synth_cells,20247
rxbf_group_1150,timed_endpoints,32646
rxbf_group_1150,wire_length_um,152866
rxbf_group_compact,bench_beam_msps,16.6047
rxbf_group_compact,bench_window_end_ns,19474.5
rxbf_group_compact,bench_window_start_ns,7625.39
rxbf_group_compact,cell_area_um2,3573.31
rxbf_group_compact,core_area_um2,12809.9
rxbf_group_compact,die_area_um2,13303.5
rxbf_group_compact,excepted_endpoints,0
rxbf_group_compact,exceptions,6
rxbf_group_compact,hold_slack_ns,0.007483
rxbf_group_compact,period_ns,0.941
rxbf_group_compact,power_mw,48.6064
rxbf_group_compact,setup_slack_ns,0.001226
rxbf_group_compact,synth_cells,20275
rxbf_group_compact,timed_endpoints,32646
rxbf_group_compact,wire_length_um,147742
rxbf_group_spare,bench_beam_msps,17.9804
rxbf_group_spare,bench_window_end_ns,18526.6
rxbf_group_spare,bench_window_start_ns,7584.2
rxbf_group_spare,cell_area_um2,3586.58
rxbf_group_spare,core_area_um2,16684.2
rxbf_group_spare,die_area_um2,17246.9
rxbf_group_spare,excepted_endpoints,0
rxbf_group_spare,exceptions,6
rxbf_group_spare,hold_slack_ns,0.005551
rxbf_group_spare,period_ns,0.869
rxbf_group_spare,power_mw,52.8561
rxbf_group_spare,setup_slack_ns,0.0225
rxbf_group_spare,synth_cells,20247
rxbf_group_spare,timed_endpoints,32718
rxbf_group_spare,wire_length_um,157922
rxbf_top,bench_beam_msps,16.6047
rxbf_top,bench_window_end_ns,19474.5
rxbf_top,bench_window_start_ns,7625.39
rxbf_top,cell_area_um2,3981.35
rxbf_top,core_area_um2,106023
rxbf_top,die_area_um2,107652
rxbf_top,excepted_endpoints,2946
rxbf_top,exceptions,13
rxbf_top,hold_slack_ns,0.010307
rxbf_top,max_delays_ns,10.941
rxbf_top,period_ns,0.941
rxbf_top,power_mw,231.489
rxbf_top,setup_slack_ns,0.019617
rxbf_top,synth_cells,20144
rxbf_top,timed_endpoints,33485
rxbf_top,wire_length_um,363563
rxbf_top_1150,bench_beam_msps,17.9804
rxbf_top_1150,bench_window_end_ns,18526.6
rxbf_top_1150,bench_window_start_ns,7584.2
rxbf_top_1150,cell_area_um2,3835.27
rxbf_top_1150,core_area_um2,106023
rxbf_top_1150,die_area_um2,107652
rxbf_top_1150,excepted_endpoints,2946
rxbf_top_1150,exceptions,13
rxbf_top_1150,hold_slack_ns,0.007526
rxbf_top_1150,max_delays_ns,10.869
rxbf_top_1150,period_ns,0.869
rxbf_top_1150,power_mw,249.702
rxbf_top_1150,setup_slack_ns,0.017293
rxbf_top_1150,synth_cells,19311
rxbf_top_1150,timed_endpoints,33491
rxbf_top_1150,wire_length_um,337511
rxbf_top_compact,bench_beam_msps,16.6047
rxbf_top_compact,bench_window_end_ns,19474.5
rxbf_top_compact,bench_window_start_ns,7625.39
rxbf_top_compact,cell_area_um2,4000.74
rxbf_top_compact,core_area_um2,84865.4
rxbf_top_compact,die_area_um2,86322
rxbf_top_compact,excepted_endpoints,2946
rxbf_top_compact,exceptions,13
rxbf_top_compact,hold_slack_ns,0.010937
rxbf_top_compact,max_delays_ns,10.941
rxbf_top_compact,period_ns,0.941
rxbf_top_compact,power_mw,231.047
rxbf_top_compact,setup_slack_ns,0.020827
rxbf_top_compact,synth_cells,19762
rxbf_top_compact,timed_endpoints,33491
rxbf_top_compact,wire_length_um,347820
rxbf_top_eco1,bench_beam_msps,16.6047
rxbf_top_eco1,bench_window_end_ns,19474.5
rxbf_top_eco1,bench_window_start_ns,7625.39
rxbf_top_eco1,cell_area_um2,3981.86
rxbf_top_eco1,core_area_um2,106023
rxbf_top_eco1,die_area_um2,107652
rxbf_top_eco1,excepted_endpoints,2946
rxbf_top_eco1,exceptions,13
rxbf_top_eco1,hold_slack_ns,0.010307
rxbf_top_eco1,max_delays_ns,10.941
rxbf_top_eco1,period_ns,0.941
rxbf_top_eco1,power_mw,231.491
rxbf_top_eco1,setup_slack_ns,0.019617
rxbf_top_eco1,synth_cells,19762
rxbf_top_eco1,timed_endpoints,33491
rxbf_top_eco1,wire_length_um,363610
rxbf_top_eco2,bench_beam_msps,17.9804
rxbf_top_eco2,bench_window_end_ns,18526.6
rxbf_top_eco2,bench_window_start_ns,7584.2
rxbf_top_eco2,cell_area_um2,3908.37
rxbf_top_eco2,core_area_um2,106023
rxbf_top_eco2,die_area_um2,107652
rxbf_top_eco2,excepted_endpoints,2946
rxbf_top_eco2,exceptions,13
rxbf_top_eco2,hold_slack_ns,0.008498
rxbf_top_eco2,max_delays_ns,10.869
rxbf_top_eco2,period_ns,0.869
rxbf_top_eco2,power_mw,250.792
rxbf_top_eco2,setup_slack_ns,0.011766
rxbf_top_eco2,synth_cells,19635
rxbf_top_eco2,timed_endpoints,33689
rxbf_top_eco2,wire_length_um,347822
rxbf_top_spare,bench_beam_msps,17.9804
rxbf_top_spare,bench_window_end_ns,18526.6
rxbf_top_spare,bench_window_start_ns,7584.2
rxbf_top_spare,cell_area_um2,3908.37
rxbf_top_spare,core_area_um2,106023
rxbf_top_spare,die_area_um2,107652
rxbf_top_spare,excepted_endpoints,2946
rxbf_top_spare,exceptions,13
rxbf_top_spare,hold_slack_ns,0.008498
rxbf_top_spare,max_delays_ns,10.869
rxbf_top_spare,period_ns,0.869
rxbf_top_spare,power_mw,250.792
rxbf_top_spare,setup_slack_ns,0.011766
rxbf_top_spare,synth_cells,19311
rxbf_top_spare,timed_endpoints,33689
rxbf_top_spare,wire_length_um,347787
