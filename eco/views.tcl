# hand-off views of a routed database, one kind of view a session
set step $::env(VIEWS_STEP)
set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)

proc read_liberty_file { library args } {
  if { ![file isfile $library] } {
    error "views: Liberty $library is missing"
  }
  read_liberty {*}$args $library
}

# stdcells first, so that the model takes their units and thresholds
if { $step == "model" } {
  foreach library $::env(VIEWS_LIBERTY) {
    read_liberty_file $library
  }
} elseif { $step == "sdc" } {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $::env(VIEWS_LIBERTY_[string toupper $corner]) {
      read_liberty_file $library -corner $corner
    }
  }
}

read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# masters that carry no signal, such as fill
proc physical_only { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

if { $step in {model sdc} } {
  # A cell without a timing model would cut every path through it, and the
  # model would come out short without an error.
  set missing {}
  dict for {name master} $masters {
    if { ![physical_only $master] && [llength [get_lib_cells -quiet */$name]] == 0 } {
      lappend missing $name
    }
  }
  if { [llength $missing] } {
    error "views: no timing model for [join [lsort $missing] {, }]"
  }
}

if { $step == "abstract" } {
  set fill {}
  dict for {name master} $masters {
    if { [physical_only $master] } {
      lappend fill $name
    }
  }

  write_verilog -remove_cells $fill $out/prd.v
  write_verilog -include_pwr_gnd -remove_cells $fill $out/prd_pg.v

  write_abstract_lef -bloat_occupied_layers $work/prd_abstract.lef

  # TopMetal2 of the block holds only its supply straps and ring, which are
  # its VDD and VSS pins. The writer obstructs the whole layer, which would
  # keep the top's own TopMetal2 straps off the pins, so the layer's
  # obstruction is replaced by the shapes that no pin covers (none expected).
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] == "TopMetal2" } {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set uncovered {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "TopMetal2" } {
          continue
        }
        set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        set covered 0
        foreach pin $pin_boxes {
          lassign $pin x0 y0 x1 y1
          lassign $shape a0 b0 a1 b1
          if { $a0 >= $x0 && $b0 >= $y0 && $a1 <= $x1 && $b1 <= $y1 } {
            set covered 1
            break
          }
        }
        if { !$covered } {
          lappend uncovered $shape
        }
      }
    }
  }
  utl::info FLW 940 "TopMetal2: [llength $pin_boxes] pin shapes, [llength $uncovered] other shapes kept as obstructions"

  set source [open $work/prd_abstract.lef]
  set lines [split [read $source] "\n"]
  close $source
  set lef [open $work/prd_pins.lef w]
  set section ""
  set layer ""
  set dropped 0
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    set keyword [lindex $words 0]
    if { $keyword == "OBS" } {
      set section obs
    } elseif { $section == "obs" && $keyword == "LAYER" } {
      set layer [lindex $words 1]
    } elseif { $section == "obs" && $keyword == "END" } {
      if { [llength $uncovered] } {
        puts $lef "    LAYER TopMetal2 ;"
        foreach shape $uncovered {
          puts $lef [format "     RECT  %s ;" [join [lmap value $shape { expr { double($value) / $units } }]]]
        }
      }
      set section ""
      set layer ""
    }
    if { $section == "obs" && $layer == "TopMetal2" } {
      incr dropped
      continue
    }
    puts $lef $line
  }
  close $lef
  if { !$dropped } {
    error "views: the abstract has no TopMetal2 obstruction to replace; read $work/prd_abstract.lef"
  }

  # figures of the database that the views are checked against
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set wired 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      incr wired
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [format {"%s": ["%s", "%s"]} [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
  }
  set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [expr { double($value) / $units }] }]
  set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [expr { double($value) / $units }] }]
  set facts [open $work/facts.json w]
  puts $facts "{"
  puts $facts "  \"database\": \"$odb\","
  puts $facts "  \"die\": \[[join $die_um {, }]\],"
  puts $facts "  \"core\": \[[join $core_um {, }]\],"
  puts $facts "  \"routed_nets\": $wired,"
  puts $facts "  \"ports\": {[join $ports {, }]}"
  puts $facts "}"
  close $facts
}

if { $step == "model" } {
  read_spef $::env(VIEWS_SPEF)

  # The model takes the mode's constraints without set_driving_cell and
  # set_load. write_timing_model counts a clock port's driving cell into
  # every arc, and the top brings its own drivers and loads, which the
  # model's output tables take as their index.
  set source [open $::env(VIEWS_SDC)]
  set lines [split [read $source] "\n"]
  close $source
  set sdc [open $::env(VIEWS_MODEL_SDC) w]
  set removed 0
  foreach line $lines {
    if { [string match {*\\} $line] } {
      error "views: $::env(VIEWS_SDC) continues a command on the next line, which the filter can't read"
    }
    if { [regexp {^\s*(set_driving_cell|set_load)\s} $line] } {
      incr removed
      continue
    }

    # write_timing_model gives every arc of a clock to each port that the
    # clock enters at. The tester clock of shift enters at both clock ports,
    # so the model defines it once a port, with the same waveform, to keep
    # each chain's arcs and insertion delay on its own clock pin.
    if { [regexp {^\s*create_clock\s+-name\s+(\S+)\s+(.*)\[get_ports \{([^\}]+)\}\]\s*$} $line -> clock options ports]
         && [llength $ports] > 1 } {
      puts $sdc "create_clock -name $clock $options\[get_ports [lindex $ports 0]\]"
      foreach port [lrange $ports 1 end] {
        puts $sdc "create_clock -name ${clock}_$port $options\[get_ports $port\]"
      }
      utl::info FLW 942 "clock $clock split into one clock on each of $ports"
      continue
    }
    puts $sdc $line
  }
  close $sdc
  if { !$removed } {
    error "views: no set_driving_cell or set_load found in $::env(VIEWS_SDC)"
  }
  utl::info FLW 941 "$removed driving cell and load commands left out of $::env(VIEWS_MODEL_SDC)"

  set ::clock_tree_built 1
  source $::env(VIEWS_MODEL_SDC)
  set_propagated_clock [all_clocks]
  report_parasitic_annotation
  write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name prd $::env(VIEWS_LIB)
}

if { $step == "sdc" } {
  read_spef -corner slow $::env(VIEWS_SPEF_SLOW)
  read_spef -corner fast $::env(VIEWS_SPEF_FAST)
  set ::clock_tree_built 1
  source $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(VIEWS_MODE_SDC)
}
