package require json

set failures 0
proc result { name ok detail } {
  global failures
  if { !$ok } {
    incr failures
  }
  puts "[expr { $ok ? "PASS" : "FAIL" }] $name: $detail"
}

# inputs; a check whose input is missing or unreadable fails
set unreadable [dict create]
if { [catch {
  set file [open $::env(CHECK_MANIFEST)]
  set manifest [json::json2dict [read $file]]
  close $file
  set withdrawn [dict get $manifest withdrawn]
  if { [llength $withdrawn] == 0 || ![regexp {^[\w ]+$} $withdrawn] } {
    error "no list of withdrawn cells"
  }
} message] } {
  dict set unreadable withdrawn "manifest $::env(CHECK_MANIFEST): $message"
}
set loaded [expr { ![catch { read_db $::env(CHECK_ODB) } message] }]
if { !$loaded } {
  foreach check {withdrawn changed macros} {
    dict set unreadable $check "ECO database $::env(CHECK_ODB): $message"
  }
}
set base_db [odb::dbDatabase_create]
if { ![file isfile $::env(CHECK_BASE_ODB)] || [catch { odb::read_db $base_db $::env(CHECK_BASE_ODB) } message] } {
  foreach check {changed macros} {
    dict set unreadable $check "base database $::env(CHECK_BASE_ODB) missing or unreadable"
  }
}
if { $loaded && [info exists ::env(CHECK_CHANGE)] } {
  source $::env(CHECK_CHANGE)
}
dict for {check message} $unreadable {
  result $check 0 "can't run: $message"
}

# instance name: master, location and orientation, fill left out
proc places { block } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $found
}

if { ![dict exists $unreadable withdrawn] } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { $master in $withdrawn } {
      dict lappend found $master [$inst getName]
    }
  }
  set count [llength [concat {*}[dict values $found]]]
  result withdrawn [expr { $count == 0 }] "$count instances of [join $withdrawn {, }]"
  dict for {master names} $found {
    puts "  $master [llength $names]: [lrange $names 0 4]"
  }
}

# Instances added, removed, resized or moved count once each, against the
# base's instances.
set limit 0.10
if { ![dict exists $unreadable changed] } {
  set was [places [[$base_db getChip] getBlock]]
  set now [places [ord::get_db_block]]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name place} $now {
    if { ![dict exists $was $name] } {
      dict incr counts added
    } elseif { [lindex [dict get $was $name] 0] != [lindex $place 0] } {
      dict incr counts resized
    } elseif { [dict get $was $name] != $place } {
      dict incr counts moved
    }
  }
  dict for {name place} $was {
    if { ![dict exists $now $name] } {
      dict incr counts removed
    }
  }
  set changed [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr { [dict size $was] ? double($changed) / [dict size $was] : 1.0 }]
  result changed [expr { [dict size $was] > 0 && $share < $limit }] [format "%d of %d base instances (%.2f%%, limit %.0f%%)" \
    $changed [dict size $was] [expr { 100 * $share }] [expr { 100 * $limit }]]
  dict for {kind count} $counts {
    puts "  $kind $count"
  }
}

# location in um and orientation
proc um { place } {
  lassign $place master location orient
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.2f %.2f %s" [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }] $orient]
}

if { ![dict exists $unreadable macros] } {
  set now [places [ord::get_db_block]]
  set macros 0
  set moved {}
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr macros
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { ![dict exists $now $name] } {
      lappend moved "$name (removed)"
    } elseif { [dict get $now $name] != $place } {
      lappend moved "$name (was [um $place], is [um [dict get $now $name]])"
    }
  }
  result macros [expr { $macros > 0 && [llength $moved] == 0 }] "[llength $moved] of $macros macros moved or removed"
  foreach line $moved {
    puts "  $line"
  }
}

if { $failures } {
  exit 1
}
