# Port cells keep their spots through every later repair and legalization.
# A spot is the cell edge that faces the pin on the west and east edges, and
# the centre of the key pin under the pin's track on the south and north
# edges, with the row and orientation. It is stored on the instance
# (property prd_port_spot). A resized port buffer keeps its origin, so every
# detailed_placement, the flow's own calls inside the stages included, first
# sets the cells back on their spots for their present masters. A resized
# cell on the south or north edge that no longer fits its row takes the
# next free row on its pin's track. In release 1.2 the global-route stage
# pushed the port buffers of scan_out[2] and [5] off their pins' tracks,
# and their wires climbed above the pin's layer. The antenna repair's own
# legalization leaves cells where they stand but makes them PLACED, so every
# repair_antennas ends with the port cells FIRM again.

namespace eval prd {
  # edge, reference x, y, orientation, key pin
  proc port_spot_of { inst edge key_pin } {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    switch $edge {
      west { set reference [$box xMin] }
      east { set reference [$box xMax] }
      default { set reference [expr { $x + [port_key_offset [$inst getMaster] $key_pin] }] }
    }
    return [list $edge $reference $y [$inst getOrient] $key_pin]
  }

  # key pin centre from the cell's left edge, for rows in R0 or MX
  proc port_key_offset { master pin_name } {
    set x0 1e30
    set x1 -1e30
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [expr { min($x0, [$box xMin]) }]
        set x1 [expr { max($x1, [$box xMax]) }]
      }
    }
    return [expr { round(($x0 + $x1) / 2.0) }]
  }

  proc port_spot_record { inst edge key_pin } {
    set spot [port_spot_of $inst $edge $key_pin]
    set property [odb::dbStringProperty_find $inst prd_port_spot]
    if { $property != "NULL" } {
      odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $inst prd_port_spot $spot
    $inst setPlacementStatus FIRM
  }

  proc port_cells { } {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      set property [odb::dbStringProperty_find $inst prd_port_spot]
      if { $property != "NULL" } {
        lappend cells $inst [$property getValue]
      }
    }
    return $cells
  }

  # origin x on the site grid
  proc port_spot_x { inst spot } {
    lassign $spot edge reference y orient key_pin
    set master [$inst getMaster]
    switch $edge {
      west { set x $reference }
      east { set x [expr { $reference - [$master getWidth] }] }
      default { set x [expr { $reference - [port_key_offset $master $key_pin] }] }
    }
    set block [ord::get_db_block]
    set core_x0 [[$block getCoreArea] xMin]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    return [expr { $core_x0 + round(double($x - $core_x0) / $site_width) * $site_width }]
  }

  # cells back on their spots
  proc port_cells_seat { } {
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cells [port_cells]
    set boxes [dict create]
    foreach {inst spot} $cells {
      set box [$inst getBBox]
      dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set moved 0
    foreach {inst spot} $cells {
      lassign $spot edge reference y orient key_pin
      set x [port_spot_x $inst $spot]
      set width [[$inst getMaster] getWidth]
      set level 0
      while { [port_overlaps $boxes $inst $x $y [expr { $x + $width }] [expr { $y + $height }]] &&
              $edge in {south north} && $level < 8 } {
        incr level
        set y [expr { [lindex $spot 2] + ($edge == "south" ? $level : -$level) * $height }]
        set orient [port_row_orient $x $y]
      }
      if { [$inst getLocation] != [list $x $y] || [$inst getOrient] != $orient } {
        # odb refuses to move a FIRM instance (ODB-0359)
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        incr moved
      }
      dict set boxes $inst [list $x $y [expr { $x + $width }] [expr { $y + $height }]]
      $inst setPlacementStatus FIRM
    }
    return $moved
  }

  # FIRM again, where they stand; returns how many were not
  proc port_cells_firm { } {
    set count 0
    foreach {inst spot} [port_cells] {
      if { [$inst getPlacementStatus] != "FIRM" } {
        $inst setPlacementStatus FIRM
        incr count
      }
    }
    return $count
  }

  # Locks the cells that a pass left as they were (placement and master as in
  # before), so that legalization moves only new, resized and swapped cells.
  # Port cells stay FIRM: replace_cell leaves a resized cell PLACED, and
  # unlocking made two port buffers PLACED in run 56. The port cells are set on
  # their spots first (port_cells_seat), and a cell that stands where a
  # resized port cell now sits is left unlocked for legalization to move: a
  # port buffer sized down by run 59's power recovery went back to its own
  # row, where a locked hold buffer stood, and legalization failed (DPL-0033).
  proc lock_unchanged { before } {
    set block [ord::get_db_block]
    set moved [port_cells_seat]
    if { $moved } {
      utl::info FLW 1030 "$moved port cells set back on their spots after a new size"
    }
    set seats {}
    foreach {inst spot} [port_cells] {
      set name [$inst getName]
      if { ![dict exists $before $name] ||
           [dict get $before $name] != [list [$inst getLocation] [[$inst getMaster] getName]] } {
        set box [$inst getBBox]
        lappend seats [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set locked {}
    set freed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name] &&
           [odb::dbStringProperty_find $inst prd_port_spot] == "NULL" &&
           [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
        set box [$inst getBBox]
        set in_seat 0
        foreach seat $seats {
          lassign $seat x0 y0 x1 y1
          if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
            set in_seat 1
          }
        }
        if { $in_seat } {
          incr freed
          continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    if { $freed } {
      utl::info FLW 1032 "$freed unchanged cells left unlocked where port cells now sit"
    }
    return $locked
  }

  proc port_overlaps { boxes inst x0 y0 x1 y1 } {
    dict for {other box} $boxes {
      lassign $box ox0 oy0 ox1 oy1
      if { $other != $inst && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
        return 1
      }
    }
    return 0
  }

  proc port_row_orient { x y } {
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
        return [$row getOrient]
      }
    }
    utl::error FLW 1031 "no row at $x $y (dbu) for a port cell"
  }
}

# A macro pin's diode (flow/macro_diodes.tcl, property prd_macro_pin) back on
# the pin's net where repair left it on the other side of a buffer that it
# put in front of the pin. Repair changed both nets already, so the routing
# that follows the repair routes them again either way.
namespace eval prd {
  proc macro_diodes_rejoin { } {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
      set property [odb::dbStringProperty_find $inst prd_macro_pin]
      if { $property == "NULL" } {
        continue
      }
      set diode_pin [$inst findITerm A]
      if { [$diode_pin getNet] == "NULL" } {
        # a clock input's diode before the tree is built
        continue
      }
      lassign [$property getValue] macro_name pin_name
      set net [[[$block findInst $macro_name] findITerm $pin_name] getNet]
      if { $net != "NULL" && [$diode_pin getNet] != $net } {
        $diode_pin disconnect
        $diode_pin connect $net
        incr count
      }
    }
    return $count
  }
}

