# Skew balancing and useful skew on the core_clk tree
#
# Sourced by post_cts.tcl after the tree is built and the constraints are read
# against it, before setup and hold repair. The tree builder ignores clock
# latency set on pins, so every delay here is built: a buffer on a leaf net
# drives the chosen registers' clock pins alone, and further buffers follow it
# until their arrival reaches its target. Chosen registers of one leaf net
# share one branch, delayed by the smallest amount any of them needs. Hold is
# left to the repair that follows. Clock gates and macros are never moved.
#
# Balancing comes first. The tree reaches the clock gates and the ungated
# registers, and a gated register comes a gate and a buffer later than an
# ungated one. Every register and macro clock pin earlier than the latest
# register less PRD_SKEW_BALANCE is delayed to that floor, which leaves
# 0.2 ns of the 0.6 ns target for routing. With 0.45 ns skew at global route
# read 0.490 ns, with 0.40 ns 0.440 ns (runs 32 and 33).
#
# Then a register whose worst setup slack at its inputs is below
# PRD_SKEW_SLACK may come later by half the difference between the slack of
# the paths that it launches and that of the paths that it captures, at most
# PRD_SKEW_MAX, and never later than the floor plus PRD_SKEW_WINDOW, nor the
# latest register less 0.15 ns. Repair and legalization move the branch
# buffers, and the branches came out up to 0.13 ns later than built (run 23).
# Their buffers are named prd_skew_useful_*, those of balancing prd_skew_*:
# after routing, the route repair takes out every useful-skew branch that
# came later than the plain tree's latest register less PRD_USEFUL_ROOM
# (flow/useful_trim.tcl), and the clock tree check holds each one below it
# (scripts/check_clock_tree.tcl).
#
# Balancing counts registers behind an inverted leaf from the falling edge;
# useful skew leaves them alone.

set skew_balance [expr { [info exists ::env(PRD_SKEW_BALANCE)] ? $::env(PRD_SKEW_BALANCE) : 0.40 }]
set skew_slack [expr { [info exists ::env(PRD_SKEW_SLACK)] ? $::env(PRD_SKEW_SLACK) : 0.7 }]
set skew_max [expr { [info exists ::env(PRD_SKEW_MAX)] ? $::env(PRD_SKEW_MAX) : 0.5 }]
set skew_window [expr { [info exists ::env(PRD_SKEW_WINDOW)] ? $::env(PRD_SKEW_WINDOW) : 0.3 }]
# smallest delay worth a buffer, and the guard below the latest register
set ::skew_step 0.08
set skew_guard 0.15
# A branch can drive a whole cluster of eight registers, on which
# sg13g2_buf_2 gave 270 ps of clock slew at typical (150 ps allowed). Each
# balancing buffer is inserted at that size and then takes the smallest size
# that keeps its net within PRD_CLOCK_SLEW, as the tree's buffers do; a
# buffer that only drives the next one of its branch takes sg13g2_buf_2. In
# release 1.1 all 163 branch buffers stayed sg13g2_buf_8, 72 of them on one
# clock pin. The useful-skew branches keep sg13g2_buf_8: sized as well, they
# came out later against the tree once routed (run 49, whose latest register
# was such a branch's, 0.03 ns past its ceiling), and they set the skew.
set ::skew_cell sg13g2_buf_8
set ::skew_levels 5
set ::skew_count 0

set block [ord::get_db_block]

proc prd_skew_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
    return ""
  }
  return $arrival
}

