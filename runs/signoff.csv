name,figure,value
prd,bench_sweep_cycles,2.36686e+06
prd,cell_area_um2,911134
prd,core_area_um2,3.16655e+06
prd,die_area_um2,3.38849e+06
prd,excepted_endpoints,13738
prd,exceptions,15
prd,hold_slack_ns,0.054814
prd,max_delays_ns,8
prd,period_ns,8.333
prd,power_mw,95.7204
prd,setup_slack_ns,0.166937
prd,synth_cells,84395
prd,timed_endpoints,50870
prd,wire_length_um,3.38632e+06
prd_eco,bench_sweep_cycles,2.36686e+06
prd_eco,cell_area_um2,899556
prd_eco,core_area_um2,3.16655e+06
prd_eco,die_area_um2,3.38849e+06
prd_eco,excepted_endpoints,13746
prd_eco,exceptions,15
prd_eco,hold_slack_ns,0.040202
prd_eco,max_delays_ns,8
prd_eco,period_ns,8.333
prd_eco,power_mw,95.9736
prd_eco,setup_slack_ns,0.107714
prd_eco,synth_cells,84395
prd_eco,timed_endpoints,50878
prd_eco,wire_length_um,3.38821e+06
