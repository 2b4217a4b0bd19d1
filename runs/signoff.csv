name,figure,value
saluda_sme,bench_cycles_per_shot,1025
saluda_sme,bench_latency_cycles,12
saluda_sme,cell_area_um2,2.07784e+06
saluda_sme,core_area_um2,5.54949e+06
saluda_sme,die_area_um2,5.7619e+06
saluda_sme,die_aspect_ratio,1.6002
saluda_sme,excepted_endpoints,37880
saluda_sme,exceptions,9
saluda_sme,frozen_die_height_um,1897.56
saluda_sme,frozen_die_width_um,3036.48
saluda_sme,hold_func_fast_margin_ns,0.034048
saluda_sme,hold_shift_fast_margin_ns,0.034048
saluda_sme,hold_slack_ns,0.034048
saluda_sme,max_delays_ns,49.259
saluda_sme,period_ns,9.259
saluda_sme,power_mw,23.2305
saluda_sme,recovered_die_area_um2,5.7619e+06
saluda_sme,setup_func_slow_margin_ns,0.287671
saluda_sme,setup_slack_ns,0.287671
saluda_sme,synth_cells,105047
saluda_sme,timed_endpoints,91682
saluda_sme,wire_length_um,7.24513e+06
saluda_sme_eco2,bench_cycles_per_shot,1025
saluda_sme_eco2,bench_latency_cycles,12
saluda_sme_eco2,cell_area_um2,2.07983e+06
saluda_sme_eco2,core_area_um2,5.54949e+06
saluda_sme_eco2,die_area_um2,5.7619e+06
saluda_sme_eco2,die_aspect_ratio,1.6002
saluda_sme_eco2,eco_setup_func_slow_ns,0.455521
saluda_sme_eco2,excepted_endpoints,37942
saluda_sme_eco2,exceptions,9
saluda_sme_eco2,frozen_die_height_um,1897.56
saluda_sme_eco2,frozen_die_width_um,3036.48
saluda_sme_eco2,hold_func_fast_margin_ns,0.051875
saluda_sme_eco2,hold_shift_fast_margin_ns,0.051875
saluda_sme_eco2,hold_slack_ns,0.051875
saluda_sme_eco2,max_delays_ns,49.259
saluda_sme_eco2,period_ns,9.259
saluda_sme_eco2,power_mw,22.2983
saluda_sme_eco2,recovered_die_area_um2,5.7619e+06
saluda_sme_eco2,setup_slack_ns,0.455521
saluda_sme_eco2,synth_cells,104982
saluda_sme_eco2,timed_endpoints,91758
saluda_sme_eco2,wire_length_um,7.14782e+06
