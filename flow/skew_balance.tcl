# Balancing the core_clk tree on the route repair's first extracted view
# The tree is built and balanced on placement parasitics, and routing does not
# move every branch alike. On run 59's routed base the registers and macro
# pins reached 1.767 to 2.145 ns on placement parasitics and 1.479 to
# 2.157 ns extracted, at slow: the mean came 0.23 ns earlier, but branch by
# branch the change ran from 0.05 ns later to 0.40 ns earlier. The eight
# registers behind u_diff_former's clock gate copy split5, which hangs on a
# level-5 buffer, came earliest; the three behind copy split112 of lane 2,
# whose leaf buffer drives four gate copies over 200 um, latest.
#
# On the extracted view each leaf net is one group: the registers and macro
# pins that its driver clocks. A group whose latest sink comes after the
# PRD_SKEW_LATE quantile of every sink gets its driver one size up; then
# every group whose earliest sink lies more than PRD_SKEW_GOAL before the
# latest sink gets buffers (prd_skew_bal_*) ahead of its driver, as long as
# its own latest sink stays PRD_SKEW_GUARD before that. The registers on
# useful-skew branches count in the spread and are not moved. Setup and
# hold repair follow in the same round, and the nets are routed again.

# core_clk sinks: {pin arrival leaf_net}; falling-edge registers from the
# falling edge
proc ::prd_skew_sinks { } {
  set half [expr { [get_property [get_clocks core_clk] period] / 2.0 }]
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set names {A_CLK B_CLK}
    } elseif { [regexp {^sg13g2_s?df} [$master getName]] } {
      set names {CLK}
    } else {
      continue
    }
    foreach name $names {
      set iterm [$inst findITerm $name]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$name"]
      set clocks [get_property $pin clocks]
      if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "core_clk" } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
        continue
      }
      set net [$iterm getNet]
      set driver [prd_useful_driver $net]
      if { $driver != "NULL" && [regexp {^sg13g2_inv_} [[$driver getMaster] getName]] } {
        set arrival [expr { $arrival - $half }]
      }
      lappend sinks [list $pin $arrival $net]
    }
  }
  if { ![llength $sinks] } {
    utl::error FLW 1050 "skew balance: no core_clk register or macro pin timed"
  }
  return $sinks
}

