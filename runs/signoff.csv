name,figure,value
tkr_part,bench_channels_per_cycle,64
tkr_part,bench_fp4_latency_cycles,41
tkr_part,bench_row_latency_cycles,42
tkr_part,cell_area_um2,3606.58
tkr_part,core_area_um2,11672.9
tkr_part,die_area_um2,11884.2
tkr_part,excepted_endpoints,0
tkr_part,exceptions,1
tkr_part,hold_slack_ns,0.005041
tkr_part,period_ns,0.888889
tkr_part,power_mw,48.3812
tkr_part,setup_slack_ns,0.007092
tkr_part,synth_cells,17821
tkr_part,timed_endpoints,24851
tkr_part,wire_length_um,327837
