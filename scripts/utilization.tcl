proc fail {message} {
  puts "utilization: FAIL, $message"
  exit 1
}

# database, and the band to hold it to if one is given
set results build/hdr_to_sdr/results/asap7/hdr_to_sdr/base
set odb_file [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : "$results/6_final.odb"}]
set band {}
if {[info exists ::env(UTILIZATION_BAND)]} {
  set band $::env(UTILIZATION_BAND)
  if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]] || ![string is double -strict [lindex $band 1]]} {
    fail "UTILIZATION_BAND must be two percentages, not '$band'"
  }
}
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  fail "$odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $odb_file"
}

# area of every cell but fill and decap, which stand only in space left over
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  switch [$master getType] {
    CORE_SPACER {}
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0 || $cell_area <= 0} {
  fail "no core area or no standard cells in $odb_file"
}

set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
puts [format "utilization %s: standard cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2" \
  [file tail $odb_file] $cell_area $macro_area $tap_area $core_area]
puts [format "utilization %s: %.2f%%" [file tail $odb_file] $utilization]
if {$band eq ""} {
  exit 0
}
lassign $band lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "%.2f%% is outside %s%% to %s%%" $utilization $lowest $highest]
}
puts "utilization: PASS ($lowest% to $highest%)"
