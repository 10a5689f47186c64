# Antenna diodes at the SRAM macros' inputs
# A macro input's own wire inside the macro counts towards the antenna ratio
# of its gate, and the router's antenna check does not see it: the macros'
# abstracts give up to 16.4 um2 of Metal2 on a pin of 0.20085 um2 of gate
# (ANTENNAPARTIALMETALAREA against ANTENNAGATEAREA), 41% of the kit's
# cumulative ratio of 200. Measured on the GDS with the macros' own metal and
# gates, a net from a register to an accumulator address pin that climbed to
# Metal4 left the pin's lower part at 227 on Metal3. Each macro input whose
# net a logic cell drives therefore gets an sg13g2_antennanp of its own, in
# the first free row outside the macro's keep-out, with the diode's pin under
# the macro pin's Metal2 track: the route drops straight from the pin onto the
# diode, and every layer of the pin's part of the net joins the diode's
# 2.0 um2 of diffusion.
#
# The diodes hold their spots like the port cells (flow/port_hold.tcl): FIRM,
# with a recorded spot (edge "south" for diodes that stack
# upwards from the pins of a macro flipped about the x axis, "north" for the
# others), so that no later legalization moves them and scripts/check_port_cells.tcl
# compares them in every stage's database. The property prd_macro_pin names
# the macro pin that each one protects. They are not dont_touch, since
# repair that buffers a net in front of some of its loads cannot take a
# dont_touch load along (RSZ-3006).
#
# Left out: inputs tied to a constant, whose tie cell (fanout 1, a driver of
# 0.30 or 0.39 um2 of diffusion, over the 0.16 um2 from which the kit counts a
# diode) stands beside the pin already; FLW-1063 gives the counts.
# The clock inputs get their diodes placed here but joined only after the tree
# is built (flow/post_cts.tcl), since the tree builder takes every load of a
# clock net for a sink.
#
# Each gate that a macro output drives gets a diode beside it too (proc
# prd::macro_load_diodes, called after placement's setup repair): the output's
# wire inside the macro counts towards that gate's ratio as well.
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/port_hold.tcl

namespace eval prd {
  variable macro_diode_rows 6

  proc macro_diode_master { } {
    return [[ord::get_db] findMaster sg13g2_antennanp]
  }

