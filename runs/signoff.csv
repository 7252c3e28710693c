name,figure,value
genet_bin,bench_peak_tile_tests_per_cycle,3.9922
genet_bin,bench_tile_tests_per_cycle,3.8241
genet_bin,cell_area_um2,2173.85
genet_bin,core_area_um2,83924.6
genet_bin,die_area_um2,84500
genet_bin,excepted_endpoints,244
genet_bin,exceptions,8
genet_bin,hold_slack_ns,0.016861
genet_bin,max_delays_ns,0.9
genet_bin,period_ns,1
genet_bin,power_mw,142.717
genet_bin,setup_slack_ns,0.023626
genet_bin,synth_cells,5897
genet_bin,timed_endpoints,14256
genet_bin,wire_length_um,327473
genet_bin_eco,bench_peak_tile_tests_per_cycle,3.9922
genet_bin_eco,bench_tile_tests_per_cycle,3.8241
genet_bin_eco,cell_area_um2,2173.85
genet_bin_eco,core_area_um2,83924.6
genet_bin_eco,die_area_um2,84500
genet_bin_eco,excepted_endpoints,244
genet_bin_eco,exceptions,8
genet_bin_eco,hold_slack_ns,0.016861
genet_bin_eco,max_delays_ns,0.9
genet_bin_eco,period_ns,1
genet_bin_eco,power_mw,142.72
genet_bin_eco,setup_slack_ns,0.023626
genet_bin_eco,synth_cells,5897
genet_bin_eco,timed_endpoints,14256
genet_bin_eco,wire_length_um,327473
genet_setup,bench_peak_tile_tests_per_cycle,3.9922
genet_setup,bench_tile_tests_per_cycle,3.8241
genet_setup,cell_area_um2,3229.35
genet_setup,core_area_um2,6728.61
genet_setup,die_area_um2,6893.52
genet_setup,excepted_endpoints,0
genet_setup,exceptions,1
genet_setup,hold_slack_ns,0.012066
genet_setup,period_ns,1
genet_setup,power_mw,13.2236
genet_setup,setup_slack_ns,0.026299
genet_setup,synth_cells,18321
genet_setup,timed_endpoints,15152
genet_setup,wire_length_um,102155
genet_slice,bench_peak_tile_tests_per_cycle,3.9922
genet_slice,bench_tile_tests_per_cycle,3.8241
genet_slice,cell_area_um2,2740.33
genet_slice,core_area_um2,12882.1
genet_slice,die_area_um2,13091.3
genet_slice,excepted_endpoints,0
genet_slice,exceptions,1
genet_slice,hold_slack_ns,0.014382
genet_slice,period_ns,1
genet_slice,power_mw,31.3283
genet_slice,setup_slack_ns,0.040117
genet_slice,synth_cells,11631
genet_slice,timed_endpoints,18230
genet_slice,wire_length_um,156474
genet_slice_eco,bench_peak_tile_tests_per_cycle,3.9922
genet_slice_eco,bench_tile_tests_per_cycle,3.8241
genet_slice_eco,cell_area_um2,2740.33
genet_slice_eco,core_area_um2,12882.1
genet_slice_eco,die_area_um2,13091.3
genet_slice_eco,eco_base_cells_changed,0
genet_slice_eco,eco_changed_cells_pct,0
genet_slice_eco,excepted_endpoints,0
genet_slice_eco,exceptions,1
genet_slice_eco,hold_slack_ns,0.014377
genet_slice_eco,period_ns,1
genet_slice_eco,power_mw,31.329
genet_slice_eco,setup_slack_ns,0.04027
genet_slice_eco,synth_cells,11821
genet_slice_eco,timed_endpoints,18230
genet_slice_eco,wire_length_um,156686
