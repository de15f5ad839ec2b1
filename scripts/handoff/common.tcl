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
# earliest early arrival, the mean of early and late, and the latest late arrival of their clock pins. The port
# budgets count from another mean, over every register of the clock, so that figure is given beside them
# (reference) as the sign-off procedure that the SDC calls computes it.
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

  if {[info commands mean_clock_arrival] eq ""} {
    utl::error HND 5 "the SDC did not load the sign-off clock-arrival procedures"
  }

  set stream [open $file w]
  puts $stream [format "%-18s %-8s %9s %9s %9s %9s %9s %9s" corner clock registers earliest mean latest spread \
    reference]
  foreach clock [lsort [dict keys $arrivals]] {
    set pairs [dict get $arrivals $clock]
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    set sum 0.0
    foreach pair $pairs {
      set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    }
    set reference [mean_clock_arrival $clock]
    if {$reference <= 0} {
      utl::error HND 6 "no mean arrival of $clock over its registers"
    }
    puts $stream [format "%-18s %-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $label $clock [llength $pairs] $earliest \
      [expr {$sum / [llength $pairs]}] $latest [expr {$latest - $earliest}] $reference]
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

# The arcs that write_timing_model would give if it applied the SDC's derates, which it leaves out: each
# input's worst setup and hold margin against its clock pin, each output's latest clock-to-output arrival, and
# the earliest and latest clock arrival at the registers. Inputs must count from the clock edge (no reference
# pin) and every clock uncertainty must be zero.
proc view_arcs {} {
  set arcs {}
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      foreach {side type} {max setup_rising min hold_rising} {
        foreach path [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[get_property [get_property $path endpoint] is_port]} {
            utl::error HND 41 "[get_full_name $port] reaches an output, which the view has no arc for"
          }
          set clock [get_property $path endpoint_clock]
          if {[get_name [get_property $path startpoint_clock]] ne [get_name $clock]} {
            utl::error HND 42 "[get_full_name $port] is timed against [get_name $clock], not its own clock"
          }
          set start [get_property [lindex [get_property $path points] 0] arrival]
          set slack [get_property $path slack]
          if {$side eq "max"} {
            set value [expr {[get_property $clock period] - $slack - $start}]
          } else {
            set value [expr {$start - $slack}]
          }
          dict lappend arcs [list [get_full_name $port] [get_name $clock] $type $rf] $value
        }
      }
    }
  }

  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach path [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $path startpoint_clock]]
        set value [get_property [lindex [get_property $path points] end] arrival]
        dict lappend arcs [list [get_full_name $port] $clock rising_edge $rf] $value
      }
    }
  }

  foreach clock [all_clocks] {
    set fall [sta::time_sta_ui [$clock time fall]]
    set sinks {}
    foreach pin [all_registers -clock_pins] {
      if {[get_name $clock] in [lmap other [get_property $pin clocks] {get_name $other}]} {
        lappend sinks $pin
      }
    }
    foreach {type side function} {min_clock_tree_path min min max_clock_tree_path max max} {
      foreach rf {rise fall} {
        set shift [expr {$rf eq "rise" ? 0.0 : $fall}]
        set times [lmap pin $sinks {expr {[get_property $pin arrival_${side}_$rf] - $shift}}]
        dict lappend arcs [list [get_name $clock] [get_name $clock] $type $rf] [tcl::mathfunc::$function {*}$times]
      }
    }
  }

  return [dict map {key values} $arcs {tcl::mathfunc::max {*}$values}]
}

# Every setup, hold and clock-tree arc of the view takes its derated value, after its value without derates
# is found equal to what write_timing_model wrote. Output tables are scaled by the ratio of the two arrivals.
proc derate_liberty {file derated nominal} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream

  set used {}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
      set related $pin
    }
    regexp {^\s*related_pin : "(.+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(rise|fall|cell_rise|cell_fall)(_constraint|_transition)?\(} $line -> group suffix
    if {[regexp {^(\s*)values\("(.*)"\);$} $line -> indent values] && $suffix ne "_transition"} {
      set key [list $pin $related $type [string map {cell_ ""} $group]]
      if {![dict exists $derated $key] || ![dict exists $nominal $key]} {
        utl::error HND 43 "$file: no derated arc for $key"
      }
      dict set used $key 1
      set values [split [string map {" " ""} $values] ,]
      if {$type eq "rising_edge"} {
        set ratio [expr {[dict get $derated $key] / [dict get $nominal $key]}]
        set values [lmap value $values {format %.5f [expr {$value * $ratio}]}]
      } else {
        if {[llength $values] != 1 || abs([lindex $values 0] - [dict get $nominal $key]) > 0.05} {
          utl::error HND 44 "$file: $key is $values, but the timer gives [dict get $nominal $key] without derates"
        }
        set values [list [format %.5f [dict get $derated $key]]]
      }
      set line "${indent}values(\"[join $values ,]\");"
    }
    lappend output $line
  }
  if {[dict size $used] != [dict size $derated]} {
    utl::error HND 45 "$file: [expr {[dict size $derated] - [dict size $used]}] timed arcs are missing from the view"
  }

  set stream [open $file w]
  puts -nonewline $stream [join $output \n]
  close $stream
  return [dict size $used]
}

# the first value of every setup, hold, clock-tree and clock-to-output arc in a view
proc view_values {file} {
  set stream [open $file]
  set values {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
      set related $pin
    }
    regexp {^\s*related_pin : "(.+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(rise|fall|cell_rise|cell_fall)(_constraint|_transition)?\(} $line -> group suffix
    if {[regexp {^\s*values\("([^,"]*)} $line -> value] && $suffix ne "_transition"} {
      dict set values [list $pin $related $type [string map {cell_ ""} $group]] $value
    }
  }
  close $stream
  return $values
}