  # the net's driver is a tie cell
  proc tied_net { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]] } {
        return 1
      }
    }
    return 0
  }

  # boxes (dbu) of the cells that legalization does not move, by row bottom
  proc macro_diode_fixed { } {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} } {
        continue
      }
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
  }

  proc macro_diode_free { boxes x0 y0 x1 y1 } {
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
        return 0
      }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
      set box [$blockage getBBox]
      if { $x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1 } {
        return 0
      }
    }
    return 1
  }

  # rows outside the macro's keep-out on its pin edge, nearest first
  proc macro_diode_rows { macro up } {
    variable macro_diode_rows
    set box [$macro getBBox]
    set halo [dbu $::env(PRD_MACRO_HALO)]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
      set row_box [$row getBBox]
      if { [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
        continue
      }
      if { $up && [$row_box yMin] >= [$box yMax] + $halo } {
        lappend rows [list [expr { [$row_box yMin] - [$box yMax] }] $row]
      } elseif { !$up && [$row_box yMax] <= [$box yMin] - $halo } {
        lappend rows [list [expr { [$box yMin] - [$row_box yMax] }] $row]
      }
    }
    set nearest {}
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 [expr { $macro_diode_rows - 1 }]] {
      lappend nearest [lindex $entry 1]
    }
    return $nearest
  }

  # the spot nearest the pin's track: the same track in the nearest free row
  # first, then a site either side, then up to four sites either side
  proc macro_diode_spot { boxes rows pin_x key width } {
    foreach shifts {{0} {-1 1} {-2 2 -3 3 -4 4}} {
      foreach row $rows {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set base [expr { [$row_box xMin] + round(double($pin_x - $key - [$row_box xMin]) / $site) * $site }]
        foreach shift $shifts {
          set x [expr { $base + $shift * $site }]
          if { $x < [$row_box xMin] || $x + $width > [$row_box xMax] } {
            continue
          }
          if { [macro_diode_free $boxes $x [$row_box yMin] [expr { $x + $width }] [$row_box yMax]] } {
            return [list $x [$row_box yMin] [$row getOrient]]
          }
        }
      }
    }
    return {}
  }

  proc macro_input_diodes { } {
    set block [ord::get_db_block]
    set master [macro_diode_master]
    set width [$master getWidth]
    set key [port_key_offset $master A]
    set boxes [macro_diode_fixed]
    set placed 0
    set clocks 0
    set tied 0
    foreach macro [$block getInsts] {
      if { ![[$macro getMaster] isBlock] } {
        continue
      }
      set up [expr { [$macro getOrient] == "MX" }]
      if { [$macro getOrient] ni {R0 MX} } {
        utl::error FLW 1060 "macro [$macro getName] stands in [$macro getOrient]; its diodes take R0 or MX"
      }
      set rows [macro_diode_rows $macro $up]
      set pins {}
      foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} } {
          continue
        }
        set net [$iterm getNet]
        if { $net == "NULL" } {
          utl::error FLW 1061 "macro input [$macro getName]/[$mterm getName] has no net"
        }
        if { [tied_net $net] } {
          incr tied
          continue
        }
        set box [$iterm getBBox]
        lappend pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $iterm]
      }
      foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_x iterm
        set spot [macro_diode_spot $boxes $rows $pin_x $key $width]
        if { $spot == {} } {
          utl::error FLW 1062 "no free spot for the diode of [$macro getName]/[[$iterm getMTerm] getName]"
        }
        lassign $spot x y orient
        set diode [odb::dbInst_create $block $master "macro_diode_$placed"]
        $diode setOrient $orient
        $diode setLocation $x $y
        lappend boxes [list $x $y [expr { $x + $width }] [expr { $y + [$master getHeight] }]]
        port_spot_record $diode [expr { $up ? "south" : "north" }] A
        odb::dbStringProperty_create $diode prd_macro_pin [list [$macro getName] [[$iterm getMTerm] getName]]
        if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
          incr clocks
        } else {
          [$diode findITerm A] connect [$iterm getNet]
        }
        incr placed
      }
    }
    global_connect
    utl::info FLW 1063 "macro inputs: $placed diodes at the pins, $clocks of them on clock inputs to join after the tree; $tied tied inputs left to their tie cells"
  }

  # the clock inputs' diodes on the built tree's leaf nets
  proc macro_clock_diodes { } {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
      set property [odb::dbStringProperty_find $inst prd_macro_pin]
      if { $property == "NULL" || [[$inst findITerm A] getNet] != "NULL" } {
        continue
      }
      lassign [$property getValue] macro_name pin_name
      set iterm [[$block findInst $macro_name] findITerm $pin_name]
      if { [$iterm getNet] == "NULL" } {
        utl::error FLW 1064 "macro clock input $macro_name/$pin_name has no net after the tree"
      }
      [$inst findITerm A] connect [$iterm getNet]
      incr joined
    }
    utl::info FLW 1065 "macro clock inputs: $joined diodes joined to the tree's leaf nets"
  }

  # a diode beside each gate that a macro output drives, placed where the gate
  # stands and legalized with the next detailed_placement
  proc macro_load_diodes { } {
    set block [ord::get_db_block]
    set master [macro_diode_master]
    set count 0
    set diodes {}
    foreach macro [$block getInsts] {
      if { ![[$macro getMaster] isBlock] } {
        continue
      }
      foreach iterm [$macro getITerms] {
        if { [[$iterm getMTerm] getIoType] != "OUTPUT" || [$iterm getNet] == "NULL" } {
          continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] ||
               [[[$load getInst] getMaster] getName] == [$master getName] } {
            continue
          }
          set box [$load getBBox]
          set diode [odb::dbInst_create $block $master "macro_load_diode_$count"]
          $diode setLocation [$box xMin] [[[$load getInst] getBBox] yMin]
          $diode setPlacementStatus PLACED
          [$diode findITerm A] connect $net
          lappend diodes $diode
          incr count
        }
      }
    }
    global_connect
    utl::info FLW 1066 "macro outputs: $count diodes beside the gates that they drive"
  }
}
