name,figure,value
saluda_sme,bench_cycles_per_shot,1025
saluda_sme,bench_latency_cycles,12
saluda_sme,cell_area_um2,2.32037e+06
saluda_sme,core_area_um2,5.93888e+06
saluda_sme,die_area_um2,6.15855e+06
saluda_sme,die_aspect_ratio,1.60015
saluda_sme,excepted_endpoints,44536
saluda_sme,exceptions,9
saluda_sme,frozen_die_area_um2,6.15855e+06
saluda_sme,hold_slack_ns,0.003046
saluda_sme,max_delays_ns,49.259
saluda_sme,period_ns,9.259
saluda_sme,power_mw,47.7402
saluda_sme,setup_slack_ns,0.313808
saluda_sme,synth_cells,110601
saluda_sme,timed_endpoints,109000
saluda_sme,wire_length_um,6.44047e+06
saluda_sme_eco1,bench_cycles_per_shot,1025
saluda_sme_eco1,bench_latency_cycles,12
saluda_sme_eco1,cell_area_um2,2.32038e+06
saluda_sme_eco1,core_area_um2,5.93888e+06
saluda_sme_eco1,die_area_um2,6.15855e+06
saluda_sme_eco1,die_aspect_ratio,1.60015
saluda_sme_eco1,eco_hold_func_fast_ns,0.034931
saluda_sme_eco1,eco_hold_shift_fast_ns,0.034931
saluda_sme_eco1,eco_setup_func_slow_ns,0.313808
saluda_sme_eco1,excepted_endpoints,44508
saluda_sme_eco1,exceptions,9
saluda_sme_eco1,frozen_die_area_um2,6.15855e+06
saluda_sme_eco1,hold_slack_ns,0.034931
saluda_sme_eco1,max_delays_ns,49.259
saluda_sme_eco1,period_ns,9.259
saluda_sme_eco1,power_mw,38.6411
saluda_sme_eco1,setup_slack_ns,0.313808
saluda_sme_eco1,synth_cells,109884
saluda_sme_eco1,timed_endpoints,108970
saluda_sme_eco1,wire_length_um,6.44113e+06
