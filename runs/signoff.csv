name,figure,value
saluda_sme,bench_cycles_per_shot,1025
saluda_sme,bench_latency_cycles,12
saluda_sme,cell_area_um2,2.06518e+06
saluda_sme,core_area_um2,5.93888e+06
saluda_sme,die_area_um2,6.15855e+06
saluda_sme,die_aspect_ratio,1.60015
saluda_sme,excepted_endpoints,35632
saluda_sme,exceptions,9
saluda_sme,frozen_die_area_um2,6.15855e+06
saluda_sme,hold_func_fast_margin_ns,0.04219
saluda_sme,hold_shift_fast_margin_ns,0.042187
saluda_sme,hold_slack_ns,0.042187
saluda_sme,max_delays_ns,49.259
saluda_sme,period_ns,9.259
saluda_sme,power_mw,41.5686
saluda_sme,setup_slack_ns,0.462926
saluda_sme,synth_cells,105112
saluda_sme,timed_endpoints,86602
saluda_sme,wire_length_um,9.02163e+06
