set root [file dirname [file dirname [file normalize [info script]]]]

# CHECK_REPORT=skew adds the skew by other definitions
set report [expr { [info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "" }]
if { $report ni {"" skew} } {
  puts "FAIL report: no report named $report"
  exit 1
}

# one corner a session, as sign-off times them
set corner $::env(CHECK_CORNER)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if { $corner == "slow" } {
  set suffix slow_1p08V_125C
  set libraries [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib]
} elseif { $corner == "fast" } {
  set suffix fast_1p32V_m55C
  set libraries [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib]
} else {
  puts "FAIL corner: $corner is neither slow nor fast"
  exit 1
}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $sram/${macro}_$suffix.lib
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
if { [info exists ::env(CHECK_CHANGE)] } {
  source $::env(CHECK_CHANGE)
}

set ::clock_tree_built 1
source $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set ::prd_rc_corner $corner
source $root/flow/layer_rc.tcl
if { [info exists ::env(CHECK_SPEF)] } {
  source $root/scripts/corner_spef.tcl
  set parasitics [prd_read_corner_spef $::env(CHECK_SPEF) $corner check_clock_tree]
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# arrivals come from a full timing update
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set insertion_limit 2.7
set skew_limit 0.6
set skew_margin 0.025

# Late (or early) arrival of the active (rising) edge at a clock pin, less the
# time of the source edge that causes it: {clock {insertion_ns source_edge}}
# for every clock that reaches it.
proc insertion { pin { limit max } } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $limit]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark] } {
      continue
    }
    set source [expr { $mark == "^" ? "rise" : "fall" }]
    set delay [expr { ([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9 }]
    if { ![dict exists $found $clock] || ($limit == "max" ? $delay > [lindex [dict get $found $clock] 0] :
                                                          $delay < [lindex [dict get $found $clock] 0]) } {
      dict set found $clock [list $delay $source]
    }
  }
  $paths finish
  return $found
}

proc leaf_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other getIoType] == "OUTPUT" } {
      return [[$other getInst] getName]
    }
  }
  return ""
}

# sinks: register clock pins, clock-gate clock pins and macro clock pins
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macro
    set pattern {^[AB]_CLK$}
  } elseif { [regexp {^sg13g2_s?lgcp_} $name] } {
    set kind gate
    set pattern {^CLK$}
  } elseif { [regexp {^sg13g2_s?df|^sg13g2_dl} $name] } {
    set kind register
    set pattern {^CLK$|^GATE}
  } else {
    continue
  }
  set copy [expr { $kind == "gate" && [regexp {_split[0-9]+$} [$inst getName]] }]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { [regexp $pattern $pin_name] && [$iterm getNet] != "NULL" } {
      # 0 on the plain tree, 1 on a balancing branch, 2 on a useful-skew
      # branch (flow/useful_skew.tcl names their buffers)
      set driver [leaf_driver $iterm]
      set skewed [expr { $kind != "register" ? 0 : [regexp {^prd_skew_useful_} $driver] ? 2 :
                         [regexp {^prd_skew_} $driver] ? 1 : 0 }]
      lappend sinks [list $kind [sta::find_pin "[$inst getName]/$pin_name"] $skewed $copy]
    }
  }
}

# late and early arrival at every sink, for each clock that reaches it
set arrivals {}
foreach sink $sinks {
  lassign $sink kind pin skewed copy
  set late [insertion $pin]
  set early [insertion $pin min]
  dict for {clock value} $late {
    lappend arrivals [list $kind $pin $skewed $copy $clock {*}$value [lindex [dict get $early $clock] 0]]
  }
}