# the slack properties of OpenSTA are in the time unit of the Liberty, ns here
proc prd_skew_slack { pins which } {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $which]
    if { $slack != "" && $slack != "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc prd_skew_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# registers of core_clk: {inst net insertion arrival}, flip-flop masters. The
# insertion delay of a register behind an inverted leaf counts from the
# falling edge, and such registers are only taken when inverted is set.
proc prd_skew_registers { inverted } {
  set registers {}
  set half [expr { [get_property [get_clocks core_clk] period] / 2.0 }]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [prd_skew_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    # an inverter above the leaf, through the balancing buffers
    set source $driver
    while { [regexp {^prd_skew_} [$source getName]] } {
      set source [prd_skew_driver [[$source findITerm A] getNet]]
      if { $source == "NULL" } {
        break
      }
    }
    set falling [expr { $source != "NULL" && [regexp {^sg13g2_inv_} [[$source getMaster] getName]] }]
    if { $falling && !$inverted } {
      continue
    }
    set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
    set clocks [get_property $clock_pin clocks]
    if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "core_clk" } {
      continue
    }
    set arrival [prd_skew_arrival $clock_pin]
    if { $arrival != "" } {
      lappend registers [list $inst $net [expr { $falling ? $arrival - $half : $arrival }] $arrival]
    }
  }
  return $registers
}

proc prd_skew_size { net } {
  set inst [prd_skew_driver $net]
  foreach size {2 4 8} {
    replace_cell [$inst getName] sg13g2_buf_$size
    if { [clock_net_slew $net] <= $::env(PRD_CLOCK_SLEW) } {
      return
    }
  }
}

# Builds one delayed branch for each leaf net of groups, a dict from net name
# to {clock pin, arrival, delay} entries, and returns the number of buffers.
proc prd_skew_build { groups label sized prefix } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set start $::skew_count
  set branches {}
  dict for {net_name members} $groups {
    set pins {}
    set target 1e30
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member name arrival delay
      lappend pins [get_pins $name]
      set target [expr { min($target, $arrival + $delay) }]
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
      set sum_x [expr { $sum_x + $x / $dbu }]
      set sum_y [expr { $sum_y + $y / $dbu }]
    }
    set location [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
    insert_buffer -buffer_cell $::skew_cell -net $net_name -load_pins $pins -location $location \
      -buffer_name ${prefix}$::skew_count -net_name ${prefix}net_$::skew_count
    incr ::skew_count
    # the new buffer drives the chosen pins, whatever name it took
    set first [lindex $members 0 0]
    set out_net [[sta::sta_to_db_pin [get_pins $first]] getNet]
    $out_net setSigType CLOCK
    lappend branches [list $out_net $pins $target $location $first]
  }
  estimate_parasitics -placement
  if { $sized } {
    foreach branch $branches {
      prd_skew_size [lindex $branch 0]
    }
  }

  # further buffers until every branch reaches its target
  for { set level 1 } { $level < $::skew_levels && [llength $branches] } { incr level } {
    estimate_parasitics -placement
    set next {}
    foreach branch $branches {
      lassign $branch out_net pins target location first
      set arrival 1e30
      foreach pin $pins {
        set arrival [expr { min($arrival, [prd_skew_arrival $pin]) }]
      }
      if { $arrival >= $target - $::skew_step / 2.0 } {
        continue
      }
      insert_buffer -buffer_cell $::skew_cell -net [$out_net getName] -location $location \
        -buffer_name ${prefix}$::skew_count -net_name ${prefix}net_$::skew_count
      incr ::skew_count
      set new_net [[sta::sta_to_db_pin [get_pins $first]] getNet]
      $new_net setSigType CLOCK
      lappend next [list $new_net $pins $target $location $first]
    }
    estimate_parasitics -placement
    if { $sized } {
      foreach branch $next {
        set new_net [lindex $branch 0]
        replace_cell [[prd_skew_driver [[[prd_skew_driver $new_net] findITerm A] getNet]] getName] sg13g2_buf_2
        prd_skew_size $new_net
      }
    }
    set branches $next
  }
  estimate_parasitics -placement

  # what each branch reached
  set short 0
  dict for {net_name members} $groups {
    foreach member $members {
      lassign $member name arrival delay
      if { [prd_skew_arrival [get_pins $name]] < $arrival + $delay - $::skew_step } {
        incr short
      }
    }
  }
  utl::info FLW 965 [format "%s: %d buffers on %d leaf nets, %d registers short of their target by more than %.2f ns; setup %.3f ns, hold %.3f ns" \
    $label [expr { $::skew_count - $start }] [dict size $groups] $short $::skew_step [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc prd_skew_range { registers } {
  set earliest 1e30
  set latest 0.0
  foreach entry $registers {
    set earliest [expr { min($earliest, [lindex $entry 2]) }]
    set latest [expr { max($latest, [lindex $entry 2]) }]
  }
  return [list $earliest $latest]
}

# balancing: early leaves up to the floor, falling-edge registers included
set registers [prd_skew_registers 1]
lassign [prd_skew_range $registers] earliest latest
set floor [expr { $latest - $skew_balance }]
set groups [dict create]
foreach entry $registers {
  lassign $entry inst net insertion arrival
  if { $floor - $insertion >= 0.02 } {
    dict lappend groups [$net getName] [list "[$inst getName]/CLK" $arrival [expr { $floor - $insertion }]]
  }
}

# Macro clock pins are balanced to the same floor. The tree builder hangs the
# tone macros on upper tree nets, and they came 0.4 ns ahead of the earliest
# register (1.425 ns against 1.804 ns at global route).
set macro_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getIoType] != "INPUT" } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "core_clk" } {
      continue
    }
    set arrival [prd_skew_arrival $pin]
    if { $arrival != "" && $floor - $arrival >= 0.02 } {
      dict lappend groups [$net getName] [list [get_full_name $pin] $arrival [expr { $floor - $arrival }]]
      incr macro_pins
    }
  }
}
utl::info FLW 963 [format "skew balancing: %d core_clk registers from %.3f to %.3f ns, %d registers and %d macro clock pins earlier than %.3f ns on %d leaf nets" \
  [llength $registers] $earliest $latest \
  [expr { [tcl::mathop::+ 0 {*}[lmap members [dict values $groups] { llength $members }]] - $macro_pins }] $macro_pins \
  $floor [dict size $groups]]
