# port cells at the pins
# Each signal input gets an sg13g2_antennanp at the core edge in front of its
# pin, and each port buffer (or a constant output's tie cell) stands there
# too, so that the wire between pin and cell is a short run on the pin's own
# layer. A top that joins a pin then meets the diode of an input and the
# driver of an output on that layer or below it, and needs no protection of
# its own for the block's pins. On the south edge, whose pins are on Metal2,
# the diode of an input or the driver of an output lies under the pin's
# track, so that the wire drops straight onto it.
#
# Every port cell records its spot and is FIRM (flow/port_hold.tcl), so that
# no later legalization moves it, and the diodes are dont_touch. The port
# buffers stay free of dont_touch: repair may resize them, and they are then
# set back on their spots before the next legalization (flow/port_hold.tcl),
# and repair that buffers the long net into an output buffer must reconnect
# that buffer's input (RSZ-3006 otherwise). The nets stay open to repair too,
# and a hold buffer goes in front of the failing load alone. In release 1.2
# the port buffers were PLACED: the tree stage's legalizations moved 52 of
# the 235 port cells and the global-route stage's 60 (run 52, against
# 3_place), two of them 5.8 and 3.9 um off their pins' Metal2 tracks.
#
# The tree builder takes every load of a clock net for a sink, so the
# diodes of core_clk and fe_clk are taken off their nets before the tree is
# built (clock_gates.tcl) and put back after it (post_cts.tcl).
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/port_hold.tcl

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc port_blocked { x0 y0 x1 y1 } {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if { $x0 < [prd::um [$box xMax]] - 0.001 && [prd::um [$box xMin]] < $x1 - 0.001 &&
         $y0 < [prd::um [$box yMax]] - 0.001 && [prd::um [$box yMin]] < $y1 - 0.001 } {
      return $blockage
    }
  }
  return NULL
}

# nearest row that holds the cell's span
proc port_row { x y width } {
  set best NULL
  set best_distance 1e30
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [prd::um [$box xMin]] > $x + 0.001 || [prd::um [$box xMax]] < $x + $width - 0.001 } {
      continue
    }
    set distance [expr { abs([prd::um [$box yMin]] - $y) }]
    if { $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 983 "no row holds a cell at x [format %.2f $x] um"
  }
  return $best
}

# A port cell whose row lies under a macro's keep-out gets a hole of its own
# size in it: fe_clk's pin sits below a tone macro, 250 um from the first
# free row, and the nearest row of s_axis_tdata[63:60] is the sliver beside
# bank 1 (even). Only the FIRM cell stands in the hole. The largest part of
# the keep-out on one side of the hole stays one blockage, so that the macro
# and its halo remain under a single one, and the strip beside it is cut
# round the hole.
proc port_hole { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  while { [set blockage [port_blocked $x0 $y0 $x1 $y1]] != "NULL" } {
    set box [$blockage getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    set hx0 [expr { max($bx0, [prd::dbu $x0]) }]
    set hy0 [expr { max($by0, [prd::dbu $y0]) }]
    set hx1 [expr { min($bx1, [prd::dbu $x1]) }]
    set hy1 [expr { min($by1, [prd::dbu $y1]) }]
    set sides [list \
      [list $bx0 $by0 $hx0 $by1 $hx0 $by0 $bx1 $by1] \
      [list $hx1 $by0 $bx1 $by1 $bx0 $by0 $hx1 $by1] \
      [list $bx0 $by0 $bx1 $hy0 $bx0 $hy0 $bx1 $by1] \
      [list $bx0 $hy1 $bx1 $by1 $bx0 $by0 $bx1 $hy1]]
    set best {}
    set best_area -1
    foreach side $sides {
      lassign $side px0 py0 px1 py1
      set area [expr { double($px1 - $px0) * ($py1 - $py0) }]
      if { $area > $best_area } {
        set best $side
        set best_area $area
      }
    }
    lassign $best px0 py0 px1 py1 sx0 sy0 sx1 sy1
    odb::dbBlockage_destroy $blockage
    set parts [list [list $px0 $py0 $px1 $py1] \
      [list $sx0 $sy0 $hx0 $sy1] [list $hx1 $sy0 $sx1 $sy1] \
      [list $hx0 $sy0 $hx1 $hy0] [list $hx0 $hy1 $hx1 $sy1]]
    foreach part $parts {
      lassign $part px0 py0 px1 py1
      if { $px1 > $px0 && $py1 > $py0 } {
        odb::dbBlockage_create $block $px0 $py0 $px1 $py1
      }
    }
  }
}

# centre of a cell pin's Metal1 shapes, from the cell's left edge, in um
proc pin_centre { master pin_name } {
  set x0 1e30
  set x1 -1e30
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [expr { min($x0, [prd::um [$box xMin]]) }]
      set x1 [expr { max($x1, [prd::um [$box xMax]]) }]
    }
  }
  return [expr { ($x0 + $x1) / 2 }]
}