# detailed_placement with the port cells on their spots and the macro pins'
# diodes on their pins' nets
if { [info commands ::prd_detailed_placement_tool] == "" } {
  rename ::detailed_placement ::prd_detailed_placement_tool
  proc ::detailed_placement { args } {
    set moved [prd::port_cells_seat]
    if { $moved } {
      utl::info FLW 1030 "$moved port cells set back on their spots after a new size"
    }
    set rejoined [prd::macro_diodes_rejoin]
    if { $rejoined } {
      utl::info FLW 1067 "$rejoined macro pin diodes back on their pins' nets after repair"
    }
    uplevel 1 [list ::prd_detailed_placement_tool {*}$args]
  }
}

# repair_antennas with the port cells FIRM after it: in run 59 the fill
# stage's antenna repair, which inserted one diode, left output2032 PLACED
# on its spot. Where PRD_ANTENNA_MARGIN is set (flow/route.mk), the repair
# works to that margin under the kit's ratios: the router reads its wires as
# abstracts, and the drawn layout of run 64 read two gates of standard cells
# at 200.7 and 203.1 on the GDS (scripts/check_antenna_gds.py) that the
# router's check passed.
if { [info commands ::prd_repair_antennas_tool] == "" } {
  rename ::repair_antennas ::prd_repair_antennas_tool
  proc ::repair_antennas { args } {
    if { [info exists ::env(PRD_ANTENNA_MARGIN)] && "-ratio_margin" ni $args } {
      lappend args -ratio_margin $::env(PRD_ANTENNA_MARGIN)
    }
    set result [uplevel 1 [list ::prd_repair_antennas_tool {*}$args]]
    set firm [prd::port_cells_firm]
    if { $firm } {
      utl::info FLW 1033 "$firm port cells FIRM again after the antenna repair"
    }
    return $result
  }
}
