package require json

source $::env(FLOW_DIR)/route_view.tcl

# updated kit views
set file [open $::env(ECO_MANIFEST)]
set manifest [json::json2dict [read $file]]
close $file
set withdrawn [dict get $manifest withdrawn]
set platform [dict get $manifest platform]
# prd_route_view extracts in a session of its own, which reads the rules from here
set ::env(RCX_RULES) [dict get $platform rcx_rules]

# Each pass runs in a session of its own on the database that the pass
# before wrote, and the session after the last pass only measures and fills.
# A second incremental global route in one session ended in a segmentation
# fault on run 16's database.
set pass $::env(ECO_PASS)
set passes $::env(ECO_PASSES)
set results $::env(RESULTS_DIR)

# base cells without fill, for the figures
proc prd_eco_base { path } {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set cells [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  odb::dbDatabase_destroy $database
  return $cells
}
set base [prd_eco_base $::env(ECO_BASE_ODB)]

# Pins that a set of buffers feeds, traced through any further buffers:
# scan links (scan data pins), macro inputs, crossings (the capture registers
# of the ingress FIFO) and other pins.
proc prd_eco_sites { insts } {
  set sites [dict create "scan links" 0 "macro inputs" 0 crossings 0 other 0]
  set seen [dict create]
  set nets {}
  foreach inst $insts {
    lappend nets [[$inst findITerm X] getNet]
  }
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [$load getName]/[[$iterm getMTerm] getName]
      if { [$iterm getIoType] != "INPUT" || [dict exists $seen $pin] } {
        continue
      }
      dict set seen $pin 1
      if { [string match sg13g2_buf_* [[$load getMaster] getName]] } {
        lappend nets [[$load findITerm X] getNet]
      } elseif { [[$load getMaster] isBlock] } {
        dict incr sites "macro inputs"
      } elseif { [[$iterm getMTerm] getName] == "SCD" } {
        dict incr sites "scan links"
      } elseif { [regexp {^u_ingress\.(g_wr_sync|g_rd_sync|u_enable_sync|beat_)} [$load getName]] } {
        dict incr sites crossings
      } else {
        dict incr sites other
      }
    }
  }
  return $sites
}

# added, removed, resized and moved instances against the base
proc prd_eco_changes { base label } {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    dict set present $name 1
    if { ![dict exists $base $name] } {
      dict incr counts added
      continue
    }
    lassign [dict get $base $name] location master
    if { $master != [[$inst getMaster] getName] } {
      dict incr counts resized
    } elseif { $location != [$inst getLocation] } {
      dict incr counts moved
    }
  }
  dict for {name place} $base {
    if { ![dict exists $present $name] } {
      dict incr counts removed
    }
  }
  set changed [tcl::mathop::+ {*}[dict values $counts]]
  utl::info FLW 984 [format "%s: %d added, %d removed, %d resized, %d moved, %d of %d base instances changed (%.2f%%)" \
    $label {*}[dict values $counts] $changed [dict size $base] [expr { 100.0 * $changed / [dict size $base] }]]
}

# cells that the power recovery sized down, written by the pass that ran it
set power_file $results/5_eco_power.txt

if { $pass == 1 } {
  file delete -force $power_file
  read_db $::env(ECO_BASE_ODB)
  set block [ord::get_db_block]
  remove_fillers
  set before [prd_route_cells]

  # The first view is extracted before the swap: a swapped cell's pins lie
  # elsewhere in its new layout, so its old wires end off them until they are
  # routed again. The nets and pin names are the same on both sides.
  set view [prd_route_view eco_1]

  # withdrawn cells
  # sg13g2_buf_1 is on the flow's don't-use list, and sg13g2_buf_2 fits in a
  # delay gate's place. sg13g2_mux2_2 is one site wider than sg13g2_mux2_1.
  set replacements {sg13g2_dlygate* sg13g2_buf_2 sg13g2_mux2_1 sg13g2_mux2_2}
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master ni $withdrawn } {
      continue
    }
    set replacement {}
    foreach {pattern name} $replacements {
      if { [string match $pattern $master] } {
        set replacement $name
      }
    }
    if { $replacement == "" || ![$inst swapMaster [[ord::get_db] findMaster $replacement]] } {
      utl::error FLW 980 "ECO: no swap for [$inst getName] ($master)"
    }
    dict lappend swapped "$master -> $replacement" $inst
  }
  dict for {swap insts} $swapped {
    utl::info FLW 981 "ECO swap $swap: [llength $insts] instances"
  }
  # the start of sign-off's [frozen] comparison
  write_db $results/5_eco_swap.odb
  utl::info FLW 985 "ECO: the delay gates fed [prd_eco_sites [concat {*}[dict values [dict filter $swapped key sg13g2_dlygate*]]]]"
} else {
  read_db $results/5_eco_[expr { $pass - 1 }].odb
  set block [ord::get_db_block]
  # Port nets that join their cells above the pin's layer are routed again
  # in corridors (flow/pin_corridors.tcl) at the start of the last pass,
  # whose router starts fresh, so that the pass's view and repair see the
  # nets that the corridors pushed aside. In run 56 they ran in the
  # measuring session instead, one round, and a pushed net left a register
  # driving 305 fF against its 300 fF limit in the final layout, while the
  # corridor of scan_out[6] pushed its neighbours scan_in[5] and [6] above
  # their layer.
  if { $pass == $passes } {
    prd_pin_corridors eco $::env(PRD_PIN_CORRIDOR_ROUNDS)
  }
  set before [prd_route_cells]
  set view [prd_route_view eco_$pass]
}

