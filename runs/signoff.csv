name,figure,value
prd,bench_sweep_cycles,2.36686e+06
prd,cell_area_um2,1.0198e+06
prd,core_area_um2,3.16655e+06
prd,die_area_um2,3.38849e+06
prd,excepted_endpoints,13704
prd,exceptions,15
prd,hold_slack_ns,0.011187
prd,max_delays_ns,8
prd,period_ns,8.333
prd,power_mw,128.839
prd,setup_slack_ns,-0.353357
prd,synth_cells,84496
prd,timed_endpoints,50834
prd,wire_length_um,3.24083e+06
