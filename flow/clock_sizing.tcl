# clock buffers sized for their loads
# The tree builder puts sg13g2_buf_16 on nearly every level and each gate copy
# drives its cluster through an sg13g2_buf_8, although most of them drive a
# few gates or eight registers. In release 1.0 the two took a quarter of the
# block's power. From the root down, each buffer takes the smallest size whose
# net keeps its slew within PRD_CLOCK_SLEW at the slow corner. Sizing a buffer
# lower down only unloads the nets above it, so no net that has been judged
# gets worse.
set clock_slew $::env(PRD_CLOCK_SLEW)
set block [ord::get_db_block]

proc clock_net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "NULL" } {
      continue
    }
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if { $slew != "" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

set queue {}
foreach port {core_clk fe_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set before [dict create]
set after [dict create]
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(buf|inv|s?lgcp)_} $master] } {
      continue
    }
    set output [output_iterm $inst]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set out_net [$output getNet]
    if { [regexp {^sg13g2_buf_(\d+)$} $master -> size] } {
      dict incr before $master
      foreach smaller {2 4 8 16} {
        if { $smaller >= $size } {
          break
        }
        replace_cell [$inst getName] sg13g2_buf_$smaller
        if { [clock_net_slew $out_net] <= $clock_slew } {
          set size $smaller
          break
        }
      }
      replace_cell [$inst getName] sg13g2_buf_$size
      dict incr after sg13g2_buf_$size
    }
    lappend queue $out_net
  }
}
utl::info FLW 970 "clock buffers before sizing: $before"
utl::info FLW 971 "clock buffers after sizing for [format %.0f [expr { $clock_slew * 1000 }]] ps at slow: $after"
