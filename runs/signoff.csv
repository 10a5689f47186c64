name,figure,value
prd,bench_sweep_cycles,2.36686e+06
prd,cell_area_um2,938910
prd,core_area_um2,3.16655e+06
prd,die_area_um2,3.38849e+06
prd,excepted_endpoints,13692
prd,exceptions,15
prd,hold_slack_ns,0.050748
prd,max_delays_ns,8
prd,period_ns,8.333
prd,power_mw,107.378
prd,setup_slack_ns,0.173619
prd,synth_cells,84496
prd,timed_endpoints,50873
prd,wire_length_um,3.34209e+06
prd_eco,bench_sweep_cycles,2.36686e+06
prd_eco,cell_area_um2,937207
prd_eco,core_area_um2,3.16655e+06
prd_eco,die_area_um2,3.38849e+06
prd_eco,excepted_endpoints,13692
prd_eco,exceptions,15
prd_eco,hold_slack_ns,0.035809
prd_eco,max_delays_ns,8
prd_eco,period_ns,8.333
prd_eco,power_mw,108.132
prd_eco,setup_slack_ns,0.058424
prd_eco,synth_cells,84496
prd_eco,timed_endpoints,50873
prd_eco,wire_length_um,3.34308e+06
