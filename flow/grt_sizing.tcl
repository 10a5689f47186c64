# Drivers sized for their wires at global route, ahead of detailed routing
#
# The route stage of run 35 began its repair at -0.376 ns on the extracted
# view, where global route had estimated +0.024 ns for the same endpoints,
# and the route repair and the flow's ECO then reached only a few of the
# failing paths. Its worst path (runs/final_9.rst) is the selector's
# beam_q -> cand_load comparison: a chain of four sg13g2_buf_2 fanout buffers
# on 60 to 118 fF (1.4 ns), then an a221oi_1 on 54 fF (1.02 ns, 1.1 ns of
# slew), a nand3_1 on 31 fF and a nand4_1 on 35 fF. Most of the kit's
# complex gates (a221oi, a22oi, nand3, nand4, o21ai, xor2, xnor2) come in
# drive 1 only, so sizing cannot reach them after routing and repair_timing
# at global route stalled on those endpoints for 400 moves.
#
# Here, on the global-route view, every driver on a path within
# PRD_GRT_SIZE_SLACK of failing whose load exceeds what its drive serves is
# changed before any wire is drawn:
#   - a buffer or inverter goes up a size (buf_2 -> buf_4 -> buf_8) while its
#     load is above PRD_GRT_SIZE_BUF_CAP per unit of drive;
#   - a cell with a drive-2 twin (and2_2, nor2_2, a21oi_2, mux2_2, ...) takes
#     it when its load is above PRD_GRT_SIZE_GATE_CAP;
#   - a drive-1 cell without a twin gets an sg13g2_buf_4 at its output pin
#     when its load is above PRD_GRT_SIZE_GATE_CAP, so that it drives one
#     input over a short wire and the buffer drives the long one.
# Clock nets, clock gates, macros and flip-flops are left as they are.
# The changed cells are legalized and their nets routed again globally, and
# the pass repeats (PRD_GRT_SIZE_PASSES) on the new estimate, since faster
# drivers bring other paths within the bound. On run 37's global route, one
# pass within 0.5 ns took the estimate from -0.579 to +0.150 ns with 39 cells
# resized and 27 buffers, among them sg13g2_xnor2_1 gates on 130 to 156 fF
# and sg13g2_buf_2 fanout buffers on 230 to 280 fF; detailed routing of that
# then began its repair at -0.206 ns on the extracted view, where run 37
# itself began at -0.878 ns.

set slack_max [expr { [info exists ::env(PRD_GRT_SIZE_SLACK)] ? $::env(PRD_GRT_SIZE_SLACK) : 0.8 }]
set gate_cap [expr { [info exists ::env(PRD_GRT_SIZE_GATE_CAP)] ? $::env(PRD_GRT_SIZE_GATE_CAP) : 16.0 }]
set buf_cap [expr { [info exists ::env(PRD_GRT_SIZE_BUF_CAP)] ? $::env(PRD_GRT_SIZE_BUF_CAP) : 12.0 }]
set passes [expr { [info exists ::env(PRD_GRT_SIZE_PASSES)] ? $::env(PRD_GRT_SIZE_PASSES) : 3 }]
set wire_buffer sg13g2_buf_4
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

proc prd_grt_figures { label } {
  set setup [worst_slack -max]
  set tns [total_negative_slack -max]
  utl::info FLW 981 [format "%s: setup %.3f ns, tns %.2f ns (global-route estimate)" $label $setup $tns]
  return $setup
}

# the drive of a cell from its name (sg13g2_buf_4 -> 4)
proc prd_drive { cell } {
  if { [regexp {_([0-9]+)$} $cell -> drive] } {
    return $drive
  }
  return 0
}

# the report's capacitance unit, in fF
with_output_to_variable units { report_units }
if { ![regexp {capacitance\s+1([fp])F} $units -> prefix] } {
  utl::error FLW 984 "wire sizing: unknown capacitance unit in: $units"
}
set to_ff [expr { $prefix == "p" ? 1000.0 : 1.0 }]

# with_output_to_variable evaluates its body at the global level, and the
# hook runs inside a procedure, so the bound goes through a global
set ::prd_grt_slack_max $slack_max

