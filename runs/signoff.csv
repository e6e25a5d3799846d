name,figure,value
tkr_part,bench_channels_per_cycle,64
tkr_part,bench_fp4_latency_cycles,42
tkr_part,bench_row_latency_cycles,43
tkr_part,cell_area_um2,3614.08
tkr_part,core_area_um2,11672.9
tkr_part,die_area_um2,11884.2
tkr_part,excepted_endpoints,0
tkr_part,exceptions,1
tkr_part,hold_slack_ns,0.001928
tkr_part,period_ns,0.888889
tkr_part,power_mw,49.7309
tkr_part,setup_slack_ns,0.007668
tkr_part,synth_cells,17718
tkr_part,timed_endpoints,25206
tkr_part,wire_length_um,314517
tkr_top,bench_channels_per_cycle,64
tkr_top,bench_fp4_latency_cycles,41
tkr_top,bench_row_latency_cycles,42
tkr_top,cell_area_um2,6355.77
tkr_top,core_area_um2,130667
tkr_top,die_area_um2,132284
tkr_top,excepted_endpoints,72
tkr_top,exceptions,8
tkr_top,fp4_latency_spread_cycles,0
tkr_top,hold_slack_ns,-0.021501
tkr_top,max_delays_ns,0.888889
tkr_top,multicycles,9
tkr_top,period_ns,0.888889
tkr_top,power_mw,407.524
tkr_top,setup_slack_ns,-0.04154
tkr_top,synth_cells,29535
tkr_top,timed_endpoints,55649
tkr_top,wire_length_um,855948
