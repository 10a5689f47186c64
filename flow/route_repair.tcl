# Repair on extracted parasitics after detailed routing, in rounds
# Nets that cross a macro have no vertical layer over it and detour round its
# end in detailed routing, so some came out three times as long as their
# global route and missed slew, capacitance and setup on the extracted view
# only. They are repaired here and routed again. Routing the repaired nets
# again makes new detours (run 10: -0.037 ns before routing again, -0.487 ns
# after), so the round repeats on the new wiring until the extracted view
# passes or PRD_ROUTE_REPAIR_ROUNDS rounds have run.
#
# Each round also repairs hold in the shift mode: there one tester clock
# drives both clock ports, so the FIFO words and the scan inputs have hold
# checks that the flow's constraints (both clocks, scan_in held) do not show.

source $::env(FLOW_DIR)/route_view.tcl
source $::env(FLOW_DIR)/useful_trim.tcl
source $::env(FLOW_DIR)/skew_balance.tcl

set block [ord::get_db_block]
set rounds $::env(PRD_ROUTE_REPAIR_ROUNDS)
for { set round 1 } { $round <= $rounds } { incr round } {
  set view [prd_route_view $round]
  prd_route_mode shift $view
  set shift [prd_route_figures "route repair, round $round, shift"]
  prd_route_mode func $view
  set func [prd_route_figures "route repair, round $round, func"]
  # late useful-skew branches and the tree's balance, first round only
  set late {}
  set balance 0
  if { $round == 1 } {
    set late [prd_useful_late "route repair, round $round"]
    set balance [prd_skew_needed "route repair, round $round"]
  }
  if { ![llength $late] && !$balance && [dict get $func setup] >= 0 && [dict get $func hold] >= 0 && [dict get $shift hold] >= 0 &&
       [dict get $func slew] == 0 && [dict get $func cap] == 0 } {
    utl::info FLW 972 "route repair: the extracted view passes after [expr { $round - 1 }] rounds"
    break
  }

  set before [prd_route_cells]
  remove_fillers
  global_route -start_incremental
  # The balance keeps the useful-skew registers that the trim leaves before
  # the plain tree's latest register (flow/skew_balance.tcl). A trim after
  # the balance, in the same incremental global route, ended the session
  # with a segmentation fault when the nets were routed again (run 61).
  if { [llength $late] } {
    prd_useful_trim $late "route repair, round $round"
  }
  if { $balance } {
    prd_skew_balance "route repair, round $round"
  }
  # run 14's third round stopped in repair_design (ORD-2018) and took the
  # whole routed stage with it, so a failed repair only ends the repairs of
  # this round, and what it changed is legalized and routed as usual
  set repaired 1
  foreach command {
    {repair_design -slew_margin 10 -cap_margin 10}
    {repair_timing -setup -setup_margin 0.05 -repair_tns 100}
    {repair_timing -hold -hold_margin 0.05}
  } {
    if { [catch { {*}$command } message] } {
      utl::warn FLW 973 "route repair, round $round: [lindex $command 0] stopped: $message"
      set repaired 0
      break
    }
  }
  # shift hold last: with it first, repair_design stopped on a net that the
  # hold repair had changed (RSZ-0074, no global route to its new pin). The
  # extracted view read again here no longer fits the nets that the repairs
  # above changed (STA-1651 warnings), so their hold is judged again in the
  # next round.
  if { $repaired && [dict get $shift hold] < 0 } {
    prd_route_mode shift $view
    if { [catch { repair_timing -hold -hold_margin 0.05 } message] } {
      utl::warn FLW 973 "route repair, round $round: shift-mode hold repair stopped: $message"
      set repaired 0
    }
    prd_route_mode func $view
  }
  detailed_placement
  check_placement
  prd_route_again $before "route repair, round $round"

  foreach {corner spef} $view {
    file delete $spef
  }

  # checkpoint of the routed database after each round
  write_db $::env(RESULTS_DIR)/5_2_route_round$round.odb
  if { !$repaired } {
    break
  }
}
if { $round > $rounds && $::env(PRD_ECO_PASSES) == 0 } {
  # figures of the last routing, for the log (the ECO's first view gives them
  # otherwise)
  set view [prd_route_view final]
  prd_route_mode shift $view
  prd_route_figures "route repair, after $rounds rounds, shift"
  prd_route_mode func $view
  prd_route_figures "route repair, after $rounds rounds, func"
}

# last few paths by buffers, in this session (flow/eco.tcl)
if { $::env(PRD_ECO_PASSES) > 0 } {
  source $::env(FLOW_DIR)/eco.tcl
}

# The pin corridors (flow/pin_corridors.tcl) run in the fill stage's session
# and in the ECO's measuring session, not here. In run 53 they ran at this
# point, three rounds, and the same seven ports came out above their layer
# each time: the router of this session had run before, and it seems not to
# read obstructions made after its first run (not traced further).