# timing views of both flow corners, SRAMs as the flow reads them
define_corners slow fast
foreach corner {slow fast} {
  set libraries [dict values [dict filter [dict get $platform lib] key ${corner}_*]]
  if { [llength $libraries] != 1 } {
    utl::error FLW 982 "ECO: the manifest has [llength $libraries] $corner Liberty files"
  }
  lappend libraries {*}$::env(ADDITIONAL_[string toupper $corner]_LIBS)
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $withdrawn]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getName]
}
dict for {master inst} $masters {
  if { [sta::find_liberty_cell $master] == "NULL" } {
    utl::error FLW 983 "ECO: $inst ($master) has no timing model in the updated Liberty"
  }
}

# estimates for the nets that the repairs change, at the updated capacitance
source [dict get $manifest project layer_rc]
estimate_parasitics -placement

# Nets with a slew or capacitance within 1% of its limit in the loaded mode,
# and input pins with such a miss of their own (macro inputs have tighter
# limits). The worst pins are read with their slack, because
# report_check_types -violators leaves out pins over their limit by less than
# OpenSTA's tolerance: a tone macro's A_DOUT[1] at 64.35 fF against 64 fF,
# which sign-off counts (run 16's database).
proc prd_eco_electrical { nets_name loads_name } {
  upvar $nets_name nets
  upvar $loads_name loads
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_count 1000 -no_line_splits -digits 4
  }
  foreach line [split $report "\n"] {
    if { ![regexp {\((MET|VIOLATED)\)$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slack] } {
      utl::error FLW 990 "ECO: unparsed line of the electrical report: $line"
    }
    if { $slack >= 0.01 * $limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 991 "ECO: no net on $name"
    }
    if { [$iterm getIoType] == "INPUT" } {
      dict set loads $name [[$iterm getNet] getName]
    } else {
      dict set nets [[$iterm getNet] getName] "$name, electrical"
    }
  }
}

