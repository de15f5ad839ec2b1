set label "power windows"

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set odb_file [setting POWER_ODB]
set spef_file [setting POWER_SPEF]
set sdc_file [setting POWER_SDC]
set output [setting POWER_OUTPUT]
set scope [setting POWER_SCOPE]
set windows [setting POWER_WINDOWS]
set min_annotated [setting POWER_MIN_ANNOTATED]

foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach window $windows {
  if {![file readable $output/$window.vcd]} {
    fail "no dump $output/$window.vcd"
  }
}

# typical corner
foreach library [setting POWER_LIBERTY] {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    fail "cannot read the Liberty file $library"
  }
}
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
if {[catch {read_spef $spef_file} message]} {
  fail "cannot read $spef_file: $message"
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# memories, for the specification's assumed macro power
set macros [open $output/macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $macros "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $macros

foreach window $windows {
  if {[catch {read_vcd -scope $scope $output/$window.vcd} message]} {
    fail "cannot read $output/$window.vcd: $message"
  }

  # A pin that the dump misses falls back to an activity propagated from its inputs, which still gives
  # a plausible total, so every pin on a net is counted.
  set pins 0
  set origins [dict create vcd 0 clock 0 constant 0]
  set missing [open $output/$window.unannotated.txt w]
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      incr pins
      set origin [lindex [get_property $pin activity] 2]
      if {[dict exists $origins $origin]} {
        dict incr origins $origin
      } else {
        puts $missing "[get_full_name $pin] $origin"
      }
    }
  }
  close $missing
  set annotated [expr {[dict get $origins vcd] + [dict get $origins clock] + [dict get $origins constant]}]
  set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "%s: %s, %d of %d pins annotated (%.2f%%): %d from the dump, %d clock, %d constant" $label $window \
    $annotated $pins $share [dict get $origins vcd] [dict get $origins clock] [dict get $origins constant]]
  if {$share < $min_annotated} {
    fail [format "%s: only %.2f%% of the pins have an activity, under %s%% (list in %s.unannotated.txt)" \
      $window $share $min_annotated $window]
  }

  report_power -digits 6 > $output/$window.power.rpt
}

puts "$label: reports written"
