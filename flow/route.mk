# The metrics reports time paths from ports whose budgets reference a clock
# pin behind a clock gate, and such a report does not end; figures come from
# scripts/stage_report.tcl instead.
export SKIP_REPORT_METRICS = 1

# global route
# port cells held at their spots
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/port_hold.tcl
# layer adjustments stand in flow/fastroute.tcl; antennas are repaired after it
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# repair_antennas in the stages that source flow/port_hold.tcl works to 15%
# under the kit's ratios: the router's abstract wires read under the drawn
# layout's areas (flow/port_hold.tcl). The macros' own wire is in their
# abstracts' gate areas (scripts/macro_antenna_lef.py).
export PRD_ANTENNA_MARGIN = 15
# drivers sized for their wires on the global-route view (flow/grt_sizing.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_sizing.tcl
# paths within this slack of failing, ns: run 35 lost 0.40 ns on its worst
# endpoints from the global-route estimate to the extracted view, run 37
# 0.30 ns and a run with one pass of this sizing 0.36 ns, and the bound
# takes in the paths that such a loss would make fail
export PRD_GRT_SIZE_SLACK = 0.8
# load above which a drive-1 gate gets its drive-2 twin or a buffer, fF
export PRD_GRT_SIZE_GATE_CAP = 16
# load per unit of drive above which a buffer goes up a size, fF
export PRD_GRT_SIZE_BUF_CAP = 12
# passes of sizing and global routing again; on run 37's global route the
# estimate read +0.144, +0.209 and +0.209 ns after passes 1 to 3, where the
# worst path had become a tone macro's read to its register
export PRD_GRT_SIZE_PASSES = 3

# detailed route, ECO and fill
# Plain fill only, since the kit's decap cells break M1.b beside some cells.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# the antenna repair after detailed routing works to the same margin and
# holds the port cells, as in global routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/port_hold.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# passes of the ECO stage (flow/eco.tcl), which follows the route repair in
# the detailed routing session: sizing, a buffer at the driver of each net
# with a slew or capacitance miss and of each slow driver on a failing path,
# then routing again. The pass ends the stage early once the extracted view
# passes. Two passes left run 35 at -0.114 ns. It ran once in a session of its
# own (run 17), where detailed routing reads the trunk's double-width wires
# back at the default width and left trunk nets open.
export PRD_ECO_PASSES = 4

# Port nets that join their cells' diffusion above the pin's layer are
# routed again in corridors where the router starts fresh: the base's fill
# stage (flow/route_corridors.tcl) and the ECO's measuring session
# (flow/pin_corridors.tcl). The margin of the obstructions round each pin and
# its cells, um: on a copy of run 51's routed base a micron of margin left
# four of seven such ports and five microns three.
export PRD_PIN_CORRIDOR_MARGIN = 5
# rounds in the base; on that copy a second round took three ports to two
export PRD_PIN_CORRIDOR_ROUNDS = 2
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_corridors.tcl

# repair on extracted parasitics, then detailed routing again
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
# rounds of repair and routing again, until the extracted view passes
# Run 14 read setup -0.487, -0.353 and -0.670 ns on the views of rounds 1 to
# 3: after the first round the repaired nets' new routes undo about as much
# as the repair gains, and each round costs 25 minutes.
export PRD_ROUTE_REPAIR_ROUNDS = 1
# Room below the plain tree's latest register that every useful-skew branch
# keeps after routing, ns; a later branch is taken out in the first round
# (flow/useful_trim.tcl). On run 52's base 16 useful-skew registers came
# later than the plain tree's latest register (2.072 ns at slow), 15 of them
# with 0.98 ns or more of setup slack at their inputs and one with 0.40 ns;
# within 0.02 ns below it came six more, with 0.37 to 1.43 ns. The ECO moved
# the branches 7 ps less than the tree.
export PRD_USEFUL_ROOM = 0.02
# The core_clk tree is balanced again on the first round's extracted view
# (flow/skew_balance.tcl). The plan's skew limit is 0.6 ns at slow, over the
# registers and macro pins; the goal leaves room for the change that
# routing again makes and for the ECO, which on run 59 widened the spread
# by 0.043 ns. Replayed on run 59's routed base (on its extracted view, not
# routed again), goal 0.45 sized three tree buffers up and put 17 buffers
# ahead of early subtrees, for 1.603 to 2.059 ns.
export PRD_SKEW_GOAL = 0.45
# a delayed subtree's latest sink stays this far before the latest sink, ns
export PRD_SKEW_GUARD = 0.03
# delay that one balancing buffer is taken to add when a subtree is chosen,
# ns; on run 59's and run 60's extracted views one added 0.05 to 0.116 ns
export PRD_SKEW_STEP = 0.12
# groups whose latest sink comes after this quantile of every sink get
# their driver one size up
export PRD_SKEW_LATE = 0.999
# rounds of balancing buffers, one buffer a subtree each
export PRD_SKEW_LEVELS = 3
export PRD_SKEW_CELL = sg13g2_buf_2
# shift-mode constraints, for hold repair across the one tester clock
export PRD_SDC_SHIFT = $(PRD_ROOT)/constraints/shift.sdc
