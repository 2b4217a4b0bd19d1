name,figure,value
saluda_sme,bench_cycles_per_shot,1025
saluda_sme,bench_latency_cycles,12
saluda_sme,cell_area_um2,1.96431e+06
saluda_sme,core_area_um2,5.93888e+06
saluda_sme,die_area_um2,6.15855e+06
saluda_sme,die_aspect_ratio,1.60015
saluda_sme,excepted_endpoints,35850
saluda_sme,exceptions,9
saluda_sme,frozen_die_area_um2,6.15855e+06
saluda_sme,hold_func_fast_margin_ns,0.056197
saluda_sme,hold_shift_fast_margin_ns,0.056189
saluda_sme,hold_slack_ns,0.056189
saluda_sme,max_delays_ns,49.259
saluda_sme,period_ns,9.259
saluda_sme,power_mw,21.725
saluda_sme,setup_slack_ns,0.280151
saluda_sme,synth_cells,99550
saluda_sme,timed_endpoints,86803
saluda_sme,wire_length_um,6.37705e+06
