set label "headroom"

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

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# liberty of a corner, as the flow prints it
proc read_libraries {corner {scene ""}} {
  set handle [open [readable [setting HEADROOM_LIBRARIES]]]
  set libraries {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^[string toupper $corner]_LIB_FILES:(.*)\$" $line -> files]} {
      set libraries $files
    }
  }
  close $handle
  if {![llength $libraries]} {
    fail "no [string toupper $corner]_LIB_FILES in [setting HEADROOM_LIBRARIES]"
  }
  foreach library $libraries {
    set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
    if {[catch {read_liberty {*}$options [readable $library]} message]} {
      fail "cannot read $library: $message"
    }
  }
}

proc read_design {} {
  if {[catch {read_db [readable [setting HEADROOM_ODB]]} message] || [ord::get_db_block] eq "NULL"} {
    fail "cannot read a design from [setting HEADROOM_ODB]"
  }
}

# constraints of the functional mode as sign-off reads them, scan_en held low
proc read_constraints {} {
  unset -nocomplain ::env(FLOW_SCAN_EN_FREE) ::env(FLOW_PORT_HOLD_MARGIN)
  set ::clock_tree_built 1
  set sdc [readable [setting HEADROOM_SDC]]
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
  }
  set_propagated_clock [all_clocks]
  set_cmd_units -time ps -capacitance fF
}

proc record {file line} {
  set handle [open [setting HEADROOM_DIR]/$file a]
  puts $handle $line
  close $handle
  puts "$::label: $line"
}

proc total_power {corner} {
  utl::redirectStringBegin
  report_power -corner $corner
  set report [utl::redirectStringEnd]
  foreach line [split $report "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      return [list $internal $switching $leakage $total]
    }
  }
  fail "no Total line in report_power at $corner"
}

