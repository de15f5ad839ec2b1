set label "macros"

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

# name, master, origin in um and orientation of every macro
proc macros {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    fail "cannot read a design from $path"
  }
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getOrigin] x y
    dict set found [$inst getName] [list [[$inst getMaster] getName] \
      [format "%.4f %.4f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [$inst getOrient]]
  }
  return $found
}

foreach name {MACRO_ODB MACRO_REFERENCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set reference [macros $::env(MACRO_REFERENCE)]
set design [macros $::env(MACRO_ODB)]
if {![dict size $reference]} {
  fail "no macros in the reference $::env(MACRO_REFERENCE)"
}

set differences {}
dict for {name entry} $reference {
  if {![dict exists $design $name]} {
    lappend differences "$name is missing"
    continue
  }
  lassign $entry master origin orient
  lassign [dict get $design $name] new_master new_origin new_orient
  if {$new_master ne $master} {
    lappend differences "$name is a $new_master, not a $master"
  }
  if {$new_origin ne $origin} {
    lappend differences "$name is at ($new_origin), not at ($origin)"
  }
  if {$new_orient ne $orient} {
    lappend differences "$name is $new_orient, not $orient"
  }
}
dict for {name entry} $design {
  if {![dict exists $reference $name]} {
    lappend differences "$name ([lindex $entry 0]) is not in the reference"
  }
}

dict for {name entry} $reference {
  lassign $entry master origin orient
  puts "$label: $name $master at ($origin) $orient"
}
foreach difference $differences {
  puts "$label: $difference"
}
puts "$label: [dict size $design] macros in [file tail $::env(MACRO_ODB)], [dict size $reference] in the reference"
if {[llength $differences]} {
  fail "[llength $differences] differences from the reference"
}
puts "$label: PASS"