# nets of slow drivers on the worst path to each failing endpoint
proc prd_eco_slow_drivers { nets_name slew_limit } {
  upvar $nets_name nets
  with_output_to_variable report {
    report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
      -fields {slew cap} -digits 3
  }
  foreach line [split $report "\n"] {
    # capacitance, slew, delay, time, edge, output pin, cell
    if { ![regexp {^\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \(} $line -> slew name] } {
      continue
    }
    if { $slew <= $slew_limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 991 "ECO: no net on $name"
    }
    set net_name [[$iterm getNet] getName]
    if { ![dict exists $nets $net_name] } {
      dict set nets $net_name "$name, slew $slew ns"
    }
  }
}

# Power recovery on the extracted view in the func mode, at the slow corner:
# every combinational cell whose worst path has at least $from ns of setup
# slack goes to the next smaller drive of its function that the flow may use.
# A cell goes back to its size while any path through it then has less than
# $keep ns, or while the net that it drives comes within the fraction
# $electrical_share of a slew or capacitance limit (the flow's own 20%
# margin). Sequential cells, clock gates and the clock network keep their
# size, and so do the cells in $dont_use. Returns name -> {old new} of the
# cells left downsized.
# Sign-off's instance table of run 44 (the ECO of run 43) gave the reason:
# the data-path buffers of drive 4 to 16 and the gates of drive 2 that the
# placement and global-route repairs left drew about 3 mW, and a what-if on
# that database (one step down for the 2,266 cells with 1 ns of slack)
# estimated 0.97 mW less with sign-off's activity.
proc prd_eco_downsize { view from keep electrical_share dont_use } {
  prd_route_mode func $view
  set changed [dict create]
  set considered 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]
         || ![regexp {^(sg13g2_.+)_([0-9]+)$} $name -> function drive] || $drive < 2
         || [regexp {^sg13g2_(sdf|dff|dl|slgcp|lgcp|tie|fill|decap|antenna)} $name] } {
      continue
    }
    set slack 1e30
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] != "OUTPUT" || [$iterm getNet] == "NULL" } {
        continue
      }
      # clock drivers, and the port cells and reset trees whose nets the flow fixed
      if { [[$iterm getNet] getSigType] == "CLOCK" || [[$iterm getNet] isDoNotTouch] } {
        set clock 1
      }
      set pin_slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if { $pin_slack != "" && $pin_slack != "INF" && $pin_slack < $slack } {
        set slack $pin_slack
      }
    }
    if { $clock || $slack == 1e30 } {
      continue
    }
    incr considered
    if { $slack < $from } {
      continue
    }
    set smaller 0
    foreach cell [get_lib_cells -quiet */${function}_*] {
      set cell_name [get_name $cell]
      if { [regexp "^${function}_(\\d+)\$" $cell_name -> size] && $size < $drive && $size > $smaller
           && $cell_name ni $dont_use } {
        set smaller $size
      }
    }
    if { $smaller } {
      dict set changed [$inst getName] [list $name ${function}_$smaller]
    }
  }
  dict for {inst_name sizes} $changed {
    replace_cell [sta::find_instance $inst_name] [lindex $sizes 1]
  }
  utl::info FLW 994 "ECO power recovery: [dict size $changed] of $considered combinational cells with $from ns of setup slack or more go one size down"

  # Back to the old size where the new timing or electrical view asks for
  # it. Each round times the cells as they are from the start: on run 44's
  # database, incremental timing after cells had been sized down and back
  # again read -3.485 ns where a new session with the same cells read
  # +0.034 ns.
  for { set round 1 } { $round <= 4 } { incr round } {
    prd_route_mode func $view
    set restore [dict create]
    dict for {inst_name sizes} $changed {
      set inst [[ord::get_db_block] findInst $inst_name]
      foreach iterm [$inst getITerms] {
        if { [$iterm getIoType] != "OUTPUT" || [$iterm getNet] == "NULL" } {
          continue
        }
        set pin_slack [get_property [sta::find_pin $inst_name/[[$iterm getMTerm] getName]] slack_max]
        if { $pin_slack != "" && $pin_slack != "INF" && $pin_slack < $keep } {
          dict set restore $inst_name "slack $pin_slack ns"
        }
      }
    }
    with_output_to_variable report {
      report_check_types -max_slew -max_capacitance -max_count 100000 -no_line_splits -digits 4
    }
    foreach line [split $report "\n"] {
      if { ![regexp {\((MET|VIOLATED)\)$} $line] } {
        continue
      }
      if { ![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin_name limit slack] } {
        utl::error FLW 990 "ECO: unparsed line of the electrical report: $line"
      }
      if { $slack >= (1.0 - $electrical_share) * $limit } {
        continue
      }
      set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach net_iterm [[$iterm getNet] getITerms] {
        set driver [[$net_iterm getInst] getName]
        if { [$net_iterm getIoType] == "OUTPUT" && [dict exists $changed $driver] } {
          dict set restore $driver "$pin_name within [expr { round(100 * (1.0 - $electrical_share)) }]% of its limit"
        }
      }
    }
    utl::info FLW 995 [format "ECO power recovery, round %d: setup %.3f ns, %d cells back to their size" \
      $round [sta::worst_slack -max] [dict size $restore]]
    if { ![dict size $restore] } {
      break
    }
    dict for {inst_name reason} $restore {
      replace_cell [sta::find_instance $inst_name] [lindex [dict get $changed $inst_name] 0]
      dict unset changed $inst_name
    }
  }
  utl::info FLW 996 "ECO power recovery: [dict size $changed] cells left one size down"
  prd_route_mode func $view
  prd_route_figures "ECO power recovery, func"
  prd_route_mode shift $view
  prd_route_figures "ECO power recovery, shift"
  return $changed
}

# extracted view in both modes
set nets [dict create]
set loads [dict create]
set figures [dict create]
foreach mode {shift func} {
  prd_route_mode $mode $view
  set label [expr { $pass > $passes ? "ECO after $passes passes" : "ECO pass $pass, before" }]
  dict set figures $mode [prd_route_figures "$label, $mode"]
  prd_eco_electrical nets loads
}
set electrical [dict size $nets]
if { $pass == 1 } {
  set file [open $results/5_eco_before.txt w]
  puts $file $figures
  close $file
}

# after the last pass: figures against the base, then fill
if { $pass > $passes } {
  set file [open $results/5_eco_before.txt]
  set first [read $file]
  close $file
  foreach mode {shift func} {
    foreach key {setup hold tns slew cap} {
      utl::info FLW 988 [format "ECO %s %s: %s before, %s after" $mode $key \
        [dict get $first $mode $key] [dict get $figures $mode $key]]
    }
  }
  set hold_buffers {}
  foreach inst [$block getInsts] {
    if { ![dict exists $base [$inst getName]] && [regexp {^hold[0-9]+$} [$inst getName]] } {
      lappend hold_buffers $inst
    }
  }
  utl::info FLW 989 "ECO: [llength $hold_buffers] hold buffers added, at [prd_eco_sites $hold_buffers]"
  foreach {corner spef} $view {
    file delete $spef
  }
  prd_eco_changes $base "ECO against the base"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $results/6_1_fill.odb
  exit
}

