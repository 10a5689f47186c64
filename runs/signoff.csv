name,figure,value
prd,bench_sweep_cycles,2.36686e+06
prd,cell_area_um2,1.03607e+06
prd,core_area_um2,3.16655e+06
prd,die_area_um2,3.38849e+06
prd,excepted_endpoints,13685
prd,exceptions,15
prd,hold_slack_ns,0.06048
prd,max_delays_ns,8
prd,period_ns,8.333
prd,power_mw,130.587
prd,setup_slack_ns,0.017289
prd,synth_cells,84496
prd,timed_endpoints,50781
prd,wire_length_um,3.26992e+06
