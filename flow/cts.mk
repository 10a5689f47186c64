# clock tree
# Liberty limits every pin to a fanout of 8, the clock tree too, so leaf
# clusters stay at 8 sinks. Clock gates are split to those clusters before the
# tree is built.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl
# widest side of a gate's cluster, in um
# At 120 um the 54 gates split into 1,234 leaf copies (744 without a span
# limit), the tree took 404 buffers instead of 218, and global routing
# overflowed in the selector band (run 13). At 250 um there are 821 (run 14),
# and its clock pins meet the slew limit.
export PRD_GATE_CLUSTER_SPAN = 250

# A buffer every 300 um gave the shortest insertion delay that still met
# setup; 100 um stacked twice the levels on the way up the centre band.
export CTS_BUF_DISTANCE = 300

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists, and setup and hold are repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export PRD_FLOW_SDC = $(FLOW_DIR)/prd.sdc
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
