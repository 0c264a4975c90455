name,figure,value
bimini_cir,bench_cycles,21603
bimini_cir,bench_idle_end_ns,48002.5
bimini_cir,bench_idle_start_ns,8002.5
bimini_cir,bench_input_rate_pct,100
bimini_cir,bench_workload_end_ns,152302
bimini_cir,bench_workload_start_ns,6002.5
bimini_cir,cell_area_um2,828709
bimini_cir,core_area_um2,7.20278e+06
bimini_cir,die_area_um2,7.53298e+06
bimini_cir,excepted_endpoints,1380
bimini_cir,exceptions,20
bimini_cir,hold_slack_ns,0.038502
bimini_cir,max_delays_ns,5
bimini_cir,period_ns,7.1428
bimini_cir,power_mw,169.638
bimini_cir,setup_slack_ns,0.059115
bimini_cir,synth_cells,30062
bimini_cir,timed_endpoints,37627
bimini_cir,wire_length_um,3.72708e+06
bimini_cir_eco1,bench_cycles,21603
bimini_cir_eco1,bench_idle_end_ns,48002.5
bimini_cir_eco1,bench_idle_start_ns,8002.5
bimini_cir_eco1,bench_input_rate_pct,100
bimini_cir_eco1,bench_workload_end_ns,152302
bimini_cir_eco1,bench_workload_start_ns,6002.5
bimini_cir_eco1,cell_area_um2,831489
bimini_cir_eco1,core_area_um2,7.20278e+06
bimini_cir_eco1,die_area_um2,7.53298e+06
bimini_cir_eco1,excepted_endpoints,1380
bimini_cir_eco1,exceptions,20
bimini_cir_eco1,hold_slack_ns,0.050261
bimini_cir_eco1,max_delays_ns,5
bimini_cir_eco1,period_ns,7.1428
bimini_cir_eco1,power_mw,169.891
bimini_cir_eco1,setup_slack_ns,0.012994
bimini_cir_eco1,synth_cells,30217
bimini_cir_eco1,timed_endpoints,37867
bimini_cir_eco1,wire_length_um,3.88996e+06
bimini_cir_patched-final,bench_cycles,21605
bimini_cir_patched-final,bench_idle_end_ns,48022.5
bimini_cir_patched-final,bench_idle_start_ns,8022.5
bimini_cir_patched-final,bench_input_rate_pct,100
bimini_cir_patched-final,bench_workload_end_ns,152322
bimini_cir_patched-final,bench_workload_start_ns,6022.5
bimini_cir_patched-final,cell_area_um2,839715
bimini_cir_patched-final,core_area_um2,7.20278e+06
bimini_cir_patched-final,die_area_um2,7.53298e+06
bimini_cir_patched-final,excepted_endpoints,1436
bimini_cir_patched-final,exceptions,21
bimini_cir_patched-final,hold_slack_ns,0.067037
bimini_cir_patched-final,max_delays_ns,5
bimini_cir_patched-final,period_ns,7.1428
bimini_cir_patched-final,power_mw,169.857
bimini_cir_patched-final,setup_slack_ns,0.050504
bimini_cir_patched-final,synth_cells,30810
bimini_cir_patched-final,timed_endpoints,38126
bimini_cir_patched-final,wire_length_um,3.86274e+06
cir_slice,bench_cycles,21603
cir_slice,bench_idle_end_ns,48002.5
cir_slice,bench_idle_start_ns,8002.5
cir_slice,bench_input_rate_pct,100
cir_slice,bench_workload_end_ns,152302
cir_slice,bench_workload_start_ns,6002.5
cir_slice,cell_area_um2,303676
cir_slice,core_area_um2,1.145e+06
cir_slice,die_area_um2,1.16761e+06
cir_slice,excepted_endpoints,0
cir_slice,exceptions,5
cir_slice,hold_slack_ns,0.066837
cir_slice,period_ns,7.1428
cir_slice,power_mw,33.2567
cir_slice,setup_slack_ns,0.211374
cir_slice,synth_cells,14586
cir_slice,timed_endpoints,12513
cir_slice,wire_length_um,1.04118e+06
