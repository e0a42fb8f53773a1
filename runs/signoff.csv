name,figure,value
mojarra_dce,bench_max_latency_cycles,6
mojarra_dce,bench_records_per_kcycle,500
mojarra_dce,cell_area_um2,5337.58
mojarra_dce,core_area_um2,25432.1
mojarra_dce,die_area_um2,26903.9
mojarra_dce,excepted_endpoints,80
mojarra_dce,exceptions,15
mojarra_dce,hold_slack_ns,0.009756
mojarra_dce,max_delays_ns,0.943
mojarra_dce,period_ns,0.943
mojarra_dce,power_mw,77.8732
mojarra_dce,setup_slack_ns,0.065797
mojarra_dce,synth_cells,31957
mojarra_dce,timed_endpoints,27302
mojarra_dce,wire_length_um,422476
mojarra_dce_iae,bench_max_latency_cycles,6
mojarra_dce_iae,bench_records_per_kcycle,500
mojarra_dce_iae,cell_area_um2,5379.12
mojarra_dce_iae,core_area_um2,25432.1
mojarra_dce_iae,die_area_um2,26903.9
mojarra_dce_iae,excepted_endpoints,80
mojarra_dce_iae,exceptions,15
mojarra_dce_iae,hold_slack_ns,0.009601
mojarra_dce_iae,max_delays_ns,0.943
mojarra_dce_iae,period_ns,0.943
mojarra_dce_iae,power_mw,77.9914
mojarra_dce_iae,setup_slack_ns,0.053814
mojarra_dce_iae,synth_cells,32103
mojarra_dce_iae,timed_endpoints,27472
mojarra_dce_iae,wire_length_um,434774