proc port_edge { bterm } {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if { [$box xMin] <= [$die xMin] } {
    return west
  } elseif { [$box xMax] >= [$die xMax] } {
    return east
  } elseif { [$box yMin] <= [$die yMin] } {
    return south
  }
  return north
}

# Puts a cell at offset um from the spot in front of the pin, along the edge,
# and the cell's key pin under the pin on the south and north edges. A spot
# that another port cell holds moves it one width on along the west and east
# edges, and one row inwards on the south and north edges, where the pins
# stand closer than their cells are wide and the key pin must stay under its
# pin's track.
set ::port_spots {}

proc place_port_cell { inst bterm offset key_pin } {
  lassign [prd::core_um] core_x0 core_y0 core_x1 core_y1
  set master [$inst getMaster]
  set width [prd::um [$master getWidth]]
  set box [$bterm getBBox]
  set pin_x [prd::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set pin_y [prd::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set edge [port_edge $bterm]
  set height [prd::um [$master getHeight]]
  set level 0
  while { 1 } {
    switch $edge {
      west { set x [expr { $core_x0 + $offset }]; set y $pin_y }
      east { set x [expr { $core_x1 - $width - $offset }]; set y $pin_y }
      south { set x [expr { $pin_x - [pin_centre $master $key_pin] + $offset }]; set y [expr { $core_y0 + $level * $height }] }
      north { set x [expr { $pin_x - [pin_centre $master $key_pin] + $offset }]; set y [expr { $core_y1 - ($level + 1) * $height }] }
    }
    set row [port_row $x $y $width]
    set row_box [$row getBBox]
    set site_width [prd::um [[$row getSite] getWidth]]
    set row_x0 [prd::um [$row_box xMin]]
    set x [expr { $row_x0 + round(($x - $row_x0) / $site_width) * $site_width }]
    set x [expr { max($row_x0, min($x, [prd::um [$row_box xMax]] - $width)) }]
    set y [prd::um [$row_box yMin]]
    set taken 0
    foreach spot $::port_spots {
      lassign $spot spot_x spot_y spot_width
      if { abs($spot_y - $y) < 0.01 && $x < $spot_x + $spot_width - 0.001 && $spot_x < $x + $width - 0.001 } {
        set taken 1
      }
    }
    if { !$taken } {
      break
    }
    if { $edge in {west east} } {
      set offset [expr { $offset + $width }]
    } else {
      incr level
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation [prd::dbu $x] [prd::dbu $y]
  lappend ::port_spots [list $x $y $width]
  port_hole $x $y [expr { $x + $width }] [prd::um [$row_box yMax]]
  prd::port_spot_record $inst $edge $key_pin
  return [expr { $offset + $width }]
}

set port_cells 0
set diodes 0
set port_diodes {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 980 "port [$bterm getName] has no net"
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf_\d+|tielo|tiehi)$} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 } {
      lappend cells [list $inst [[$iterm getMTerm] getName]]
    }
  }

  # an input's diode first, under the pin, then its buffer
  set offset 0.0
  if { [$bterm getIoType] == "INPUT" } {
    set name [string map {[ _ ] _} [$bterm getName]]
    set diode [odb::dbInst_create $block $diode_master "port_diode_$name"]
    [$diode findITerm A] connect $net
    lappend port_diodes $diode
    set offset [place_port_cell $diode $bterm $offset A]
    incr diodes
    incr port_cells
  } elseif { [llength $cells] == 0 } {
    utl::warn FLW 981 "output [$bterm getName] has no port buffer"
  }
  foreach cell $cells {
    lassign $cell inst pin_name
    set offset [place_port_cell $inst $bterm $offset $pin_name]
    incr port_cells
  }
}
# supplies first: global_connect leaves a dont_touch cell's pins open
global_connect
foreach diode $port_diodes {
  $diode setDoNotTouch true
}

detailed_placement
utl::info FLW 982 "port cells: $port_cells at the pins, $diodes of them antenna diodes"

# the moved buffers drive their loads across the core now
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