for { set pass 1 } { $pass <= $passes } { incr pass } {
  estimate_parasitics -global_routing
  prd_grt_figures "wire sizing, pass $pass, before"
  with_output_to_variable report {
    report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $::prd_grt_slack_max \
      -fields {cap slew} -digits 4
  }

  # driver output pins on the paths, with the load each drives (fF)
  set drivers [dict create]
  set lines 0
  foreach line [split $report "\n"] {
    # capacitance, slew, delay, time, edge, pin, cell
    if { ![regexp {^\s+([0-9.]+)\s+[0-9.]+\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \((\S+)\)} $line -> cap pin cell] } {
      continue
    }
    incr lines
    if { ![dict exists $drivers $pin] } {
      dict set drivers $pin [list [expr { $cap * $to_ff }] $cell]
    }
  }
  if { $lines == 0 && [worst_slack -max] < $slack_max } {
    utl::error FLW 982 "wire sizing: no driver line parsed from the path report"
  }

  # decisions first, on the global-route view, then the edits: buffers ahead
  # of the resizes, since insert_buffer after replace_cell stops with EST-0104
  # (inconsistent parasitics state)
  set changes {}
  dict for {pin entry} $drivers {
    lassign $entry cap cell
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    if { $iterm == "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isDoNotTouch] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "CLOCK" } {
      continue
    }
    set name [$master getName]
    # flip-flops, latches, clock gates, ties and the clock tree's own buffers
    if { [regexp {sg13g2_(sdf|dfr|dl|lgcp|slgcp|tie|sighold|antenna|fill|decap)} $name] ||
         [regexp {^(clkbuf|clkload|delaybuf|prd_skew|prd_gate|split)} [$inst getName]] } {
      continue
    }
    set drive [prd_drive $name]
    if { [regexp {^sg13g2_(buf|inv)_} $name] } {
      # up a size while the load is above what the drive serves
      set new $drive
      foreach size {2 4 8} {
        if { $size > $new && $cap > $buf_cap * $new } {
          set new $size
        }
      }
      if { $new > $drive } {
        regsub {_[0-9]+$} $name "_$new" new_name
        lappend changes [list resize [$inst getName] $name $new_name $cap]
      }
      continue
    }
    if { $cap <= $gate_cap || $drive != 1 } {
      continue
    }
    regsub {_1$} $name "_2" twin
    if { [llength [get_lib_cells -quiet */$twin]] > 0 } {
      lappend changes [list resize [$inst getName] $name $twin $cap]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend changes [list buffer [$inst getName] $name [$net getName] $cap [expr { $x / $dbu }] [expr { $y / $dbu }]]
  }
  if { [llength $changes] == 0 } {
    utl::info FLW 983 [format "wire sizing, pass %d: %d drivers on paths within %.2f ns of failing, none to change" \
      $pass [dict size $drivers] $slack_max]
    break
  }

  set resized 0
  set buffered 0
  set ordered [concat [lsearch -all -inline -index 0 $changes buffer] [lsearch -all -inline -index 0 $changes resize]]
  foreach change $ordered {
    if { [lindex $change 0] == "resize" } {
      lassign $change kind inst_name name new_name cap
      replace_cell $inst_name $new_name
      utl::report [format "  wire sizing: %s %s -> %s (%.1f fF)" $inst_name $name $new_name $cap]
      incr resized
    } else {
      lassign $change kind inst_name name net_name cap x y
      insert_buffer -buffer_cell $wire_buffer -net $net_name -location [list $x $y] \
        -buffer_name prd_wire_${pass}_$buffered -net_name prd_wire_net_${pass}_$buffered
      utl::report [format "  wire sizing: buffer prd_wire_%d_%d at %s (%s, %.1f fF)" $pass $buffered $inst_name $name $cap]
      incr buffered
    }
  }
  utl::info FLW 983 [format "wire sizing, pass %d: %d drivers on paths within %.2f ns of failing, %d resized, %d buffered" \
    $pass [dict size $drivers] $slack_max $resized $buffered]
  global_route -start_incremental
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_wire_sizing_$pass.rpt
}

estimate_parasitics -global_routing
prd_grt_figures "wire sizing, after"
report_checks -path_delay max -fields {cap slew fanout} -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
