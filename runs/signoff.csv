name,figure,value
saluda_sme,bench_cycles_per_shot,1025
saluda_sme,bench_latency_cycles,12
saluda_sme,cell_area_um2,2.07983e+06
saluda_sme,core_area_um2,5.54949e+06
saluda_sme,die_area_um2,5.7619e+06
saluda_sme,die_aspect_ratio,1.6002
saluda_sme,excepted_endpoints,37942
saluda_sme,exceptions,9
saluda_sme,hold_func_fast_margin_ns,0.051887
saluda_sme,hold_shift_fast_margin_ns,0.051886
saluda_sme,hold_slack_ns,0.051886
saluda_sme,max_delays_ns,49.259
saluda_sme,period_ns,9.259
saluda_sme,power_mw,22.2995
saluda_sme,recovered_die_area_um2,5.7619e+06
saluda_sme,setup_slack_ns,0.455544
saluda_sme,synth_cells,104988
saluda_sme,timed_endpoints,91758
saluda_sme,wire_length_um,7.14038e+06
