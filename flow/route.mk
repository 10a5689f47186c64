# The metrics reports time paths from ports whose budgets reference a clock
# pin behind a clock gate, and such a report does not end; figures come from
# scripts/stage_report.tcl instead.
export SKIP_REPORT_METRICS = 1

# global route
# layer adjustments stand in flow/fastroute.tcl; antennas are repaired after it
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route, ECO and fill
# Plain fill only, since the kit's decap cells break M1.b beside some cells.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The ECO stage (flow/eco.tcl) is off. Run 17 ran it on run 16's routed
# database in the fill stage's session: it met setup and every slew limit on
# the extracted view, but 25 of the 48 clock trunk nets (double width and
# spacing) came out open after its rerouting, though it had not moved their
# buffers. detailed_route alone in a fresh session on run 16's database,
# with no change at all, opened the same nets. The route repair
# reroutes in the detailed routing session and has opened no net in runs 10
# to 16, so the ECO is to move there.
# export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
# passes of the ECO: a buffer at the driver of each net with a slew or
# capacitance miss and of each slow driver on a failing path, then routing again
export PRD_ECO_PASSES = 2

# repair on extracted parasitics, then detailed routing again
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
# rounds of repair and routing again, until the extracted view passes
# Run 14 read setup -0.487, -0.353 and -0.670 ns on the views of rounds 1 to
# 3: after the first round the repaired nets' new routes undo about as much
# as the repair gains, and each round costs 25 minutes.
export PRD_ROUTE_REPAIR_ROUNDS = 1
# shift-mode constraints, for hold repair across the one tester clock
export PRD_SDC_SHIFT = $(PRD_ROOT)/constraints/shift.sdc