set step [setting HEADROOM_STEP]
set label "headroom $step"
switch $step {
  extract {
    # routed parasitics from one set of extraction rules
    read_design
    set rules [readable [setting HEADROOM_RULES]]
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
      fail "extraction with $rules: $message"
    }
    write_spef [setting HEADROOM_SPEF]
    puts "$label: [file tail [setting HEADROOM_SPEF]] from [file tail $rules]"
  }

  time {
    # setup and hold at one corner on one extraction, the parasitics read ahead of the constraints
    # so that the port budgets take their clock arrivals from the routed tree
    set corner [setting HEADROOM_CORNER]
    set spef [readable [setting HEADROOM_SPEF]]
    read_libraries $corner
    read_design
    if {[catch {read_spef $spef} message]} {
      fail "cannot read $spef: $message"
    }
    read_constraints
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    foreach value [list $setup $hold] {
      if {![string is double -strict $value] || abs($value) > 1e20} {
        fail "no slack at $corner on [file tail $spef]"
      }
    }
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_tns [sta::total_negative_slack_cmd min]
    # worst slack comes in the command units (ps), total negative slack in seconds
    set row [format "%-8s %-8s %9.1f %9.1f %9.1f %9.1f" [setting HEADROOM_PARASITICS] $corner \
      $setup [expr {$setup_tns * 1e12}] $hold [expr {$hold_tns * 1e12}]]
    record timing.txt $row
    report_checks -path_delay max -format end -group_path_count 1 -digits 1
    report_checks -path_delay min -format end -group_path_count 1 -digits 1
  }

  replace {
    # placement estimate with the scaled layer RC, before and after the banned cells are replaced
    set kit [setting HEADROOM_KIT]
    define_corners slow fast typical
    foreach corner {slow fast typical} {
      read_libraries $corner $corner
    }
    read_design
    read_constraints
    source [readable $kit/setRC_scaled.tcl]
    set_wire_rc -clock -layer M5
    set_power_activity -input -activity 0.1 -duty 0.5
    estimate_parasitics -placement

    foreach corner {slow fast typical} {
      set before($corner) [list [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    set power_before [total_power typical]
    set power_before_slow [total_power slow]

    source [readable [setting HEADROOM_REPLACE]]
    if {[catch {kit_replace::replace_all [readable $kit/banned_masters.txt]} result]} {
      fail $result
    }
    remove_fillers
    if {[catch {kit_replace::legalize $result} message]} {
      fail $message
    }
    estimate_parasitics -placement

    foreach corner {slow fast typical} {
      lassign $before($corner) setup hold
      set after_setup [sta::worst_slack -max -corner $corner]
      set after_hold [sta::worst_slack -min -corner $corner]
      record replace.txt [format "slack %-8s setup %8.1f -> %8.1f ps, hold %8.1f -> %8.1f ps" $corner \
        $setup $after_setup $hold $after_hold]
    }
    dict for {class count} [dict get $result counts] {
      record replace.txt [format "cells %-10s %d" $class $count]
    }
    record replace.txt [format "cells re-mastered %d, removed %d, created %d, nets touched %d" \
      [llength [dict get $result remastered]] [llength [dict get $result removed]] \
      [llength [dict get $result created]] [llength [dict get $result nets]]]
    foreach {corner old} [list typical $power_before slow $power_before_slow] {
      set new [total_power $corner]
      record replace.txt [format "power %-8s internal %.4g -> %.4g, switching %.4g -> %.4g, leakage %.4g -> %.4g, total %.4g -> %.4g W, ratio %.4f" \
        $corner {*}[join [lmap a $old b $new {list $a $b}]] [expr {[lindex $new 3] / [lindex $old 3]}]]
    }
  }

  summary {
    # both extractions side by side
    set rows {}
    foreach file {timing.txt clock.txt} {
      set handle [open [readable [setting HEADROOM_DIR]/$file]]
      foreach line [split [read $handle] "\n"] {
        if {[llength $line]} {
          dict set rows $file [lindex $line 0] [lindex $line [expr {$file eq "clock.txt" ? 2 : 1}]] $line
        }
      }
      close $handle
    }
    set lines [list "Headroom of [setting HEADROOM_SOURCE] for the kit update, written by scripts/headroom.tcl" ""]
    lappend lines "Timing of mode func as routed, parasitics extracted with the kit's rules and with the scaled rules (ps)" ""
    lappend lines [format "%-8s %10s %10s %8s %10s %10s %8s" corner "setup kit" scaled change "hold kit" scaled change]
    foreach corner {slow fast typical} {
      foreach parasitics {kit scaled} {
        if {![dict exists $rows timing.txt $parasitics $corner]} {
          fail "no $parasitics timing at $corner in timing.txt"
        }
        lassign [dict get $rows timing.txt $parasitics $corner] - - setup($parasitics) - hold($parasitics)
      }
      lappend lines [format "%-8s %10.1f %10.1f %8.1f %10.1f %10.1f %8.1f" $corner $setup(kit) $setup(scaled) \
        [expr {$setup(scaled) - $setup(kit)}] $hold(kit) $hold(scaled) [expr {$hold(scaled) - $hold(kit)}]]
    }
    lappend lines "" "Clock trees of mode func, both clocks' sinks together, by scripts/clock_tree.tcl on the same parasitics (ps)" ""
    lappend lines [format "%-8s %9s %7s %7s %9s %7s %7s %9s %7s %7s" corner "insertion" scaled change \
      "skew" scaled change "pin slew" scaled change]
    foreach corner {slow fast typical} {
      foreach parasitics {kit scaled} {
        if {![dict exists $rows clock.txt $parasitics $corner]} {
          fail "no $parasitics clock tree row at $corner in clock.txt"
        }
        lassign [dict get $rows clock.txt $parasitics $corner] - - - - - latest($parasitics) skew($parasitics) slew($parasitics)
      }
      lappend lines [format "%-8s %9.1f %7.1f %7.1f %9.1f %7.1f %7.1f %9.1f %7.1f %7.1f" $corner \
        $latest(kit) $latest(scaled) [expr {$latest(scaled) - $latest(kit)}] \
        $skew(kit) $skew(scaled) [expr {$skew(scaled) - $skew(kit)}] \
        $slew(kit) $slew(scaled) [expr {$slew(scaled) - $slew(kit)}]]
    }
    lappend lines "" "Banned cells replaced and legalized, parasitics estimated from placement with the scaled layer RC," \
      "power with every input toggling at 0.1 a cycle, the same before and after" ""
    set handle [open [readable [setting HEADROOM_DIR]/replace.txt]]
    set replaced [string trim [read $handle]]
    close $handle
    if {![regexp {ratio} $replaced]} {
      fail "no power ratio in replace.txt"
    }
    lappend lines $replaced
    set handle [open [setting HEADROOM_DIR]/summary.txt w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
  }

  default {
    fail "unknown step $step"
  }
}