set passed 1
foreach mode {shift func} {
  dict with figures $mode {
    if { $setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 } {
      set passed 0
    }
  }
}
if { $passed && $electrical == 0 && [dict size $loads] == 0 } {
  utl::info FLW 986 "ECO: the extracted view passes before pass $pass"
  if { $pass == $passes || [file exists $power_file] } {
    foreach {corner spef} $view {
      file delete $spef
    }
    write_db $results/5_eco_$pass.odb
    exit
  }

  # Power recovery, once, on the first view that passes, with a pass left
  # after it to measure and repair: the drivers that the base's repairs sized
  # for paths that have margin on the extracted view go one size down (see
  # prd_eco_downsize). The passes after it judge the result like any other.
  global_route -start_incremental
  set downsized [prd_eco_downsize $view 1.0 0.6 0.8 [concat $::env(DONT_USE_CELLS) $withdrawn]]
  set file [open $power_file w]
  dict for {name sizes} $downsized {
    puts $file "$name [join $sizes { }]"
  }
  close $file
  foreach {corner spef} $view {
    file delete $spef
  }
  set locked [prd::lock_unchanged $before]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  prd_eco_changes $base "ECO pass $pass, power recovery, legalized"
  prd_route_again $before "ECO pass $pass, power recovery"
  write_db $results/5_eco_$pass.odb
  exit
}

# Slow drivers on failing paths are read on the view as extracted. After the
# sizing below the resized cells' nets carry placement estimates, which read
# shorter than the routed wires: on run 34's database the first pass found
# no failing path after sizing, and the next extraction read -0.145 ns on
# paths through an sg13g2_a221oi_1 with 1.245 ns of slew.
# output slew above which a driver on a failing path gets a buffer, ns
prd_eco_slow_drivers nets 0.5

global_route -start_incremental

# Setup by sizing and pin swaps first, on the view as extracted: they leave
# the wires as they are, so the view still holds after them.
if { [catch { repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal \
                -skip_gate_cloning } message] } {
  utl::warn FLW 987 "ECO pass $pass: setup repair stopped: $message"
}

# Slew, capacitance and the rest of setup by buffers, as the flow's ECO stage
# (flow/eco.tcl) repairs them: a buffer at the driver of every net with a
# miss and of every slow driver on a failing path, so that the driver sees a
# short wire and the buffer drives the long route, and a buffer beside each
# input pin with a miss of its own on a net whose driver has none.
# repair_design and repair_timing with buffering, tried first on run 16's
# database, took setup from -1.058 to -0.488 ns and left 51 slew and 15
# capacitance pins after routing, because the buffered long nets came back
# with new detours round the macros.
set eco_cell sg13g2_buf_4
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set count 0
dict for {net_name reason} $nets {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    utl::warn FLW 992 "ECO: $net_name ($reason) has no cell driver and stays as it is"
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $eco_cell -net $net_name -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
    -buffer_name prd_kit_eco_${pass}_$count -net_name prd_kit_eco_net_${pass}_$count
  utl::report "  ECO buffer on $net_name, driven by [[$driver getInst] getName]/[[$driver getMTerm] getName] ($reason)"
  incr count
}
set at_loads 0
dict for {pin_name net_name} $loads {
  if { [dict exists $nets $net_name] } {
    continue
  }
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $eco_cell -load_pins [list [sta::find_pin $pin_name]] \
    -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
    -buffer_name prd_kit_eco_${pass}_$count -net_name prd_kit_eco_net_${pass}_$count
  utl::report "  ECO buffer at $pin_name, on $net_name"
  incr count
  incr at_loads
}
utl::info FLW 993 [format "ECO pass %d: %d buffers, on %d nets with a slew or capacitance miss, %d slow drivers of failing paths and %d input pins" \
  $pass $count $electrical [expr { [dict size $nets] - $electrical }] $at_loads]

# hold in both modes, with the cells that remain
foreach mode {func shift} {
  prd_route_mode $mode $view
  if { [catch { repair_timing -hold -hold_margin 0.05 } message] } {
    utl::warn FLW 987 "ECO pass $pass: hold repair in $mode stopped: $message"
    break
  }
}
foreach {corner spef} $view {
  file delete $spef
}

# cells that the pass left as they were stay where they are
# (prd::lock_unchanged, flow/port_hold.tcl)
set locked [prd::lock_unchanged $before]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
prd_eco_changes $base "ECO pass $pass, legalized"

prd_route_again $before "ECO pass $pass"
write_db $results/5_eco_$pass.odb
