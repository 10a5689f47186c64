# a designed reset tree spoilt three ways, which the reset check must catch

# leaves of the largest tree: tree buffers that drive register resets
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(reset_tree_.*)_[0-9]+$} [$inst getName] -> tree] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "RESET_B" } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] } {
    dict lappend leaves $tree [list $inst $net $sinks]
  }
}
if { ![dict size $leaves] } {
  error "no designed reset tree in the database"
}
set largest ""
dict for {tree found} $leaves {
  if { $largest == "" || [llength $found] > [llength [dict get $leaves $largest]] } {
    set largest $tree
  }
}
lassign [dict get $leaves $largest] overloaded merged chained cut
foreach net [list [lindex $overloaded 1] [lindex $merged 1] [lindex $chained 1] [lindex $cut 1]] {
  $net setDoNotTouch false
}
# the tree buffers are dont_touch since release 1.2
foreach leaf [list $overloaded $merged $chained $cut] {
  [lindex $leaf 0] setDoNotTouch false
}

# an overloaded buffer: sg13g2_buf_1 with a second cluster, at the far corner
lassign $overloaded inst net
foreach sink [lindex $merged 2] {
  $sink disconnect
  $sink connect $net
}
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
lassign [$inst getLocation] x y
set far_x [expr { $x - [$core xMin] > [$core xMax] - $x ? [$core xMin] : [$core xMax] - 10000 }]
set far_y [expr { $y - [$core yMin] > [$core yMax] - $y ? [$core yMin] : [$core yMax] - 10000 }]
$inst setLocation $far_x $far_y

# a slow chain of six buffers named outside the tree
lassign $chained inst net sinks
foreach sink $sinks {
  $sink disconnect
}
lassign [$inst getLocation] x y
set master [[ord::get_db] findMaster sg13g2_buf_2]
for { set i 0 } { $i < 6 } { incr i } {
  set buffer [odb::dbInst_create $block $master resets_bad_chain_$i]
  $buffer setLocation [expr { $x + $i * 5000 }] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block resets_bad_chain_net_$i]
  [$buffer findITerm X] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
}
foreach sink $sinks {
  $sink connect $net
}

# a register reset left open
[lindex $cut 2 0] disconnect