# {earliest latest} over every sink
proc ::prd_skew_spread { sinks } {
  set arrivals [lmap sink $sinks { lindex $sink 1 }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# leaf net name -> {net earliest latest}
proc ::prd_skew_groups { sinks } {
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink pin arrival net
    set key [$net getName]
    if { [dict exists $groups $key] } {
      lassign [dict get $groups $key] net low high
      dict set groups $key [list $net [expr { min($low, $arrival) }] [expr { max($high, $arrival) }]]
    } else {
      dict set groups $key [list $net $arrival $arrival]
    }
  }
  return $groups
}

# whether the spread of the current view asks for a balance
proc ::prd_skew_needed { label } {
  lassign [prd_skew_spread [prd_skew_sinks]] low high
  set spread [expr { $high - $low }]
  utl::info FLW 1051 [format "%s: core_clk registers and macro pins %.3f to %.3f ns, spread %.3f ns (goal %.3f)" \
    $label $low $high $spread $::env(PRD_SKEW_GOAL)]
  return [expr { $spread > $::env(PRD_SKEW_GOAL) }]
}

# the clock input of a tree cell: CLK of a clock gate, A of a buffer or inverter
proc ::prd_skew_input { driver } {
  foreach name {CLK A} {
    set iterm [$driver findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# every net of the tree above the sinks: name -> {net earliest latest parent}
proc ::prd_skew_tree { sinks } {
  set tree [dict create]
  foreach sink $sinks {
    lassign $sink pin arrival net
    for { set depth 0 } { $net != "NULL" && $depth < 40 } { incr depth } {
      set key [$net getName]
      set parent NULL
      set driver [prd_useful_driver $net]
      if { $driver != "NULL" } {
        set input [prd_skew_input $driver]
        if { $input != "NULL" } {
          set parent [$input getNet]
        }
      }
      if { [dict exists $tree $key] } {
        lassign [dict get $tree $key] net low high parent
        dict set tree $key [list $net [expr { min($low, $arrival) }] [expr { max($high, $arrival) }] $parent]
      } else {
        dict set tree $key [list $net $arrival $arrival $parent]
      }
      set net $parent
    }
  }
  return $tree
}

# takes a balancing buffer out again: its loads go back to its input net
proc ::prd_skew_unbuffer { name } {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set feed [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $buffer
  if { [llength [$out getITerms]] == 0 } {
    odb::dbNet_destroy $out
  }
}

# inside global_route -start_incremental
proc ::prd_skew_balance { label } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set goal $::env(PRD_SKEW_GOAL)
  set guard $::env(PRD_SKEW_GUARD)

  # late groups: their driver, and the tree buffer above it, one size up
  set sinks [prd_skew_sinks]
  set arrivals [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
  set bound [lindex $arrivals [expr { int(floor($::env(PRD_SKEW_LATE) * ([llength $arrivals] - 1))) }]]
  set sized {}
  dict for {key group} [prd_skew_groups $sinks] {
    lassign $group net low high
    if { $high <= $bound } {
      continue
    }
    set driver [prd_useful_driver $net]
    for { set level 0 } { $level < 3 && $driver != "NULL" } { incr level } {
      if { [regexp {^prd_skew_useful_} [$driver getName]] } {
        break
      }
      set master [[$driver getMaster] getName]
      if { [regexp {^sg13g2_buf_(\d+)$} $master -> size] } {
        if { $size < 16 && [lsearch -exact $sized [$driver getName]] < 0 } {
          set new sg13g2_buf_[expr { $size * 2 }]
          replace_cell [$driver getName] $new
          lappend sized [$driver getName]
          utl::report [format "  late  %-60s %.3f ns: %s %s to %s" $key $high [$driver getName] $master $new]
        }
        # a buffer under a clock gate: the gate's own feed too
        if { $level > 0 } {
          break
        }
      }
      set input [prd_skew_input $driver]
      if { $input == "NULL" } {
        break
      }
      set driver [prd_useful_driver [$input getNet]]
    }
  }

  # early subtrees: a buffer ahead of the highest tree cell whose sinks all
  # come too early and stay within the guard once delayed
  set inserted 0
  set refused {}
  for { set pass 0 } { $pass < $::env(PRD_SKEW_LEVELS) } { incr pass } {
    set sinks [prd_skew_sinks]
    lassign [prd_skew_spread $sinks] low high
    set floor [expr { $high - $goal }]
    set ceiling [expr { $high - $guard }]
    set tree [prd_skew_tree $sinks]
    set children [dict create]
    set roots {}
    dict for {key node} $tree {
      set parent [lindex $node 3]
      if { $parent == "NULL" || ![dict exists $tree [$parent getName]] } {
        lappend roots $key
      } else {
        dict lappend children [$parent getName] $key
      }
    }
    set pending $roots
    set added {}
    while { [llength $pending] } {
      set key [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lassign [dict get $tree $key] net early late
      if { $early >= $floor } {
        continue
      }
      set driver [prd_useful_driver $net]
      set input [expr { $driver == "NULL" ? "NULL" : [prd_skew_input $driver] }]
      if { $input != "NULL" && ![regexp {^prd_skew_useful_} [$driver getName]] && $key ni $refused &&
           $late + $::env(PRD_SKEW_STEP) <= $ceiling } {
        set cell $::env(PRD_SKEW_CELL)
        if { [regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]] } {
          set cell sg13g2_buf_4
        }
        lassign [$driver getLocation] x y
        set pin_name [[$input getMTerm] getName]
        insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin "[$driver getName]/$pin_name"]] \
          -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
          -buffer_name prd_skew_bal_ -net_name prd_skew_bal_net_
        # insert_buffer appends a number of its own to the names
        set new_net [[$driver findITerm $pin_name] getNet]
        $new_net setSigType CLOCK
        set name [[prd_useful_driver $new_net] getName]
        lappend added [list $name $key $early $late]
        continue
      }
      if { [dict exists $children $key] } {
        lappend pending {*}[dict get $children $key]
      } elseif { $input == "NULL" || $late + $::env(PRD_SKEW_STEP) > $ceiling } {
        utl::report [format "  early %-60s %.3f to %.3f ns: no room below %.3f ns" $key $early $late $high]
      }
    }
    if { ![llength $added] } {
      break
    }
    # a buffer that took its subtree past the ceiling comes out again
    set tree [prd_skew_tree [prd_skew_sinks]]
    set kept 0
    foreach entry $added {
      lassign $entry name key early late
      set after [expr { [dict exists $tree $key] ? [lindex [dict get $tree $key] 2] : 1e30 }]
      if { $after > $ceiling } {
        prd_skew_unbuffer $name
        lappend refused $key
        utl::report [format "  early %-60s %.3f to %.3f ns: buffer %s would take it to %.3f ns, taken out" \
          $key $early $late $name $after]
      } else {
        utl::report [format "  early %-60s %.3f to %.3f ns: buffer %s, now to %.3f ns" $key $early $late $name $after]
        incr kept
      }
    }
    incr inserted $kept
    if { !$kept } {
      break
    }
  }
  lassign [prd_skew_spread [prd_skew_sinks]] low high
  utl::info FLW 1052 [format "%s: %d tree buffers sized up, %d buffers ahead of early subtrees; registers and macro pins %.3f to %.3f ns before routing again" \
    $label [llength $sized] $inserted $low $high]
}
