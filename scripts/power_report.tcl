set root [file dirname [file dirname [file normalize [info script]]]]
set out $::env(POWER_OUT)

# typical corner
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)

# ideal clocks until the tree is built
set tree_built [expr { $::env(POWER_TREE) == 1 }]
if { $tree_built } {
  set ::clock_tree_built 1
}
source $root/constraints/func.sdc
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

# The layer file gives only the sign-off corners, each scaled from its fit
# to the extraction. The typical view is the fit itself, so the slow
# corner's capacitance is divided by that corner's scale as it is set.
proc typical_rc { command args } {
  set index [lsearch -exact $args -capacitance]
  if { $index >= 0 } {
    incr index
    lset args $index [expr { [lindex $args $index] / [dict get $::prd_rc_scale slow] }]
  }
  $command {*}$args
}

set parasitics $::env(POWER_PARASITICS)
if { $parasitics == "placement" || $parasitics == "global_routing" } {
  set ::prd_rc_corner slow
  rename set_layer_rc flow_set_layer_rc
  rename set_wire_rc flow_set_wire_rc
  proc set_layer_rc { args } { typical_rc flow_set_layer_rc {*}$args }
  proc set_wire_rc { args } { typical_rc flow_set_wire_rc {*}$args }
  source $root/flow/layer_rc.tcl
  rename set_layer_rc {}
  rename set_wire_rc {}
  rename flow_set_layer_rc set_layer_rc
  rename flow_set_wire_rc set_wire_rc
}
if { $parasitics == "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics == "global_routing" } {
  if { ![grt::have_routes] } {
    if { ![file exists $::env(POWER_GUIDES)] } {
      puts "FAIL parasitics: no global routes in the database and no $::env(POWER_GUIDES)"
      exit 1
    }
    read_guides $::env(POWER_GUIDES)
  }
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
puts "parasitics: $parasitics"

# activity of the workload
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

report_power -digits 4 > $out/report_power.txt

# every instance, in W
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tinternal\tswitching\tleakage\ttotal"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $table "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $table

set design [open $out/design_power.tsv w]
puts $design "group\tinternal\tswitching\tleakage\ttotal"
foreach group {total sequential combinational clock macro pad} {internal switching leakage total} [sta::design_power $scene] {
  puts $design "$group\t$internal\t$switching\t$leakage\t$total"
}
close $design
puts "POWER DONE"
