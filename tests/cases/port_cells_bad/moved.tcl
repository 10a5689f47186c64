# port cells off their spots, which the port cell check must catch
# (scripts/check_port_cells.tcl sources this on its last database, $block)

# the port buffer of scan_out[2] pushed 5.76 um along its row, as release
# 1.2's global-route hold repair did, and left PLACED
set net [[$block findBTerm {scan_out[2]}] getNet]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if { [odb::dbStringProperty_find $inst prd_port_spot] != "NULL" } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + 5760 }] $y
    puts "moved [$inst getName]"
  }
}
# the diode of scan_in[2] without its recorded spot
odb::dbProperty_destroy [odb::dbStringProperty_find [$block findInst port_diode_scan_in_2_] prd_port_spot]
