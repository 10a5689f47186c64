# Setup slack of every register input on a routed layout at the slow corner,
# read three ways: the extracted SPEF, then a global route of the same
# placement with the platform's layer values, then with flow/layer_rc.tcl.
# Writes one line per endpoint (name, extracted, platform, fitted) to
# COMPARE_OUT; scripts/compare_rc.py summarizes it.
# COMPARE_ODB: routed database; COMPARE_SPEF: its extraction scaled to slow
set root [file dirname [file dirname [file normalize [info script]]]]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(COMPARE_ODB)
set ::env(PRD_SDC_FUNC) $root/constraints/func.sdc
set ::clock_tree_built 1
source $root/flow/prd.sdc
set_propagated_clock [all_clocks]

set endpoints [get_pins -hierarchical */D]
if { [llength $endpoints] == 0 } {
  puts "FAIL no register inputs found"
  exit 1
}
proc slacks {} {
  set result {}
  foreach pin $::endpoints {
    lappend result [get_property $pin slack_max]
  }
  return $result
}

read_spef $::env(COMPARE_SPEF)
set extracted [slacks]

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $root/flow/fastroute.tcl
global_route
source $platform/setRC.tcl
estimate_parasitics -global_routing
set stock [slacks]

set ::prd_rc_corner slow
source $root/flow/layer_rc.tcl
estimate_parasitics -global_routing
set fitted [slacks]

set out [open $::env(COMPARE_OUT) w]
foreach pin $endpoints a $extracted b $stock c $fitted {
  puts $out "[get_full_name $pin] $a $b $c"
}
close $out
