# cells and nets of a placed database for scripts/lane_picture.py
read_db $::env(PICTURE_ODB)
set file [open $::env(PICTURE_DUMP) w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set register [regexp {^sg13g2_s?df} [$master getName]]
  puts $file "I [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $register [$master getType]"
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]
  }
  puts $file "N [$net getName] [join $names { }]"
}
close $file