if { [dict size $groups] } {
  prd_skew_build $groups "skew balancing" 1 prd_skew_
}

# useful skew: later clocks where inputs are critical and outputs are not
set registers [prd_skew_registers 0]
lassign [prd_skew_range $registers] earliest latest
set ceiling [expr { min($latest - $skew_guard, max($earliest, $floor) + $skew_window) }]
set groups [dict create]
set chosen 0
foreach entry $registers {
  lassign $entry inst net arrival
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_name "$name/[[$iterm getMTerm] getName]"
    if { [$iterm getIoType] == "INPUT" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" } {
      lappend inputs [get_pins $pin_name]
    } elseif { [$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
      lappend outputs [get_pins $pin_name]
    }
  }
  set in_setup [prd_skew_slack $inputs slack_max]
  if { $in_setup >= $skew_slack } {
    continue
  }
  set out_setup [prd_skew_slack $outputs slack_max]
  set delay [expr { min($skew_max, ($out_setup - $in_setup) / 2.0, $ceiling - $arrival) }]
  if { $delay < $::skew_step } {
    continue
  }
  incr chosen
  dict lappend groups [$net getName] [list "$name/CLK" $arrival $delay]
  utl::report [format "  skew %-60s arrival %.3f in %.3f out %.3f delay %.3f" $name $arrival $in_setup $out_setup $delay]
}
utl::info FLW 964 [format "useful skew: %d core_clk registers from %.3f to %.3f ns, ceiling %.3f ns, %d with input slack under %.2f ns and room to move, on %d leaf nets" \
  [llength $registers] $earliest $latest $ceiling $chosen $skew_slack [dict size $groups]]
if { [dict size $groups] } {
  prd_skew_build $groups "useful skew" 0 prd_skew_useful_
}
