# every cell that the timer sees needs a Liberty view at this corner
proc check_liberty_cells {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match "CORE_SPACER" [$master getType]] || [string match "CORE_WELLTAP" [$master getType]]} {
      continue
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      dict set missing [$master getName] 1
    }
  }
  if {[dict size $missing]} {
    utl::error HND 1 "no Liberty cell for [dict size $missing] masters: [lrange [dict keys $missing] 0 9]"
  }
}

proc check_propagated {} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      utl::error HND 2 "clock [get_name $clock] is not propagated"
    }
  }
}

# Port registers are those on a path from an input or to an output. The table gives, for each clock, the
# earliest early arrival, the mean of early and late, and the latest late arrival of their clock pins.
proc write_port_arrivals {file label} {
  set registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 \
      -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  set arrivals {}
  foreach name [dict keys $registers] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock==1"] {
      foreach clock [get_property $pin clocks] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
          utl::error HND 3 "no clock arrival at [get_full_name $pin]"
        }
        dict lappend arrivals [get_name $clock] [list $early $late]
      }
    }
  }
  if {![dict size $arrivals]} {
    utl::error HND 4 "no port register has a clock"
  }

  set stream [open $file w]
  puts $stream [format "%-18s %-8s %9s %9s %9s %9s %9s" corner clock registers earliest mean latest spread]
  foreach clock [lsort [dict keys $arrivals]] {
    set pairs [dict get $arrivals $clock]
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    set sum 0.0
    foreach pair $pairs {
      set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    }
    puts $stream [format "%-18s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $label $clock [llength $pairs] $earliest \
      [expr {$sum / [llength $pairs]}] $latest [expr {$latest - $earliest}]]
  }
  close $stream
  puts [exec cat $file]
}

# write_timing_model gives the supply pins as signal inputs, and the area has no semicolon and counts the
# cells only. The view is mended here so that strict readers take it: the area becomes the outline's, and
# VDD and VSS become pg_pins at the corner's voltage.
proc mend_liberty {file area voltage} {
  set stream [open $file]
  set text [read $stream]
  close $stream

  set count [regsub -line {^(\s*)area : [0-9.]+\s*;?\s*$} $text "\\1area : [format %.4f $area] ;" text]
  if {$count != 1} {
    utl::error HND 21 "$file: $count area lines, not one"
  }
  foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
    set pattern "(\\n\\s*)pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set count [regsub $pattern $text "\\1pg_pin(\"$net\") \{\\1  voltage_name : $net;\\1  pg_type : $type;\\1\}" text]
    if {$count != 1} {
      utl::error HND 22 "$file: pin $net found $count times"
    }
    lappend voltage_maps "  voltage_map ($net, $level);"
  }
  set count [regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[join $voltage_maps \n]" text]
  if {$count != 1} {
    utl::error HND 23 "$file: no nom_voltage line"
  }

  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}
