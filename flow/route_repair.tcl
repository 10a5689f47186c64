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

if { ![info exists ::all_args] } {
  # sourced outside the flow's detailed routing step (an ECO session)
  set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
}

# extraction in a session of its own, with capacitance scaled to the sign-off
# corners (max RC 1.12 at slow, min RC 0.88 at fast); returns corner and file
proc ::prd_route_view { tag } {
  set snapshot $::env(RESULTS_DIR)/5_2_route_repair_$tag.odb
  set spef $::env(RESULTS_DIR)/5_2_route_repair_$tag.spef
  write_db $snapshot
  exec env EXTRACT_ODB=$snapshot EXTRACT_SPEF=$spef openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl \
    > $::env(RESULTS_DIR)/5_2_route_repair_${tag}_extract.log 2>@1
  file delete $snapshot
  set view {}
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec python3 $::env(FLOW_DIR)/scale_spef.py $spef $scale $spef.$corner
    lappend view $corner $spef.$corner
  }
  file delete $spef
  return $view
}

# constraints of one mode on the extracted view
proc ::prd_route_mode { mode view } {
  sta::clear_sta
  # the port delays that /opt/signoff/sdc.tcl recorded went with the old constraints
  if { [info exists ::clock_arrival::referenced] } {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1
  if { $mode == "func" } {
    source $::env(PRD_FLOW_SDC)
  } else {
    source $::env(PRD_SDC_SHIFT)
  }
  set_propagated_clock [all_clocks]
  foreach {corner spef} $view {
    read_spef -corner $corner $spef
  }
}

proc ::prd_route_figures { label } {
  set figures [dict create \
    setup [format %.3f [sta::worst_slack -max]] \
    hold [format %.3f [sta::worst_slack -min]] \
    tns [format %.2f [sta::total_negative_slack -max]] \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count]]
  set text {}
  dict for {key value} $figures {
    lappend text "$key $value"
  }
  utl::info FLW 971 "route repair, $label: [join $text {, }]"
  return $figures
}

set block [ord::get_db_block]
set rounds $::env(PRD_ROUTE_REPAIR_ROUNDS)
for { set round 1 } { $round <= $rounds } { incr round } {
  set view [prd_route_view $round]
  prd_route_mode shift $view
  set shift [prd_route_figures "round $round, shift"]
  prd_route_mode func $view
  set func [prd_route_figures "round $round, func"]
  if { [dict get $func setup] >= 0 && [dict get $func hold] >= 0 && [dict get $shift hold] >= 0 &&
       [dict get $func slew] == 0 && [dict get $func cap] == 0 } {
    utl::info FLW 972 "route repair: the extracted view passes after [expr { $round - 1 }] rounds"
    break
  }

  # cells and places before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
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

  # wires of every net on a new, moved or resized cell are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 970 "route repair, round $round: [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect
  detailed_route {*}$::all_args

  # the new wires can break antenna rules again
  for { set pass 0 } { $pass < 3 && [repair_antennas] } { incr pass } {
    detailed_route {*}$::all_args
  }
  foreach {corner spef} $view {
    file delete $spef
  }

  # checkpoint of the routed database after each round
  write_db $::env(RESULTS_DIR)/5_2_route_round$round.odb
  if { !$repaired } {
    break
  }
}
if { $round > $rounds } {
  # figures of the last routing, for the log
  set view [prd_route_view final]
  prd_route_mode shift $view
  prd_route_figures "after $rounds rounds, shift"
  prd_route_mode func $view
  prd_route_figures "after $rounds rounds, func"
}
