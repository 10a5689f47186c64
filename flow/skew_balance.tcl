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
# PRD_SKEW_LATE quantile of every sink gets its driver, and the first tree
# buffer above it, one size up; the sizes go back if a useful-skew register
# then comes within PRD_USEFUL_ROOM of the plain tree's latest register.
# Then, in up to PRD_SKEW_LEVELS passes, one buffer (prd_skew_bal_*) goes
# ahead of the highest tree cell whose sinks all come more than
# PRD_SKEW_GOAL before the latest sink, where its own latest sink stays
# PRD_SKEW_GUARD before the latest, and its useful-skew registers
# PRD_USEFUL_ROOM before the plain tree's latest, once delayed by
# PRD_SKEW_STEP. The useful-skew branches are not moved. Setup and hold
# repair follow in the same round, and the nets are routed again.

# core_clk sinks: {pin arrival leaf_net kind}; falling-edge registers from
# the falling edge. The kind is the clock-tree check's: macro, useful
# (leaf driver prd_skew_useful_*), balanced (other prd_skew_*) or plain.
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
      set driver_name [expr { $driver == "NULL" ? "" : [$driver getName] }]
      set kind [expr { [$master isBlock] ? "macro" : [regexp {^prd_skew_useful_} $driver_name] ? "useful" :
                       [regexp {^prd_skew_} $driver_name] ? "balanced" : "plain" }]
      lappend sinks [list $pin $arrival $net $kind]
    }
  }
  if { ![llength $sinks] } {
    utl::error FLW 1050 "skew balance: no core_clk register or macro pin timed"
  }
  return $sinks
}

# latest arrival of the sinks of one kind, -1e30 without one
proc ::prd_skew_latest { sinks kind } {
  set latest -1e30
  foreach sink $sinks {
    if { [lindex $sink 3] == $kind } {
      set latest [expr { max($latest, [lindex $sink 1]) }]
    }
  }
  return $latest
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

# every net of the tree above the sinks:
# name -> {net earliest latest parent latest_useful}
proc ::prd_skew_tree { sinks } {
  set tree [dict create]
  foreach sink $sinks {
    lassign $sink pin arrival net kind
    set useful [expr { $kind == "useful" ? $arrival : -1e30 }]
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
        lassign [dict get $tree $key] net low high parent latest_useful
        dict set tree $key [list $net [expr { min($low, $arrival) }] [expr { max($high, $arrival) }] $parent \
          [expr { max($latest_useful, $useful) }]]
      } else {
        dict set tree $key [list $net $arrival $arrival $parent $useful]
      }
      set net $parent
    }
  }
  return $tree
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
  set masters {}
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
          lappend masters $master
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

  # Sizing brings the plain tree's latest register earlier. Every
  # useful-skew register must stay PRD_USEFUL_ROOM before it, as the trim
  # before the balance left them (flow/useful_trim.tcl), so the sizes go
  # back if one does not.
  set room $::env(PRD_USEFUL_ROOM)
  if { [llength $sized] } {
    set sinks [prd_skew_sinks]
    set plain [prd_skew_latest $sinks plain]
    set useful [prd_skew_latest $sinks useful]
    if { $useful > $plain - $room } {
      foreach name $sized master $masters {
        replace_cell $name $master
      }
      utl::report [format "  late  sizes taken back: a useful-skew register at %.3f ns, the plain tree's latest at %.3f ns" \
        $useful $plain]
      set sized {}
    }
  }

  # early subtrees: a buffer ahead of the highest tree cell whose sinks all
  # come too early and stay within the guard once delayed, and whose
  # useful-skew registers stay PRD_USEFUL_ROOM before the plain tree's latest
  set inserted 0
  for { set pass 0 } { $pass < $::env(PRD_SKEW_LEVELS) } { incr pass } {
    set sinks [prd_skew_sinks]
    lassign [prd_skew_spread $sinks] low high
    set floor [expr { $high - $goal }]
    set ceiling [expr { $high - $guard }]
    set useful_ceiling [expr { [prd_skew_latest $sinks plain] - $room }]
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
      lassign [dict get $tree $key] net early late parent latest_useful
      if { $early >= $floor } {
        continue
      }
      set driver [prd_useful_driver $net]
      set input [expr { $driver == "NULL" ? "NULL" : [prd_skew_input $driver] }]
      if { $input != "NULL" && ![regexp {^prd_skew_useful_} [$driver getName]] &&
           $late + $::env(PRD_SKEW_STEP) <= $ceiling && $latest_useful + $::env(PRD_SKEW_STEP) <= $useful_ceiling } {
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
      } elseif { $input == "NULL" || $late + $::env(PRD_SKEW_STEP) > $ceiling ||
                 $latest_useful + $::env(PRD_SKEW_STEP) > $useful_ceiling } {
        utl::report [format "  early %-60s %.3f to %.3f ns: no room below %.3f ns" $key $early $late $high]
      }
    }
    if { ![llength $added] } {
      break
    }
    # Each buffer stays: taking one out again (odb::dbInst_destroy) in the
    # incremental global route that inserted it is what the trim after the
    # balance did in run 61, whose routing again then ended in a
    # segmentation fault. A subtree past either ceiling is reported.
    set sinks [prd_skew_sinks]
    set useful_ceiling [expr { [prd_skew_latest $sinks plain] - $room }]
    set tree [prd_skew_tree $sinks]
    set kept [llength $added]
    foreach entry $added {
      lassign $entry name key early late
      set after [expr { [dict exists $tree $key] ? [lindex [dict get $tree $key] 2] : 1e30 }]
      set after_useful [expr { [dict exists $tree $key] ? [lindex [dict get $tree $key] 4] : 1e30 }]
      set note [expr { $after > $ceiling || $after_useful > $useful_ceiling ? ", past a ceiling" : "" }]
      utl::report [format "  early %-60s %.3f to %.3f ns: buffer %s, now to %.3f ns%s" $key $early $late $name $after $note]
    }
    incr inserted $kept
  }
  lassign [prd_skew_spread [prd_skew_sinks]] low high
  utl::info FLW 1052 [format "%s: %d tree buffers sized up, %d buffers ahead of early subtrees; registers and macro pins %.3f to %.3f ns before routing again" \
    $label [llength $sized] $inserted $low $high]
}
