# port cells at the pins, the macro inputs' diodes, then the reset trees
source $::env(FLOW_DIR)/port_cells.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
prd::macro_input_diodes
detailed_placement
source $::env(FLOW_DIR)/reset_tree.tcl

# setup repair on the legal placement, then legalize again
# Hold waits for the clock tree. The TNS effort is capped, since a path that
# misses by nanoseconds is an RTL fix, not a sizing one.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -setup_margin 0.0
# diodes beside the gates that the macros drive, on the repaired netlist
prd::macro_load_diodes
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 2
