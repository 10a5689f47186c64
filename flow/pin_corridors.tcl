# Pin corridors, after detailed routing (the base's fill stage,
# flow/route_corridors.tcl, and the ECO's measuring session, eco/eco.tcl)
# A port whose cells' diffusion (an input's diode, an output's driver) joins
# the pin only through layers above the pin's layer breaks the abstract's
# antenna rules (doc/integration.rst, Antennas): a top gate or driver on that
# pin sees no diffusion until those layers are made. The port cells stand at
# the pins (flow/port_cells.tcl), but the router still takes some of those
# short nets over Metal3 or Metal4, and neither router holds one net to a
# layer range.
#
# flow/pin_joins.py lists such ports on the routed database. Each gets a
# corridor: obstructions on every routing layer above its pin's, from the pin
# to its cells and PRD_PIN_CORRIDOR_MARGIN beyond on every side, so that a
# way round costs more than the way through. Its wire is removed and routed
# again; other nets in a corridor leave it, since the router mends their
# violations against the obstructions in the same pass. A round repeats on
# the ports that the last one pushed out, with every earlier corridor kept,
# and the obstructions go once the rounds end.
#
# On a copy of run 51's routed base (runs/handoff_2.rst), one round took the
# seven ports to three, with a micron of margin four stayed; a second round
# with every corridor kept left two, where a port buffer stands off its
# pin's track and its wire must cross its neighbours' Metal2 wires. In run
# 53's ECO one round took the seven to three (scan_in[2], scan_out[2],
# scan_out[6]). In a session where the router had run before, the corridors
# changed nothing (run 53's base, three rounds), so they run where the
# router starts fresh. Port cells stay at their spots from the placement on
# (flow/port_hold.tcl).
proc ::prd_pin_corridors { label rounds } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set margin [expr { round($::env(PRD_PIN_CORRIDOR_MARGIN) * $dbu) }]
  set obstructions {}
  for { set round 1 } { $round <= $rounds + 1 } { incr round } {
    set rows [prd_pin_joins ${label}_$round]
    if { [llength $rows] == 0 } {
      utl::info FLW 1020 "$label, round $round: every port joins its cells at its pin's layer"
      break
    }
    if { $round > $rounds } {
      utl::warn FLW 1023 "$label: [llength $rows] ports still join their cells above the pin's layer after $rounds rounds,\
        first [lindex [lindex $rows 0] 0]"
      break
    }
    set nets {}
    foreach row $rows {
      set cells [lassign $row name pin_layer joined_layer]
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      set box [$bterm getBBox]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      foreach cell $cells {
        set iterm [$block findITerm $cell]
        if { $iterm == "NULL" } {
          utl::error FLW 1024 "$label: $cell of port $name is not in the database"
        }
        set cell_box [$iterm getBBox]
        set x1 [expr { min($x1, [$cell_box xMin]) }]
        set y1 [expr { min($y1, [$cell_box yMin]) }]
        set x2 [expr { max($x2, [$cell_box xMax]) }]
        set y2 [expr { max($y2, [$cell_box yMax]) }]
      }
      set x1 [expr { max([$die xMin], $x1 - $margin) }]
      set y1 [expr { max([$die yMin], $y1 - $margin) }]
      set x2 [expr { min([$die xMax], $x2 + $margin) }]
      set y2 [expr { min([$die yMax], $y2 + $margin) }]
      set level [[$tech findLayer $pin_layer] getRoutingLevel]
      foreach layer [$tech getLayers] {
        if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $level && [$layer getRoutingLevel] <= $top } {
          lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
        }
      }
      utl::info FLW 1021 [format "%s, round %d: corridor for %s (pin on %s, joined on %s), %.2f %.2f %.2f %.2f um" \
        $label $round $name $pin_layer $joined_layer [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }] \
        [expr { $x2 / double($dbu) }] [expr { $y2 / double($dbu) }]]
      lappend nets $net
    }
    global_route -start_incremental
    foreach net $nets {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    # a session of its own routes the trunk's double-width nets again too
    # (flow/route_view.tcl)
    if { $::prd_route_fresh } {
      foreach net [$block getNets] {
        if { [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    # the new wires can break antenna rules again
    for { set pass 0 } { $pass < 3 && [repair_antennas] } { incr pass } {
      detailed_route {*}$::all_args
    }
    utl::info FLW 1022 "$label, round $round: [llength $nets] ports routed again in corridors"
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# ports whose cells join the pin above its layer, from a snapshot of the
# database: name, pin layer, joined layer and the cell pins, a port a row
proc ::prd_pin_joins { tag } {
  set snapshot $::env(RESULTS_DIR)/5_pin_joins_$tag.odb
  set list $::env(RESULTS_DIR)/5_pin_joins_$tag.txt
  write_db $snapshot
  exec openroad -python -no_init -exit $::env(FLOW_DIR)/pin_joins.py --odb $snapshot --out $list \
    > $::env(LOG_DIR)/5_pin_joins_$tag.log 2>@1
  file delete $snapshot
  set channel [open $list]
  set rows [split [string trim [read $channel]] "\n"]
  close $channel
  return $rows
}
