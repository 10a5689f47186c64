# faults that the ECO checks must catch, planted in the ECO database in memory

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a withdrawn delay gate in place of a buffer
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_buf_2" } {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    break
  }
}

# one accumulator macro 10 um to the east
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_2P_256x32_c2_bm_bist" } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + 10 * $dbu }] $y
    break
  }
}

# one in eight instances a site to the east; odb refuses to move the FIRM
# port cells
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [incr index] % 8 == 0 && ![$master isBlock] && ![$master isFiller] && ![$inst isFixed] } {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + round(0.48 * $dbu) }] $y
  }
}
