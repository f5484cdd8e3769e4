name,figure,value
tfe,bench_cycles,827608
tfe,bench_ingress_words_per_cycle,1
tfe,bench_sample_interval_cycles,15
tfe,cell_area_um2,1.32249e+06
tfe,core_area_um2,7.41046e+06
tfe,die_area_um2,7.53134e+06
tfe,excepted_endpoints,27138
tfe,exceptions,19
tfe,hold_slack_ns,0.099744
tfe,max_delays_ns,99.645
tfe,period_ns,9.645
tfe,power_mw,39.7299
tfe,setup_slack_ns,0.329484
tfe,synth_cells,114176
tfe,timed_endpoints,60921
tfe,wire_length_um,3.87374e+06
tfe_eco,bench_cycles,827608
tfe_eco,bench_ingress_words_per_cycle,1
tfe_eco,bench_sample_interval_cycles,15
tfe_eco,cell_area_um2,1.50614e+06
tfe_eco,core_area_um2,7.41046e+06
tfe_eco,die_area_um2,7.53134e+06
tfe_eco,excepted_endpoints,27140
tfe_eco,exceptions,19
tfe_eco,hold_slack_ns,0.099844
tfe_eco,max_delays_ns,99.645
tfe_eco,period_ns,9.645
tfe_eco,power_mw,41.0102
tfe_eco,setup_slack_ns,0.080931
tfe_eco,synth_cells,114176
tfe_eco,timed_endpoints,60922
tfe_eco,wire_length_um,4.00088e+06
