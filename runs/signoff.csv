name,figure,value
genet_bin,bench_peak_tile_tests_per_cycle,3.9922
genet_bin,bench_tile_tests_per_cycle,3.8198
genet_bin,cell_area_um2,2945.96
genet_bin,core_area_um2,83924.6
genet_bin,die_area_um2,84500
genet_bin,excepted_endpoints,244
genet_bin,exceptions,8
genet_bin,hold_slack_ns,0.016721
genet_bin,max_delays_ns,1
genet_bin,period_ns,1.111
genet_bin,power_mw,137.355
genet_bin,setup_slack_ns,0.034553
genet_bin,synth_cells,5907
genet_bin,timed_endpoints,14256
genet_bin,wire_length_um,503244
genet_bin_eco,bench_peak_tile_tests_per_cycle,3.9922
genet_bin_eco,bench_tile_tests_per_cycle,3.8198
genet_bin_eco,cell_area_um2,2945.96
genet_bin_eco,core_area_um2,83924.6
genet_bin_eco,die_area_um2,84500
genet_bin_eco,excepted_endpoints,244
genet_bin_eco,exceptions,8
genet_bin_eco,hold_slack_ns,0.016721
genet_bin_eco,max_delays_ns,1
genet_bin_eco,period_ns,1.111
genet_bin_eco,power_mw,137.355
genet_bin_eco,setup_slack_ns,0.034563
genet_bin_eco,synth_cells,5907
genet_bin_eco,timed_endpoints,14256
genet_bin_eco,wire_length_um,503244
genet_setup,bench_peak_tile_tests_per_cycle,3.9922
genet_setup,bench_tile_tests_per_cycle,3.8198
genet_setup,cell_area_um2,3246.32
genet_setup,core_area_um2,6276.69
genet_setup,die_area_um2,6433.34
genet_setup,excepted_endpoints,0
genet_setup,exceptions,1
genet_setup,hold_slack_ns,0.012954
genet_setup,period_ns,1.111
genet_setup,power_mw,12.2784
genet_setup,setup_slack_ns,0.05637
genet_setup,synth_cells,18310
genet_setup,timed_endpoints,15152
genet_setup,wire_length_um,100759
genet_slice,bench_peak_tile_tests_per_cycle,3.9922
genet_slice,bench_tile_tests_per_cycle,3.8198
genet_slice,cell_area_um2,2958.59
genet_slice,core_area_um2,12558.2
genet_slice,die_area_um2,12762.4
genet_slice,excepted_endpoints,0
genet_slice,exceptions,1
genet_slice,hold_slack_ns,0.014526
genet_slice,period_ns,1.111
genet_slice,power_mw,30.0149
genet_slice,setup_slack_ns,0.066625
genet_slice,synth_cells,11575
genet_slice,timed_endpoints,18230
genet_slice,wire_length_um,151488
genet_slice_eco,bench_peak_tile_tests_per_cycle,3.9922
genet_slice_eco,bench_tile_tests_per_cycle,3.8198
genet_slice_eco,cell_area_um2,2958.59
genet_slice_eco,core_area_um2,12558.2
genet_slice_eco,die_area_um2,12762.4
genet_slice_eco,eco_base_cells_changed,0
genet_slice_eco,eco_changed_cells_pct,0
genet_slice_eco,excepted_endpoints,0
genet_slice_eco,exceptions,1
genet_slice_eco,hold_slack_ns,0.014526
genet_slice_eco,period_ns,1.111
genet_slice_eco,power_mw,30.0151
genet_slice_eco,setup_slack_ns,0.06683
genet_slice_eco,synth_cells,11605
genet_slice_eco,timed_endpoints,18230
genet_slice_eco,wire_length_um,151598
