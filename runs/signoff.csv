name,figure,value
sculptor_tfe,bench_groups_per_cycle,1
sculptor_tfe,bench_sets_per_cycle,0.25
sculptor_tfe,cell_area_um2,6400.85
sculptor_tfe,core_area_um2,160804
sculptor_tfe,die_area_um2,160804
sculptor_tfe,excepted_endpoints,144
sculptor_tfe,exceptions,16
sculptor_tfe,hold_slack_ns,0.004904
sculptor_tfe,max_delays_ns,11
sculptor_tfe,period_ns,1
sculptor_tfe,power_mw,360.153
sculptor_tfe,setup_slack_ns,0.048293
sculptor_tfe,synth_cells,23907
sculptor_tfe,timed_endpoints,66932
sculptor_tfe,wire_length_um,718583
tfe_tile,bench_groups_per_cycle,1
tfe_tile,bench_sets_per_cycle,0.25
tfe_tile,cell_area_um2,4473.07
tfe_tile,core_area_um2,6882.93
tfe_tile,die_area_um2,7247.54
tfe_tile,excepted_endpoints,0
tfe_tile,exceptions,2
tfe_tile,hold_slack_ns,0.010982
tfe_tile,period_ns,1
tfe_tile,power_mw,16.9547
tfe_tile,setup_slack_ns,0.008143
tfe_tile,synth_cells,25026
tfe_tile,timed_endpoints,21320
tfe_tile,wire_length_um,212760
