# extracted views and rerouting, for the route repair and the ECO

# port cells held at their spots
source $::env(FLOW_DIR)/port_hold.tcl

# The detailed routing step does not apply the flow's don't-use list, so the
# repairs here used sg13g2_buf_1 again: run 26's route repair put one at a
# fanout of 8 and 341 fF (2.1 ns of slew) on its worst path.
if { [info exists ::env(DONT_USE_CELLS)] && [llength $::env(DONT_USE_CELLS)] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# In a session of its own, detailed routing reads every existing wire back at
# the layer's default width, the wires of nets with a non-default rule
# included, and reroutes round them: on run 16's database 25 of the 48
# double-width trunk nets came out open. Their wires are removed and routed
# again from their guides there (run 16's database: no open net, no
# violation, 13 minutes).
set ::prd_route_fresh [expr { ![info exists ::all_args] }]
if { $::prd_route_fresh } {
  set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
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
  utl::info FLW 971 "$label: [join $text {, }]"
  return $figures
}

# cells and places, before a change
proc ::prd_route_cells { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# wires of every net on a new, moved or resized cell are routed again
proc ::prd_route_again { before label } {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
  if { $::prd_route_fresh } {
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getNonDefaultRule] != "NULL" } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 970 "$label: [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect
  detailed_route {*}$::all_args

  # the new wires can break antenna rules again
  for { set pass 0 } { $pass < 3 && [repair_antennas] } { incr pass } {
    detailed_route {*}$::all_args
  }
}

source $::env(FLOW_DIR)/pin_corridors.tcl
