# Scan chains reordered by clock leaf
# Chains are stitched by location after global placement, before the tree
# exists. In run 16 all 566 scan links that needed hold cells joined flops on
# different leaf nets, whose capture clock came later than the launch clock by
# 54 ps (median) at the fast corner; no link within one leaf net needed one.
# Once the tree is built each chain is stitched again leaf by leaf: it starts
# at its latest leaf, and at each step goes to the nearest leaf that is not
# later than the current one by more than PRD_SCAN_LEAF_SLACK, or to the
# nearest leaf at all when none is left. Flops keep their chain and edge class
# (falling-edge flops lead), and every chain keeps its last flop, which the
# stitching chose so that no chain ends on a synchronizer's first stage.

set block [ord::get_db_block]
set leaf_slack [expr { [info exists ::env(PRD_SCAN_LEAF_SLACK)] ? $::env(PRD_SCAN_LEAF_SLACK) : 0.01 }]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

# the scan flop whose SCD the net reaches, through buffers
proc scan_next { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { [[$iterm getMTerm] getName] == "SCD" } {
        return [$iterm getInst]
      }
      set inst [$iterm getInst]
      if { [$iterm getIoType] == "INPUT" && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set out [[$inst findITerm X] getNet]
        if { $out != "NULL" } {
          lappend nets $out
        }
      }
    }
  }
  return NULL
}

proc scan_location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# The inverter of a falling-edge flop may sit ahead of its balancing buffers
# (useful_skew.tcl). Without tracing through them, two chains of run 34 had a
# falling-edge flop after rising-edge ones.
proc scan_falling { inst } {
  set driver [scan_driver [[$inst findITerm CLK] getNet]]
  while { $driver != "NULL" && [regexp {^prd_skew_} [[$driver getInst] getName]] } {
    set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return [expr { $driver != "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] }]
}

proc scan_arrival { inst } {
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
    return 0.0
  }
  return $arrival
}

# Orders the flops of one edge class: leaves by the tour above, flops within a
# leaf by nearest neighbour.
proc scan_order { flops leaf_slack } {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set info [dict create]
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [scan_location $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $members]
    dict set info $leaf [list [scan_arrival [lindex $members 0]] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]]
  }
  set current ""
  foreach leaf [dict keys $leaves] {
    if { $current == "" || [lindex [dict get $info $leaf] 0] > [lindex [dict get $info $current] 0] } {
      set current $leaf
    }
  }
  set ordered {}
  set place [lindex [dict get $info $current] 1]
  while { 1 } {
    # flops of the current leaf, nearest first
    set members [dict get $leaves $current]
    dict unset leaves $current
    while { [llength $members] } {
      set best 0
      for { set i 1 } { $i < [llength $members] } { incr i } {
        if { [scan_distance [scan_location [lindex $members $i]] $place] <
             [scan_distance [scan_location [lindex $members $best]] $place] } {
          set best $i
        }
      }
      set inst [lindex $members $best]
      lappend ordered $inst
      set place [scan_location $inst]
      set members [lreplace $members $best $best]
    }
    if { [dict size $leaves] == 0 } {
      break
    }
    set arrival [lindex [dict get $info $current] 0]
    set next ""
    set next_safe ""
    dict for {leaf members} $leaves {
      lassign [dict get $info $leaf] leaf_arrival centre
      set distance [scan_distance $centre $place]
      if { $next == "" || $distance < [scan_distance [lindex [dict get $info $next] 1] $place] } {
        set next $leaf
      }
      if { $leaf_arrival <= $arrival + $leaf_slack &&
           ($next_safe == "" || $distance < [scan_distance [lindex [dict get $info $next_safe] 1] $place]) } {
        set next_safe $leaf
      }
    }
    set current [expr { $next_safe != "" ? $next_safe : $next }]
  }
  return $ordered
}

set moved 0
set links_before 0
set links_after 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  # the chain as stitched
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while { [set inst [scan_next $net]] != "NULL" } {
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
    if { [llength $flops] > 100000 } {
      utl::error FLW 950 "scan chain $chain does not end"
    }
  }
  # scan_out may hang on a port buffer
  set source [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while { $source != "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]] } {
    set source [scan_driver [[[$source getInst] findITerm A] getNet]]
  }
  if { [llength $flops] == 0 || $source == "NULL" || [$source getInst] != [lindex $flops end] } {
    utl::error FLW 951 "scan chain $chain: [llength $flops] flops traced from scan_in, not ending at scan_out"
  }

  # new order, edge classes and the last flop kept
  set last [lindex $flops end]
  set leading {}
  set trailing {}
  foreach inst [lrange $flops 0 end-1] {
    if { [scan_falling $inst] } {
      lappend leading $inst
    } else {
      lappend trailing $inst
    }
  }
  set order {}
  foreach class [list $leading $trailing] {
    if { [llength $class] } {
      lappend order {*}[scan_order $class $leaf_slack]
    }
  }
  lappend order $last

  # links across leaf nets, before and after
  foreach list [list $flops $order] counter {links_before links_after} {
    for { set i 1 } { $i < [llength $list] } { incr i } {
      if { [[[lindex $list $i] findITerm CLK] getNet] != [[[lindex $list [expr { $i - 1 }]] findITerm CLK] getNet] } {
        incr $counter
      }
    }
  }

  # Stitch again: each SCD onto the previous flop's Q net. The first flop
  # takes the net of the old first flop's SCD, which is the port buffer's
  # output; the port's own net left the buffer unloaded (run 34).
  set previous [[[lindex $flops 0] findITerm SCD] getNet]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if { [$scd getNet] != $previous } {
      $scd disconnect
      $scd connect $previous
      incr moved
    }
    set previous [[$inst findITerm Q] getNet]
  }
}
utl::info FLW 952 "scan reorder: $chain chains, $moved scan inputs moved, links across leaf nets $links_before before and $links_after after"

# parasitics of the restitched nets
estimate_parasitics -placement
