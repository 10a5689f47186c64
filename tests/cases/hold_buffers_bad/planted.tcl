# a routed database with three faults that the hold-buffer check must catch

set block [ord::get_db_block]
proc splice { block pin master name } {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [$pin getNet]
  $pin disconnect
  [$cell findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  [$cell findITerm X] connect $out
  $pin connect $out
}

# a delay gate on a data input of lane 0's accumulator
set macro [$block findInst {g_lane\[0\].u_lane.u_acc.u_macro}]
splice $block [$macro findITerm {B_DIN[0]}] sg13g2_dlygate4sd3_1 planted_delay

# a hold buffer, as repair_timing names it, on an address input of a tone macro
set macro [$block findInst {u_tone_buffer.u_bank_0_even.u_macro}]
splice $block [$macro findITerm {A_ADDR[0]}] sg13g2_buf_2 hold900000

# hold buffers, unconnected, worth a tenth of the cell area, so over 8% of
# the area with them
set area 0.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    set area [expr { $area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) }]
  }
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count [expr { int(0.10 * $area / ([$master getWidth] * double([$master getHeight]))) + 1 }]
for { set i 0 } { $i < $count } { incr i } {
  odb::dbInst_create $block $master hold[expr { 910000 + $i }]
}
