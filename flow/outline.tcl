source $::env(FLOW_DIR)/geometry.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells are counted as they will stand once the floorplan has removed the
# synthesis buffers, repaired tie fanout and replaced every flop by its scan twin.
set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    continue
  }
  if { [string match sg13g2_buf_* $name] } {
    set buffer_area [expr { $buffer_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    continue
  }
  # the floorplan's tie repair gives every load its own tie cell
  if { [string match sg13g2_tie* $name] } {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm getIoType] == "OUTPUT" && $net != "NULL" } {
        incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
      }
    }
    set cell_area [expr { $cell_area + max($loads, 1) * [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    continue
  }
  # a flop counts at the area of its scan twin
  if { [regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $name -> flop] } {
    set twin [$db findMaster sg13g2_s$flop]
    if { $twin != "NULL" } {
      set master $twin
    }
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

# core on the site and row grid, die on the track grid
set site [prd::site]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set core_area [expr { ($cell_area + $macro_area) / $::env(PRD_UTILIZATION) }]
set core_height [expr { sqrt($core_area / $::env(PRD_ASPECT_RATIO)) }]
set core_width [expr { $core_area / $core_height }]
set core_width [expr { round($core_width / $site_width) * $site_width }]
set core_height [expr { round($core_height / $row_height) * $row_height }]

# At RTL freeze the outline is fixed: the core keeps the size that the frozen
# RTL gave, and the utilization below is what the cells give in it.
if { [info exists ::env(PRD_CORE_WIDTH)] && $::env(PRD_CORE_WIDTH) != "" } {
  set core_width $::env(PRD_CORE_WIDTH)
  set core_height $::env(PRD_CORE_HEIGHT)
}

# the margin holds the supply ring; it is a whole number of Metal2 and Metal1 pitches
set margin_x [expr { ceil($::env(PRD_DIE_MARGIN) / 0.48) * 0.48 }]
set margin_y [expr { ceil($::env(PRD_DIE_MARGIN) / 0.42) * 0.42 }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

set utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {label value} [list \
  cell_area_um2 [format %.1f $cell_area] \
  buffer_area_um2 [format %.1f $buffer_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_width_um [format %.3f $core_width] \
  core_height_um [format %.3f $core_height] \
  aspect_ratio [format %.4f [expr { $core_width / $core_height }]] \
  utilization [format %.4f $utilization] \
  die_area $::env(DIE_AREA) \
  core_area $::env(CORE_AREA)] {
  puts $report "$label $value"
  puts "outline: $label $value"
}
close $report
