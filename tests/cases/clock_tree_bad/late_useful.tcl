# a useful-skew branch made later than the plain tree, which the clock tree
# check must catch

# four delay gates between the first useful-skew branch and the net that
# feeds it, so that its registers (still behind a prd_skew_useful_* buffer)
# come about 1.5 ns later
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set first ""
foreach inst [$block getInsts] {
  if { [regexp {^prd_skew_useful_} [$inst getName]] } {
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver != "NULL" && ![regexp {^prd_skew_useful_} [$driver getName]] } {
      set first $inst
      break
    }
  }
}
if { $first == "" } {
  puts "late_useful: no useful-skew branch in the database"
  exit 1
}
puts "late_useful: delay gates in front of [$first getName]"
set pin [$first findITerm A]
set net [$pin getNet]
lassign [$first getLocation] x y
$pin disconnect
for { set i 0 } { $i < 4 } { incr i } {
  set gate [odb::dbInst_create $block $master late_useful_$i]
  $gate setLocation [expr { $x + $i * 4000 }] $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  set net [odb::dbNet_create $block late_useful_net_$i]
  [$gate findITerm X] connect $net
  [$gate findITerm VDD] connect [$block findNet VDD]
  [$gate findITerm VSS] connect [$block findNet VSS]
}
$pin connect $net
