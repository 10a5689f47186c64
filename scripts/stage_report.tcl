set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
# one corner a session, as sign-off times them
set corner $::env(REPORT_CORNER)
if { $corner == "slow" } {
  set suffix slow_1p08V_125C
  set libraries [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib]
} else {
  set suffix fast_1p32V_m55C
  set libraries [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib]
}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $sram/${macro}_$suffix.lib
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::prd_rc_corner $corner
source [file dirname [file dirname [file normalize [info script]]]]/flow/layer_rc.tcl

# Once the tree is built the port budgets follow it, so the constraints are
# read from source rather than from the flow's written copy.
if { [info exists ::env(REPORT_TREE)] } {
  set ::clock_tree_built 1
  source $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(REPORT_SDC)
}

# placement, global_routing, or an extracted SPEF
set parasitics [expr { [info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement" }]
if { [file exists $parasitics] } {
  read_spef $parasitics
} elseif { $parasitics == "global_routing" } {
  read_guides $::env(REPORT_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set instances 0
set cell_area 0.0
set macro_area 0.0
set mux2 0
set delay_gates 0
set buffers 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / 1e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
    continue
  }
  incr instances
  set cell_area [expr { $cell_area + $area }]
  set name [$master getName]
  if { $name == "sg13g2_mux2_1" } { incr mux2 }
  if { [string match sg13g2_dlygate4sd* $name] } { incr delay_gates }
  if { [string match sg13g2_buf_* $name] } { incr buffers }
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
    set hold_area [expr { $hold_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / 1e6 }]

puts "== summary"
puts [format "instances %d" $instances]
puts [format "cell_area_um2 %.0f" $cell_area]
puts [format "utilization_pct %.1f" [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
puts [format "buffers %d" $buffers]
puts [format "mux2_1 %d" $mux2]
puts [format "dlygate4sd %d" $delay_gates]
puts [format "hold_buffers %d" $hold_buffers]
puts [format "hold_buffer_area_um2 %.0f" $hold_area]
puts "== $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 1 -format end

puts "== worst core_clk setup paths"
report_checks -path_delay max -to [get_clocks core_clk] -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [get_clocks core_clk] -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
puts "== worst hold paths"
report_checks -path_delay min -group_path_count 5 -format end
