name,figure,value
prd,bench_sweep_cycles,2.36686e+06
prd,cell_area_um2,917858
prd,core_area_um2,3.16655e+06
prd,die_area_um2,3.38849e+06
prd,excepted_endpoints,13743
prd,exceptions,15
prd,hold_slack_ns,0.01427
prd,max_delays_ns,8
prd,period_ns,8.333
prd,power_mw,95.888
prd,setup_slack_ns,0.062404
prd,synth_cells,84395
prd,timed_endpoints,50872
prd,wire_length_um,3.38883e+06
prd_eco,bench_sweep_cycles,2.36686e+06
prd_eco,cell_area_um2,901677
prd_eco,core_area_um2,3.16655e+06
prd_eco,die_area_um2,3.38849e+06
prd_eco,excepted_endpoints,13757
prd_eco,exceptions,15
prd_eco,hold_slack_ns,0.045709
prd_eco,max_delays_ns,8
prd_eco,period_ns,8.333
prd_eco,power_mw,96.0799
prd_eco,setup_slack_ns,0.06676
prd_eco,synth_cells,84395
prd_eco,timed_endpoints,50889
prd_eco,wire_length_um,3.38929e+06
