name,figure,value
loure_tical,bench_latency_cycles,7
loure_tical,bench_pass_cycles,2096
loure_tical,bench_samples_per_cycle,4
loure_tical,cell_area_um2,403553
loure_tical,core_area_um2,5.98876e+06
loure_tical,die_area_um2,6.12005e+06
loure_tical,excepted_endpoints,5068
loure_tical,exceptions,13
loure_tical,hold_slack_ns,0.079188
loure_tical,max_delays_ns,142.196
loure_tical,period_ns,12.121
loure_tical,power_mw,137.525
loure_tical,setup_slack_ns,0.792077
loure_tical,synth_cells,48619
loure_tical,timed_endpoints,19228
loure_tical,wire_length_um,2.80364e+06
loure_tical_1_1,bench_latency_cycles,7
loure_tical_1_1,bench_pass_cycles,2096
loure_tical_1_1,bench_samples_per_cycle,4
loure_tical_1_1,cell_area_um2,381642
loure_tical_1_1,core_area_um2,5.98876e+06
loure_tical_1_1,die_area_um2,6.12005e+06
loure_tical_1_1,eco_cells_changed,589
loure_tical_1_1,excepted_endpoints,5062
loure_tical_1_1,exceptions,13
loure_tical_1_1,hold_slack_ns,0.076601
loure_tical_1_1,max_delays_ns,142.196
loure_tical_1_1,period_ns,12.121
loure_tical_1_1,power_mw,136.871
loure_tical_1_1,setup_slack_ns,0.147869
loure_tical_1_1,synth_cells,48898
loure_tical_1_1,timed_endpoints,19223
loure_tical_1_1,wire_length_um,2.53387e+06
loure_tical_eco,bench_latency_cycles,7
loure_tical_eco,bench_pass_cycles,2096
loure_tical_eco,bench_samples_per_cycle,4
loure_tical_eco,cell_area_um2,403553
loure_tical_eco,core_area_um2,5.98876e+06
loure_tical_eco,die_area_um2,6.12005e+06
loure_tical_eco,eco_cells_changed_pct,0
loure_tical_eco,excepted_endpoints,5068
loure_tical_eco,exceptions,13
loure_tical_eco,hold_slack_ns,0.079188
loure_tical_eco,max_delays_ns,142.196
loure_tical_eco,period_ns,12.121
loure_tical_eco,power_mw,137.542
loure_tical_eco,setup_slack_ns,0.499205
loure_tical_eco,synth_cells,48619
loure_tical_eco,timed_endpoints,19228
loure_tical_eco,wire_length_um,2.83202e+06
loure_tical_eco_1_1,bench_latency_cycles,7
loure_tical_eco_1_1,bench_pass_cycles,2096
loure_tical_eco_1_1,bench_samples_per_cycle,4
loure_tical_eco_1_1,cell_area_um2,381642
loure_tical_eco_1_1,core_area_um2,5.98876e+06
loure_tical_eco_1_1,die_area_um2,6.12005e+06
loure_tical_eco_1_1,eco_cells_changed,0
loure_tical_eco_1_1,excepted_endpoints,5062
loure_tical_eco_1_1,exceptions,13
loure_tical_eco_1_1,hold_slack_ns,0.076601
loure_tical_eco_1_1,max_delays_ns,142.196
loure_tical_eco_1_1,period_ns,12.121
loure_tical_eco_1_1,power_mw,136.889
loure_tical_eco_1_1,setup_slack_ns,0.147869
loure_tical_eco_1_1,synth_cells,48898
loure_tical_eco_1_1,timed_endpoints,19223
loure_tical_eco_1_1,wire_length_um,2.56174e+06
