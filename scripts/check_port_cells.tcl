# Port cells at their spots in every stage's database
# usage: CHECK_ODBS="label=path ..." [CHECK_CHANGE=script.tcl] openroad -no_init -exit scripts/check_port_cells.tcl
#
# The first database is the reference: the placement, where flow/port_cells.tcl
# put each port cell (an input's diode, a port buffer, a constant output's tie
# cell) at its pin and recorded the spot (property prd_port_spot). Every later
# database must hold each of those cells, FIRM, with the same spot property,
# and at the same place: the same origin and orientation where the master is
# the same. Where repair gave the cell another size, the edge that faces the
# pin (west, east, in the same row) or the key pin (south, north, in any row
# on the pin's track) lies within half a site of where it was. A port of the reference
# without a port cell on its net fails too. CHECK_CHANGE is sourced on the
# last database, where it finds it in $block, for the self-test.
#
# The comparison works on the databases' geometry alone: it does not call the
# flow's own spot procedures (flow/port_hold.tcl).

set failures 0
proc fail { check text } {
  puts "FAIL $check: $text"
  incr ::failures
}

if { ![info exists ::env(CHECK_ODBS)] || [llength $::env(CHECK_ODBS)] < 2 } {
  puts "FAIL input: CHECK_ODBS names fewer than two databases"
  exit 1
}

proc key_offset { master pin_name } {
  set mterm [$master findMTerm $pin_name]
  if { $mterm == "NULL" } {
    return ""
  }
  set x0 1e30
  set x1 -1e30
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [expr { min($x0, [$box xMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
    }
  }
  return [expr { ($x0 + $x1) / 2.0 }]
}

# name -> {spot master x y orient status xmin xmax}
proc port_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst prd_port_spot]
    if { $property == "NULL" } {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [$property getValue] [[$inst getMaster] getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box xMax]]
  }
  return $cells
}

set labels {}
set count [llength $::env(CHECK_ODBS)]
set index 0
foreach entry $::env(CHECK_ODBS) {
  incr index
  if { ![regexp {^([^=]+)=(.+)$} $entry -> label path] } {
    puts "FAIL input: $entry is not label=path"
    exit 1
  }
  if { ![file exists $path] } {
    puts "FAIL input: $label: $path does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  if { $index == $count && [info exists ::env(CHECK_CHANGE)] } {
    source $::env(CHECK_CHANGE)
  }
  set cells [port_cells $block]
  if { $index == 1 } {
    set reference $cells
    set reference_label $label
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set masters [dict create]
    # every signal port has a port cell on its net
    set ports 0
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      incr ports
      set net [$bterm getNet]
      set found 0
      if { $net != "NULL" } {
        foreach iterm [$net getITerms] {
          if { [dict exists $cells [[$iterm getInst] getName]] } {
            set found 1
          }
        }
      }
      if { !$found } {
        fail port_cell_missing "$label: port [$bterm getName] has no port cell on its net"
      }
    }
    if { [dict size $cells] == 0 } {
      fail port_cell_missing "$label: no instance has a recorded spot"
    }
    puts "$label: [dict size $cells] port cells with recorded spots at $ports signal ports"
    foreach {name data} $cells {
      lassign $data spot master x y orient status
      if { $status != "FIRM" } {
        fail port_cell_status "$label: $name is $status"
      }
    }
    continue
  }
  set moved 0
  set resized 0
  foreach {name data} $reference {
    lassign $data spot master x y orient status xmin xmax
    if { ![dict exists $cells $name] } {
      if { [$block findInst $name] == "NULL" } {
        fail port_cell_moved "$label: $name of $reference_label is gone"
      } else {
        fail port_cell_spot "$label: $name has lost its recorded spot"
      }
      incr moved
      continue
    }
    lassign [dict get $cells $name] now_spot now_master now_x now_y now_orient now_status now_xmin now_xmax
    if { $now_spot != $spot } {
      fail port_cell_spot "$label: $name has the spot {$now_spot}, {$spot} in $reference_label"
    }
    if { $now_status != "FIRM" } {
      fail port_cell_status "$label: $name is $now_status"
    }
    set off ""
    set edge [lindex $spot 0]
    if { $now_master == $master } {
      if { $now_x != $x || $now_y != $y || $now_orient != $orient } {
        set off [format "at %.2f %.2f um %s, was %.2f %.2f %s" [expr { $now_x / double($dbu) }] \
          [expr { $now_y / double($dbu) }] $now_orient [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $orient]
      }
    } elseif { $edge in {west east} && ($now_y != $y || $now_orient != $orient) } {
      set off [format "resized to %s, in the row at %.2f um %s, was %.2f %s" $now_master \
        [expr { $now_y / double($dbu) }] $now_orient [expr { $y / double($dbu) }] $orient]
    } else {
      incr resized
      set key_pin [lindex $spot 4]
      switch $edge {
        west { set shift [expr { $now_xmin - $xmin }] }
        east { set shift [expr { $now_xmax - $xmax }] }
        default {
          set was [key_offset [$db findMaster $master] $key_pin]
          set now [key_offset [$db findMaster $now_master] $key_pin]
          if { $was == "" || $now == "" } {
            fail port_cell_spot "$label: $name ($master, now $now_master) has no pin $key_pin"
            continue
          }
          set shift [expr { ($now_x + $now) - ($x + $was) }]
        }
      }
      if { abs($shift) > $site_width / 2.0 + 1 } {
        set off [format "resized to %s, its %s side is %.2f um off" $now_master $edge [expr { $shift / double($dbu) }]]
      }
    }
    if { $off != "" } {
      fail port_cell_moved "$label: $name $off"
      incr moved
    }
  }
  puts "$label: [dict size $reference] port cells of $reference_label, $moved off their spots, $resized with another size"
  lappend labels $label
}

if { $failures } {
  puts "FAIL port_cells: $failures faults"
  exit 1
}
puts "PASS port_cells: every port cell of $reference_label holds its spot in [join $labels {, }]"
