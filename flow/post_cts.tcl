# the clock ports' diodes back on the port nets
foreach port {core_clk fe_clk} {
  set diode [[ord::get_db_block] findInst port_diode_$port]
  if { $diode != "NULL" } {
    [$diode findITerm A] connect [[[ord::get_db_block] findBTerm $port] getNet]
    $diode setDoNotTouch true
  }
}

# constraints against the built tree
set ::clock_tree_built 1
source $::env(PRD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_sizing.tcl
estimate_parasitics -placement

# far sinks
# The tree builder left a few registers on upper tree nets, far from their
# driver: in run 23 u_report.window_count[0]/CLK hung on a level-5 net that
# spans 513 x 253 um, and its clock slew at typical read 156.56 ps at sign-off
# (150 allowed). Each register more than 150 um from its clock driver gets a
# buffer of its own beside it; pins within 40 um of each other share one.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set far [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver $iterm
    }
  }
  # a gate's own buffer drives a cluster that clock_gates.tcl bounded
  if { $driver == "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] ||
       [regexp {_drive$} [[$driver getInst] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$clock_iterm getAvgXY] found px py
  if { (abs($px - $dx) + abs($py - $dy)) / $dbu > 150 } {
    dict lappend far [$net getName] [list [$inst getName] [expr { $px / $dbu }] [expr { $py / $dbu }]]
  }
}
set far_buffers 0
dict for {net_name pins} $far {
  set groups {}
  foreach pin $pins {
    lassign $pin name x y
    set placed 0
    for { set i 0 } { $i < [llength $groups] } { incr i } {
      lassign [lindex $groups $i 0] - gx gy
      if { abs($x - $gx) + abs($y - $gy) < 40 } {
        lset groups $i [concat [lindex $groups $i] [list $pin]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $pin]
    }
  }
  foreach group $groups {
    set loads {}
    foreach pin $group {
      lappend loads [get_pins "[lindex $pin 0]/CLK"]
    }
    lassign [lindex $group 0] name x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $loads -location [list $x $y] \
      -buffer_name prd_far_$far_buffers -net_name prd_far_net_$far_buffers
    [[[$block findInst $name] findITerm CLK] getNet] setSigType CLOCK
    incr far_buffers
  }
}
estimate_parasitics -placement
utl::info FLW 957 "far clock sinks: [tcl::mathop::+ 0 {*}[lmap pins [dict values $far] { llength $pins }]] registers more than 150 um from their clock driver, $far_buffers buffers"

# early leaves balanced, then later clocks where inputs are critical
source $::env(FLOW_DIR)/useful_skew.tcl

# scan chains leaf by leaf, ahead of hold repair
source $::env(FLOW_DIR)/scan_reorder.tcl

# setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 2

# ungated fe_clk registers delayed to the latency of core_clk
# In shift mode one tester clock drives both clock ports, and the FIFO pointers
# cross from the ungated fe_clk registers (pointers and synchronizers) to
# core_clk registers with a hold check. Those registers hang on one branch of
# the fe_clk tree, ahead of the gated FIFO words. Buffers on that branch bring
# their mean arrival within 0.15 ns of the mean of core_clk at the slow corner.
# This comes after the repair, which stopped on inconsistent parasitics
# (EST-0104) when the buffers came first.
set block [ord::get_db_block]
proc late_arrival { pin } {
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set latest [expr { max($latest, [[$paths next] arrival]) }]
  }
  $paths finish
  return [expr { $latest * 1e9 }]
}
proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc has_gate { net } {
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    if { [regexp {^sg13g2_s?lgcp_} [$master getName]] } {
      return 1
    }
    if { [regexp {^sg13g2_buf_} [$master getName]] && [has_gate [[[$iterm getInst] findITerm X] getNet]] } {
      return 1
    }
  }
  return 0
}

# the ungated registers: clock traced to fe_clk through buffers alone
set ungated {}
set branch NULL
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set top $net
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] } {
      break
    }
    set source [driver_inst $net]
    if { $source == "NULL" || ![regexp {^sg13g2_buf_} [[$source getMaster] getName]] } {
      set net NULL
      break
    }
    if { ![has_gate $net] } {
      set top $net
    }
    set net [[$source findITerm A] getNet]
  }
  if { $net != "NULL" && [[lindex [$net getBTerms] 0] getName] == "fe_clk" } {
    lappend ungated [sta::find_pin "[$inst getName]/CLK"]
    set branch $top
  }
}

proc mean_late { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [late_arrival $pin] }]
  }
  return [expr { $sum / max([llength $pins], 1) }]
}
set stages 0
if { $branch != "NULL" } {
  lassign [[driver_inst $branch] getLocation] x y
  set x [expr { $x / double([$block getDbUnitsPerMicron]) }]
  set y [expr { $y / double([$block getDbUnitsPerMicron]) }]
  while { [mean_clock_arrival core_clk slow] - [mean_late $ungated] > 0.15 && $stages < 16 } {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$branch getName] -location [list $x [expr { $y + 3.78 * ($stages + 1) }]] \
      -buffer_name fe_clk_delay_$stages -net_name fe_clk_delay
    # the branch now drives the new buffer alone
    foreach iterm [$branch getITerms] {
      if { [$iterm getIoType] == "INPUT" && [[$iterm getInst] findITerm X] != "NULL" } {
        set branch [[[$iterm getInst] findITerm X] getNet]
      }
    }
    $branch setSigType CLOCK
    incr stages
    estimate_parasitics -placement
  }
  global_connect
  detailed_placement
}
utl::info FLW 962 [format "fe_clk: %d ungated registers, %d buffers on their branch, mean arrival %.3f ns against %.3f ns of core_clk" \
  [llength $ungated] $stages [mean_late $ungated] [mean_clock_arrival core_clk slow]]

# trunk nets at double width and double spacing
# A clock net is part of the trunk when it carries the clock to at least a
# sixteenth of its clock's leaf drivers (registers, clock gates and macros).
set tech [ord::get_db_tech]
set microns [expr { double([$tech getDbUnitsPerMicron]) }]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr { 2 * [$layer getWidth] / $microns }]
  lappend spacings $name [expr { 2 * [$layer getSpacing] / $microns }]
}
# The tree builder's own rules (CTS_NDR_*, double spacing) come off every
# other clock net: global routing stopped on one of them (GRT-0183, heap
# underflow in maze routing after antenna repair), and every net with a rule
# has to be routed afresh in a detailed routing session of its own.
set stripped 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
utl::info FLW 958 "$stripped clock nets taken off the tree builder's non-default rules"
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]

proc leaf_count { net counts } {
  upvar $counts count
  set total 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          incr total [leaf_count [$output getNet] count]
        }
      }
    } else {
      incr total
    }
  }
  dict set count $net $total
  return $total
}
foreach port {core_clk fe_clk} {
  set counts [dict create]
  set all [leaf_count [[$block findBTerm $port] getNet] counts]
  set trunk 0
  dict for {net count} $counts {
    if { 16 * $count >= $all } {
      $net setNonDefaultRule $trunk_rule
      incr trunk
    }
  }
  utl::info FLW 961 "$port: $trunk of [dict size $counts] tree nets on the trunk rule, $all leaf drivers"
}

# the macro clock inputs' diodes on the built tree's leaf nets
# (flow/macro_diodes.tcl), after the trunk count, which takes every load that
# is not a buffer for a leaf driver
source $::env(FLOW_DIR)/macro_diodes.tcl
prd::macro_clock_diodes
