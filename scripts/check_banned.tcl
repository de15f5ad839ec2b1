set label "banned cells"

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

foreach name {BANNED_ODB BANNED_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# banned masters, one a line
set handle [open $::env(BANNED_LIST)]
set banned {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^\S+_ASAP7_75t_(L|R|SL)$} $line]} {
    fail "cannot parse '$line' in $::env(BANNED_LIST)"
  }
  dict set banned $line 0
}
close $handle
if {![dict size $banned]} {
  fail "no masters in $::env(BANNED_LIST)"
}

set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $::env(BANNED_ODB)} message] || [$db getChip] eq "NULL"} {
  fail "cannot read a design from $::env(BANNED_ODB)"
}
set block [[$db getChip] getBlock]

set found {}
set cells 0
foreach inst [$block getInsts] {
  incr cells
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} {
    lappend found [list [$inst getName] $master]
    dict incr banned $master
  }
}
if {!$cells} {
  fail "no instances in $::env(BANNED_ODB)"
}

foreach entry [lsort -index 0 $found] {
  puts "$label: [lindex $entry 0] [lindex $entry 1]"
}
dict for {master count} $banned {
  if {$count} {
    puts "$label: $master $count"
  }
}
puts "$label: [llength $found] of $cells instances in [file tail $::env(BANNED_ODB)] have one of [dict size $banned] banned masters"
if {[llength $found]} {
  fail "[llength $found] banned instances"
}
puts "$label: PASS"
