# Useful-skew branches that come out later than the plain tree once routed
# are taken out on the route repair's first extracted view. The branches are
# built to 0.15 ns below the latest register on placement parasitics, before
# setup repair. On run 52's routed base the plain tree's latest register
# came at 2.072 ns (2.360 ns estimated at the tree stage) and 16 useful-skew
# registers later, up to 2.201 ns, so a branch set the skew. The leaf net of
# the latest branch carried 0.324 pF routed against 0.101 pF estimated, and
# 15 of the 16 registers had 0.98 ns or more of setup slack after repair.
# The registers of each such branch go back to the net that fed it, and
# setup and hold repair follow in the same round.

# core_clk registers: {inst arrival kind chain}, falling-edge ones from
# the falling edge
proc ::prd_useful_registers { } {
  set half [expr { [get_property [get_clocks core_clk] period] / 2.0 }]
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
    set clocks [get_property $clock_pin clocks]
    if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "core_clk" } {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
      continue
    }
    set chain {}
    set kind plain
    set driver [prd_useful_driver $net]
    while { $driver != "NULL" && [regexp {^prd_skew_} [$driver getName]] } {
      if { [regexp {^prd_skew_useful_} [$driver getName]] } {
        set chain [linsert $chain 0 $driver]
        set kind useful
      } elseif { $kind == "plain" } {
        set kind balanced
      }
      set driver [prd_useful_driver [[$driver findITerm A] getNet]]
    }
    if { $driver != "NULL" && [regexp {^sg13g2_inv_} [[$driver getMaster] getName]] } {
      set arrival [expr { $arrival - $half }]
    }
    lappend registers [list $inst $arrival $kind $chain]
  }
  return $registers
}

proc ::prd_useful_driver { net } {
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# useful-skew chains later than the plain tree less PRD_USEFUL_ROOM
proc ::prd_useful_late { label } {
  set plain_latest -1e30
  set latest [dict create]
  set chains [dict create]
  set useful 0
  foreach entry [prd_useful_registers] {
    lassign $entry inst arrival kind chain
    if { $kind == "plain" } {
      set plain_latest [expr { max($plain_latest, $arrival) }]
    } elseif { $kind == "useful" } {
      incr useful
      set key [[lindex $chain end] getName]
      dict set chains $key $chain
      if { ![dict exists $latest $key] || $arrival > [dict get $latest $key] } {
        dict set latest $key $arrival
      }
    }
  }
  if { $plain_latest < 0 } {
    utl::error FLW 1040 "$label: no register on the plain core_clk tree"
  }
  set bound [expr { $plain_latest - $::env(PRD_USEFUL_ROOM) }]
  set late {}
  set latest_useful -1e30
  dict for {key arrival} $latest {
    set latest_useful [expr { max($latest_useful, $arrival) }]
    if { $arrival > $bound } {
      lappend late [dict get $chains $key]
      utl::report [format "  late useful-skew branch %-40s latest register %.3f ns" $key $arrival]
    }
  }
  utl::info FLW 1041 [format "%s: %d useful-skew registers on %d branches, latest %.3f ns; plain tree's latest register %.3f ns; %d branches later than %.3f ns" \
    $label $useful [dict size $chains] $latest_useful $plain_latest [llength $late] $bound]
  return $late
}

# inside global_route -start_incremental; the feeding nets are routed again
proc ::prd_useful_trim { chains label } {
  set block [ord::get_db_block]
  set registers 0
  foreach chain $chains {
    set top [lindex $chain 0]
    set feed [[$top findITerm A] getNet]
    set last [lindex $chain end]
    set out [[$last findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if { [$iterm getInst] != $last } {
        $iterm disconnect
        $iterm connect $feed
        incr registers
      }
    }
    foreach buffer $chain {
      set nets {}
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] && $net != $feed } {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $buffer
      foreach net [lsort -unique $nets] {
        if { [llength [$net getITerms]] == 0 } {
          odb::dbNet_destroy $net
        }
      }
    }
    if { [$feed getWire] != "NULL" } {
      odb::dbWire_destroy [$feed getWire]
    }
  }
  utl::info FLW 1042 "$label: [llength $chains] useful-skew branches taken out, $registers registers back on the nets that fed them"
}