set failures 0
foreach clock {core_clk fe_clk} {
  set count [dict create register 0 gate 0 macro 0]
  set spread [dict create]
  set groups [dict create]
  set earliest [dict create]
  set minimum {}
  set maximum {}
  set sum 0.0
  set total 0
  foreach arrival $arrivals {
    lassign $arrival kind pin skewed copy sink_clock delay edge early
    if { $sink_clock != $clock } {
      continue
    }
    dict lappend earliest $kind $early
    dict incr count $kind
    # finer groups of the registers, for comparison with other skew figures
    if { $kind == "register" } {
      set group [expr { $skewed == 2 ? "useful" : $skewed == 1 ? "balanced" : ($edge == "fall" ? "falling" : "rising") }]
      if { ![dict exists $groups $group] } {
        dict set groups $group [list $delay $delay 0]
      }
      lassign [dict get $groups $group] low high number
      dict set groups $group [list [expr { min($low, $delay) }] [expr { max($high, $delay) }] [incr number]]
    }
    if { ![dict exists $spread $kind] } {
      dict set spread $kind [list $delay $delay]
    }
    lassign [dict get $spread $kind] low high
    dict set spread $kind [list [expr { min($low, $delay) }] [expr { max($high, $delay) }]]
    incr total
    set sum [expr { $sum + $delay }]
    set label "[sta::get_full_name $pin] ($kind)"
    if { $minimum == "" || $delay < [lindex $minimum 0] } {
      set minimum [list $delay $label]
    }
    if { $maximum == "" || $delay > [lindex $maximum 0] } {
      set maximum [list $delay $label]
    }
  }
  if { $total == 0 } {
    puts "FAIL $clock: no sink reached"
    incr failures
    continue
  }
  set skew [expr { [lindex $maximum 0] - [lindex $minimum 0] }]
  puts [format "%s %s: %d sinks (%d registers, %d clock gates, %d macro pins), parasitics %s" $clock $corner \
    $total [dict get $count register] [dict get $count gate] [dict get $count macro] $parasitics]
  puts [format "  insertion delay %.3f to %.3f ns, mean %.3f ns" [lindex $minimum 0] [lindex $maximum 0] [expr { $sum / $total }]]
  puts "  earliest [lindex $minimum 1]"
  puts "  latest   [lindex $maximum 1]"
  dict for {kind range} $spread {
    puts [format "  %-8s %.3f to %.3f ns" $kind {*}$range]
  }
  puts [format "  skew %.3f ns" $skew]
  # clock-gate clock pins are nodes of the tree, not sinks: the limits hold over registers and macro pins
  set flops {}
  foreach kind {register macro} {
    if { [dict exists $spread $kind] } {
      lappend flops {*}[dict get $spread $kind]
    }
  }
  if { ![llength $flops] } {
    puts "FAIL $clock: no register or macro sink reached"
    incr failures
    continue
  }
  set sink_latest [tcl::mathfunc::max {*}$flops]
  set sink_skew [expr { $sink_latest - [tcl::mathfunc::min {*}$flops] }]
  puts [format "  skew over registers and macros %.3f ns" $sink_skew]
  dict for {group range} $groups {
    puts [format "  registers, %-7s %5d: %.3f to %.3f ns" $group [lindex $range 2] [lindex $range 0] [lindex $range 1]]
  }
  # early arrivals, for comparison with figures that take the earliest sink's
  # early arrival against the latest sink's late one
  set early_flops [concat {*}[lmap kind {register macro} { expr { [dict exists $earliest $kind] ? [dict get $earliest $kind] : {} } }]]
  set early_all [concat {*}[dict values $earliest]]
  puts [format "  early to late over registers and macros %.3f ns, over every sink %.3f ns" \
    [expr { $sink_latest - [tcl::mathfunc::min {*}$early_flops] }] [expr { [lindex $maximum 0] - [tcl::mathfunc::min {*}$early_all] }]]
  if { $clock == "core_clk" } {
    set ok [expr { $sink_latest <= $insertion_limit && $sink_skew <= $skew_limit }]
    puts [format "%s %s_%s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), registers and macro pins" \
      [expr { $ok ? "PASS" : "FAIL" }] $clock $corner $sink_latest $insertion_limit $sink_skew $skew_limit]
    if { !$ok } {
      incr failures
    }
    # The skew target with room for the next change: at least
    # skew_margin to spare.
    set ok [expr { $sink_skew <= $skew_limit - $skew_margin }]
    puts [format "%s %s_%s_skew_margin: %.3f ns to spare (at least %.3f)" \
      [expr { $ok ? "PASS" : "FAIL" }] $clock $corner [expr { $skew_limit - $sink_skew }] $skew_margin]
    if { !$ok } {
      incr failures
    }
    # Every useful-skew branch ends before the plain tree's latest register,
    # so that the tree, not a branch, sets the latest arrival.
    if { ![dict exists $groups useful] } {
      puts "FAIL ${clock}_${corner}_useful: no register on a useful-skew branch (prd_skew_useful_*)"
      incr failures
    } else {
      set plain {}
      foreach group {rising falling} {
        if { [dict exists $groups $group] } {
          lappend plain [lindex [dict get $groups $group] 1]
        }
      }
      set plain_latest [tcl::mathfunc::max {*}$plain]
      set useful_latest [lindex [dict get $groups useful] 1]
      set ok [expr { $useful_latest < $plain_latest }]
      puts [format "%s %s_%s_useful: latest useful-skew register %.3f ns, latest plain-tree register %.3f ns" \
        [expr { $ok ? "PASS" : "FAIL" }] $clock $corner $useful_latest $plain_latest]
      if { !$ok } {
        incr failures
      }
    }
  }
}

