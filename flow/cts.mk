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

# The tree reaches the clock gates' pins and the ungated registers. Built
# through the gates as well, it put a root and two levels of sg13g2_buf_16
# behind each of the 809 gate copies: 2,388 buffers and 107,000 um2, 10% of
# the cell area, and 47,000 um2 in the selector band alone (run 23). Each gate
# drives its cluster through one buffer instead (clock_gates.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -clk_nets {core_clk fe_clk}
export PRD_GATE_BUFFER = sg13g2_buf_8

# slew that each clock buffer is sized for after the tree, at the slow corner
# on placement parasitics: about 100 ps at typical, where 150 ps is allowed
export PRD_CLOCK_SLEW = 0.155

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists, and setup and hold are repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export PRD_FLOW_SDC = $(FLOW_DIR)/prd.sdc
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
