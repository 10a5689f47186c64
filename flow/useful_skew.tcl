# Useful skew: later clocks for registers whose inputs are critical and whose
# outputs are not.
#
# Sourced by post_cts.tcl after the tree is built and the constraints are read
# against it, before setup and hold repair. The tree builder balances every
# leaf to the same target and ignores clock latency set on pins, so the delay
# is built: a buffer on a leaf net drives the chosen registers' clock pins
# alone, and further buffers follow it until their arrival reaches its target.
#
# A register is chosen when the worst setup slack at its inputs is below
# PRD_SKEW_SLACK. Its clock may come later by half the difference between the
# slack of the paths that it launches and that of the paths that it captures,
# at most PRD_SKEW_MAX, and never later than the latest register of its clock
# less a guard, so that neither the insertion delay nor the skew of the tree
# grows. Hold at the moved registers' inputs is left to the repair that
# follows. Registers on an inverted clock, clock gates and macros are left
# alone. Registers of one leaf net that are chosen share one delayed branch,
# delayed by the smallest amount any of them allows.

set skew_slack [expr { [info exists ::env(PRD_SKEW_SLACK)] ? $::env(PRD_SKEW_SLACK) : 0.7 }]
set skew_max [expr { [info exists ::env(PRD_SKEW_MAX)] ? $::env(PRD_SKEW_MAX) : 0.5 }]
# smallest delay worth a buffer, and the guard below the latest register
set skew_step 0.08
set skew_guard 0.05
set skew_cell sg13g2_buf_2
set skew_levels 5

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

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

# registers of core_clk: flip-flop masters whose clock pin is not inverted
set registers {}
set latest 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_s?df} $master] } {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver [prd_skew_driver $net]
  if { $driver == "NULL" || [regexp {^sg13g2_inv_} [[$driver getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins -quiet "$name/CLK"]
  set clocks [get_property $clock_pin clocks]
  if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "core_clk" } {
    continue
  }
  set arrival [prd_skew_arrival $clock_pin]
  if { $arrival == "" } {
    continue
  }
  set latest [expr { max($latest, $arrival) }]
  lappend registers [list $inst $net $arrival]
}

# chosen registers grouped by leaf net
set groups [dict create]
set chosen 0
foreach entry $registers {
  lassign $entry inst net arrival
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" } {
      lappend inputs [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set in_setup [prd_skew_slack $inputs slack_max]
  if { $in_setup >= $skew_slack } {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
      lappend outputs [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set out_setup [prd_skew_slack $outputs slack_max]
  set delay [expr { min($skew_max, ($out_setup - $in_setup) / 2.0, $latest - $skew_guard - $arrival) }]
  if { $delay < $skew_step } {
    continue
  }
  incr chosen
  dict lappend groups [$net getName] [list $name $arrival $delay $in_setup $out_setup]
}
utl::info FLW 964 [format "useful skew: %d core_clk registers, latest clock arrival %.3f ns, %d with input slack under %.2f ns and room to move, on %d leaf nets" \
  [llength $registers] $latest $chosen $skew_slack [dict size $groups]]

# one delayed branch per leaf net
set branches {}
set count 0
dict for {net_name members} $groups {
  set pins {}
  set target 1e30
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member name arrival delay in_setup out_setup
    lappend pins [get_pins "$name/CLK"]
    set target [expr { min($target, $arrival + $delay) }]
    lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
    set sum_x [expr { $sum_x + $x / $dbu }]
    set sum_y [expr { $sum_y + $y / $dbu }]
    utl::report [format "  skew %-60s arrival %.3f in %.3f out %.3f delay %.3f" $name $arrival $in_setup $out_setup $delay]
  }
  set location [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
  set buffer prd_skew_$count
  insert_buffer -buffer_cell $skew_cell -net $net_name -load_pins $pins -location $location \
    -buffer_name $buffer -net_name prd_skew_net_$count
  # the new buffer drives the chosen pins, whatever name it took
  set out_net [[[$block findInst [lindex $members 0 0]] findITerm CLK] getNet]
  $out_net setSigType CLOCK
  lappend branches [list [prd_skew_driver $out_net] $out_net $pins $target $location 1 [lindex $members 0 0]]
  incr count
}

# further buffers until every branch reaches its target
for { set level 1 } { $level < $skew_levels && [llength $branches] } { incr level } {
  estimate_parasitics -placement
  set next {}
  foreach branch $branches {
    lassign $branch buffer out_net pins target location stages first
    set arrival 1e30
    foreach pin $pins {
      set arrival [expr { min($arrival, [prd_skew_arrival $pin]) }]
    }
    if { $arrival >= $target - $skew_step / 2.0 } {
      continue
    }
    set buffer prd_skew_$count
    insert_buffer -buffer_cell $skew_cell -net [$out_net getName] -location $location \
      -buffer_name $buffer -net_name prd_skew_net_$count
    set new_net [[[$block findInst $first] findITerm CLK] getNet]
    $new_net setSigType CLOCK
    lappend next [list [prd_skew_driver $new_net] $new_net $pins $target $location [expr { $stages + 1 }] $first]
    incr count
  }
  set branches $next
}
estimate_parasitics -placement

# what each branch reached
set short 0
dict for {net_name members} $groups {
  foreach member $members {
    lassign $member name arrival delay
    set now [prd_skew_arrival [get_pins "$name/CLK"]]
    if { $now < $arrival + $delay - $skew_step } {
      incr short
    }
  }
}
utl::info FLW 965 [format "useful skew: %d buffers on %d leaf nets, %d registers short of their target by more than %.2f ns; setup %.3f ns, hold %.3f ns before repair" \
  $count [dict size $groups] $short $skew_step [sta::worst_slack -max] [sta::worst_slack -min]]