# Skew by other definitions (CHECK_REPORT=skew), to compare with the figures
# of sign-off and of OpenSTA. It comes after the verdict because it removes
# the derates.
if { $report == "skew" } {
  # launch and capture pins of timed paths, with CRPR and uncertainty
  set path_skew {}
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -digits 3
    set clock ""
    foreach line [split [sta::redirect_string_end] "\n"] {
      regexp {^Clock (\S+)} $line -> clock
      if { [regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value] } {
        dict set path_skew $clock $check $value
      }
    }
  }

  # arrivals without the derates
  unset_timing_derate
  sta::worst_slack -max
  set plain {}
  foreach arrival $arrivals {
    lassign $arrival kind pin skewed copy clock
    lappend plain [lindex [dict get [insertion $pin] $clock] 0]
  }

  set sets {
    {core_clk registers and macro pins (target)} {$clock == "core_clk" && $kind != "gate"}
    {core_clk registers} {$clock == "core_clk" && $kind == "register"}
    {core_clk registers off the skew branches} {$clock == "core_clk" && $kind == "register" && !$skewed}
    {core_clk registers on the skew branches} {$clock == "core_clk" && $skewed}
    {core_clk every sink} {$clock == "core_clk"}
    {core_clk every sink but the gate copies} {$clock == "core_clk" && !$copy}
    {fe_clk registers} {$clock == "fe_clk" && $kind == "register"}
    {fe_clk every sink} {$clock == "fe_clk"}
    {both clocks, registers} {$kind == "register"}
    {both clocks, registers and macro pins} {$kind != "gate"}
    {both clocks, every sink} {1}
  }
  puts "skew by definition, $corner, parasitics $parasitics, ns"
  puts [format "  %-44s %5s %6s %6s %13s %9s" sinks count late early "early to late" "no derate"]
  foreach {label condition} $sets {
    set late {}
    set early {}
    set first {}
    set last {}
    foreach arrival $arrivals value $plain {
      lassign $arrival kind pin skewed copy clock delay edge early_delay
      if { ![expr $condition] } {
        continue
      }
      lappend late $delay
      lappend early $early_delay
      if { $first == "" || $value < [lindex $first 0] } {
        set first [list $value [sta::get_full_name $pin] $clock]
      }
      if { $last == "" || $value > [lindex $last 0] } {
        set last [list $value [sta::get_full_name $pin] $clock]
      }
    }
    if { ![llength $late] } {
      puts "  $label: no sink"
      continue
    }
    set late_max [tcl::mathfunc::max {*}$late]
    set early_min [tcl::mathfunc::min {*}$early]
    puts [format "  %-44s %5d %6.3f %6.3f %13.3f %9.3f" $label [llength $late] \
      [expr { $late_max - [tcl::mathfunc::min {*}$late] }] [expr { [tcl::mathfunc::max {*}$early] - $early_min }] \
      [expr { $late_max - $early_min }] [expr { [lindex $last 0] - [lindex $first 0] }]]
    puts [format "    without derates %.3f at %s (%s) to %.3f at %s (%s)" {*}$first {*}$last]
  }
  if { ![dict size $path_skew] } {
    puts "FAIL report: no figure read from report_clock_skew"
    incr failures
  }
  dict for {clock checks} $path_skew {
    puts "  report_clock_skew $clock: setup [dict get $checks setup], hold [dict get $checks hold] (uncertainty and CRPR included)"
  }
}

if { $failures } {
  exit 1
}
