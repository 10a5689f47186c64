# Clock gates split to the leaf clusters of the tree
# Each clock gate of the RTL drives up to a lane's thousand registers, so the
# tree builder put a deep subtree behind it, and the other branches were padded
# to that subtree's latency. Copies of the gate (same clock, enable and test
# enable) each take one cluster of at most eight sinks and stand at the
# cluster's centre, so that every gate is a leaf driver of the one tree.

# port cells held at their spots
source $::env(FLOW_DIR)/port_hold.tcl

set block [ord::get_db_block]
set cluster_size $::env(CTS_CLUSTER_SIZE)

# the clock ports' diodes wait off their nets until the tree is built
foreach port {core_clk fe_clk} {
  set diode [$block findInst port_diode_$port]
  if { $diode != "NULL" } {
    $diode setDoNotTouch false
    [$diode findITerm A] disconnect
  }
}

# An inverter in front of falling-edge registers is cloned to each register
# later, so it is cloned first and its registers count as sinks of the gate.
repair_clock_inverters

proc location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A cluster may not have sinks on both sides of a macro: the wire between
# them goes round it, and in run 34 one register across lane 1's accumulator
# from its gate read 203 ps of clock slew at typical (150 ps allowed).
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc across_macro { x0 y0 x1 y1 } {
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if { $x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0 } {
      return 1
    }
  }
  return 0
}

# halves along the wider side until each part holds at most the cluster size
# and spans at most PRD_GATE_CLUSTER_SPAN um on either side. Without the span
# limit a gate's last cluster could take registers far apart: run 10 had one
# with a sink 330 um from the other three, whose clock pin then missed the
# clock slew limit.
proc bisect { sinks size } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set span [expr { round($::env(PRD_GATE_CLUSTER_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  if { [llength $sinks] <= $size && ($width <= $span && $height <= $span && ![across_macro $x0 $y0 $x1 $y1] ||
                                     [llength $sinks] == 1) } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [location $sink] $axis] $sink]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  # parts of whole clusters, so that no cluster is left half empty; a part
  # within the size that is too wide is halved
  set clusters [expr { ([llength $sorted] + $size - 1) / $size }]
  if { $clusters > 1 } {
    set half [expr { ($clusters / 2) * $size }]
  } else {
    set half [expr { [llength $sorted] / 2 }]
  }
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $size] \
                 [bisect [lrange $sorted $half end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] <= $cluster_size || [llength [$output getBTerms]] > 0 } {
    continue
  }
  # macro clock pins get a gate of their own, since the tree builder buffers
  # macros apart from registers and would put a level behind a mixed gate
  set macros {}
  set registers {}
  foreach sink $sinks {
    if { [[[$sink getInst] getMaster] isBlock] } {
      lappend macros $sink
    } else {
      lappend registers $sink
    }
  }
  set groups {}
  if { [llength $registers] } {
    set groups [bisect $registers $cluster_size]
  }
  if { [llength $macros] } {
    lappend groups $macros
  }
  set index 0
  foreach group $groups {
    # the first cluster keeps the gate of the RTL
    if { $index == 0 } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      foreach iterm [$gate getITerms] {
        if { [$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    set x 0
    set y 0
    foreach sink $group {
      lassign [location $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 960 "split [llength $gates] clock gates into [expr { [llength $gates] + $copies }] of at most $cluster_size sinks"

# a buffer behind every gate
# The tree is built to the gates' clock pins alone (CTS_ARGS), so nothing
# else drives a gate's cluster. A drive-1 gate on eight registers read 0.73 ns
# of slew at the slow corner. The buffer stands beside the gate and takes its
# net with the sinks, and the gate drives the buffer alone.
set drive_master [[ord::get_db] findMaster $::env(PRD_GATE_BUFFER)]
set driven 0
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set buffer [odb::dbInst_create $block $drive_master "[$inst getName]_drive"]
  set inner [odb::dbNet_create $block "[$net getName]_gate"]
  $inner setSigType CLOCK
  $output disconnect
  $output connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr driven
}
utl::info FLW 966 "$driven clock gates drive their clusters through $::env(PRD_GATE_BUFFER)"

global_connect
detailed_placement
check_placement
