source $::env(PRD_SDC_FUNC)

# The flow times scan shift on the functional clocks, so test_mode and scan_en
# stay free here and the shift paths get hold repair. Sign-off holds them per mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# With test_mode free, the reset bypass of prd_reset_sync joins the reset ports
# to s_axis_tready through logic; in every sign-off mode that path is either
# cut by test_mode = 0 or bounded without the functional output delay.
set_false_path -from [get_ports {core_rst_n fe_rst_n}] -to [all_outputs]

# scan_in is held at 0 in the functional constraints, so the flow would neither
# buffer the port nor repair the hold of the first flop of each chain. Here
# it is free and timed like a scan input: chains 0 to 6 start on core_clk and
# chain 7 on fe_clk, at the mean arrival of the clock, as in the shift mode.
unset_case_analysis [get_ports scan_in*]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_mean [at_mean_arrival core_clk]
set_input_delay {*}$scan_core_mean -max 2.0 $scan_core_inputs
set_input_delay {*}$scan_core_mean -min 0.0 $scan_core_inputs
set scan_fe_mean [at_mean_arrival fe_clk]
set_input_delay {*}$scan_fe_mean -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$scan_fe_mean -min 0.0 [get_ports {scan_in[7]}]
