# ECO on the routed database, ahead of fill
# The route repair judges slew and capacitance on a view that is stale for the
# nets it changes, and their new routes bring some misses back (run 14: 19
# slew and 10 capacitance pins at slow, on long detours and on the tone
# macros' A_DOUT pins, whose limit is 64 fF). The setup misses that remain
# come from small cells driving such detours (run 14: an a221oi_1 at 2.2 ns of
# slew took 1.8 ns of the worst path). Each of those nets gets a buffer at its
# driver, so that the driver sees a short wire and one input and the buffer
# drives the long route. An input pin with a miss of its own on a net whose
# driver has none (a macro address pin, whose limit is 0.595 ns) gets a
# buffer beside it instead. Cells are also resized, with every other cell
# locked while the changed ones are legalized: without the locks, sizing on
# run 14 moved cells up to 28 um, 321 nets were routed again and setup went
# from -0.353 to -0.449 ns. Hold is repaired last in both modes. One pass on run 14 took setup from -0.353 to -0.135 ns, and its new
# routes make new slow drivers, so a second pass follows.

source $::env(FLOW_DIR)/route_view.tcl

set eco_cell sg13g2_buf_4
# output slew above which a driver on a failing path gets a buffer, ns
set eco_slew [expr { [info exists ::env(PRD_ECO_SLEW)] ? $::env(PRD_ECO_SLEW) : 0.5 }]
set block [ord::get_db_block]

# Nets with a slew or capacitance within 1% of its limit in the loaded mode,
# and input pins with such a miss of their own (macro inputs have tighter
# limits). The worst pins are read with their slack, because
# report_check_types -violators leaves out pins over their limit by less than
# OpenSTA's tolerance: a tone macro's A_DOUT[1] at 64.35 fF against 64 fF,
# which sign-off counts (run 16's database).
proc prd_eco_electrical { nets_name loads_name } {
  upvar $nets_name nets
  upvar $loads_name loads
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_count 1000 -no_line_splits -digits 4
  }
  foreach line [split $report "\n"] {
    if { ![regexp {\((MET|VIOLATED)\)$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slack] } {
      utl::error FLW 975 "ECO: unparsed line of the electrical report: $line"
    }
    if { $slack >= 0.01 * $limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 976 "ECO: no net on $name"
    }
    if { [$iterm getIoType] == "INPUT" } {
      dict set loads $name [[$iterm getNet] getName]
    } else {
      dict set nets [[$iterm getNet] getName] "$name, electrical"
    }
  }
}

# nets of slow drivers on the worst path to each failing endpoint
proc prd_eco_slow_drivers { nets_name slew_limit } {
  upvar $nets_name nets
  with_output_to_variable report {
    report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
      -fields {slew cap} -digits 3
  }
  foreach line [split $report "\n"] {
    # capacitance, slew, delay, time, edge, output pin, cell
    if { ![regexp {^\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \(} $line -> slew name] } {
      continue
    }
    if { $slew <= $slew_limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 976 "ECO: no net on $name"
    }
    set net_name [[$iterm getNet] getName]
    if { ![dict exists $nets $net_name] } {
      dict set nets $net_name "$name, slew $slew ns"
    }
  }
}

# passes of buffers and routing again, until the extracted view passes
set passes [expr { [info exists ::env(PRD_ECO_PASSES)] ? $::env(PRD_ECO_PASSES) : 2 }]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
for { set pass 1 } { $pass <= $passes } { incr pass } {
  set view [prd_route_view eco_$pass]
  set nets [dict create]
  set loads [dict create]
  prd_route_mode shift $view
  set shift [prd_route_figures "ECO pass $pass, before, shift"]
  prd_eco_electrical nets loads
  prd_route_mode func $view
  set func [prd_route_figures "ECO pass $pass, before, func"]
  prd_eco_electrical nets loads
  set electrical [dict size $nets]
  prd_eco_slow_drivers nets $eco_slew
  if { [dict size $nets] == 0 && [dict size $loads] == 0 && [dict get $func setup] >= 0 && [dict get $func hold] >= 0 && [dict get $shift hold] >= 0 } {
    utl::info FLW 978 "ECO: the extracted view passes after [expr { $pass - 1 }] passes"
    foreach {corner spef} $view {
      file delete $spef
    }
    break
  }

  set before [prd_route_cells]
  global_route -start_incremental

  # Setup by sizing and pin swaps, as the kit-update ECO repairs it. Buffers
  # alone left run 35 at -0.114 ns after two passes (-0.106 before the
  # second), on paths with no driver over the slew bound.
  if { [catch { repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal \
                  -skip_gate_cloning } message] } {
    utl::warn FLW 979 "ECO pass $pass: setup repair stopped: $message"
  }

  # a buffer at the driver of every chosen net
  set count 0
  dict for {net_name reason} $nets {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      utl::warn FLW 977 "ECO: $net_name ($reason) has no cell driver and stays as it is"
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $eco_cell -net $net_name -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
      -buffer_name prd_eco_${pass}_$count -net_name prd_eco_net_${pass}_$count
    utl::report "  ECO buffer on $net_name, driven by [[$driver getInst] getName]/[[$driver getMTerm] getName] ($reason)"
    incr count
  }

  # a buffer at each input pin with a miss on a net whose driver has none
  set at_loads 0
  dict for {pin_name net_name} $loads {
    if { [dict exists $nets $net_name] } {
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $eco_cell -load_pins [list [sta::find_pin $pin_name]] \
      -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
      -buffer_name prd_eco_${pass}_$count -net_name prd_eco_net_${pass}_$count
    utl::report "  ECO buffer at $pin_name, on $net_name"
    incr count
    incr at_loads
  }
  utl::info FLW 974 [format "ECO pass %d: %d buffers, on %d nets with a slew or capacitance miss, %d slow drivers of failing paths and %d input pins" \
    $pass $count $electrical [expr { [dict size $nets] - $electrical }] $at_loads]

  # hold in both modes
  foreach mode {func shift} {
    prd_route_mode $mode $view
    if { [catch { repair_timing -hold -hold_margin 0.05 } message] } {
      utl::warn FLW 973 "ECO pass $pass: hold repair in $mode stopped: $message"
      break
    }
  }
  # Cells that the pass left as they were are locked, so that legalization
  # moves only new and resized cells (flow/port_hold.tcl).
  prd_route_mode func $view
  set locked [prd::lock_unchanged $before]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  prd_route_again $before "ECO pass $pass"
  foreach {corner spef} $view {
    file delete $spef
  }
}

# figures after the last pass, for the log
if { $pass > $passes } {
  set view [prd_route_view eco_after]
  prd_route_mode shift $view
  prd_route_figures "ECO after $passes passes, shift"
  prd_route_mode func $view
  prd_route_figures "ECO after $passes passes, func"
  foreach {corner spef} $view {
    file delete $spef
  }
}
