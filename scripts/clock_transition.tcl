set label "clock transition"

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

proc number {value what} {
  if {![string is double -strict $value] || [catch {expr {abs($value) > 1e29}} large] || $large} {
    fail "$what is '$value', not a finite number"
  }
  return $value
}

set clock_ports {clk cfg_clk}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    fail "no path for find_timing_paths $args"
  }
  set slacks [lmap path $paths {number [get_property $path slack] "a slack"}]
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# one table from every session's results
proc write_table {} {
  global label clock_ports
  set output [setting TRANSITION_OUTPUT]
  set corners [setting TRANSITION_CORNERS]
  set cases [setting TRANSITION_CASES]
  set signoff ""
  if {[info exists ::env(TRANSITION_SIGNOFF)]} {
    set signoff $::env(TRANSITION_SIGNOFF)
  }

  set results {}
  foreach entry $corners {
    lassign [split $entry :] corner process
    foreach mode {func shift} {
      foreach case [dict get $cases $corner] {
        set file $output/sessions/${mode}_${corner}_$case.txt
        if {![file readable $file]} {
          fail "no results of $mode at $corner with $case ($file)"
        }
        set stream [open $file]
        foreach line [split [read $stream] "\n"] {
          if {[regexp {^slack (\S+) (\S+)$} $line -> name value]} {
            dict set results $mode $corner $case $name [number $value "$name in $file"]
          } elseif {[regexp {^transition (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port rise fall pin pin_rise pin_fall]} {
            foreach value [list $rise $fall $pin_rise $pin_fall] {
              number $value "the transition at $port in $file"
            }
            dict set results $mode $corner $case transition $port [list $rise $fall $pin $pin_rise $pin_fall]
          } elseif {![regexp {^(session|constraints) } $line] && $line ne ""} {
            fail "unparsed line in $file: $line"
          }
        }
        close $stream
        set names {hold_internal hold_all}
        if {$mode eq "func"} {
          lappend names setup_internal setup_all
        }
        foreach name $names {
          if {![dict exists $results $mode $corner $case $name]} {
            fail "no $name in $file"
          }
        }
        foreach port $clock_ports {
          if {![dict exists $results $mode $corner $case transition $port]} {
            fail "no transition at $port in $file"
          }
        }
      }
    }
  }

  set lines {}
  lappend lines "clock transition at the pins"
  lappend lines "database    [setting TRANSITION_ODB] (sha256 [setting TRANSITION_ODB_SHA])"
  lappend lines "parasitics  [setting TRANSITION_SPEF]"
  lappend lines "sign-off    [expr {$signoff eq "" ? "none given, baseline not compared" : $signoff}]"
  lappend lines ""

  lappend lines "transition in ps, late rise/fall, at the clock pin and at the slowest load of its net (func mode)"
  lappend lines [format "%-8s %-8s %-8s %13s %13s  %s" corner driver clock pin load "load pin"]
  foreach entry $corners {
    set corner [lindex [split $entry :] 0]
    foreach case [dict get $cases $corner] {
      foreach port $clock_ports {
        lassign [dict get $results func $corner $case transition $port] rise fall pin pin_rise pin_fall
        lappend lines [format "%-8s %-8s %-8s %13s %13s  %s" $corner [case_name $case] $port \
          [format %.1f/%.1f $rise $fall] [format %.1f/%.1f $pin_rise $pin_fall] $pin]
      }
    }
  }
  lappend lines ""

  lappend lines "worst slack in ps, inside the block (register and memory to register and memory) and over every path"
  lappend lines [format "%-6s %-8s %-8s %15s %10s %15s %10s" mode corner driver setup_internal setup_all \
    hold_internal hold_all]
  foreach mode {func shift} {
    foreach entry $corners {
      set corner [lindex [split $entry :] 0]
      foreach case [dict get $cases $corner] {
        set row [dict get $results $mode $corner $case]
        set setup [expr {$mode eq "func" ? [list [dict get $row setup_internal] [dict get $row setup_all]] : {- -}}]
        lappend lines [format "%-6s %-8s %-8s %15s %10s %15s %10s" $mode $corner [case_name $case] {*}$setup \
          [dict get $row hold_internal] [dict get $row hold_all]]
      }
    }
  }
  lappend lines ""

  # the baseline's worst over every path against sign-off's figures of the same database
  set status PASS
  if {$signoff ne ""} {
    set report [readable $signoff/report.json]
    set stream [open $report]
    set text [read $stream]
    close $stream
    lappend lines "baseline against sign-off ($report), ps"
    foreach entry $corners {
      lassign [split $entry :] corner process
      foreach {mode check} {func setup func hold shift hold} {
        set key ${check}_slack_${mode}_${process}_ns
        if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
          fail "no $key in $report"
        }
        set expected [expr {[number $value $key] * 1000.0}]
        set measured [dict get $results $mode $corner sdc ${check}_all]
        set verdict equal
        if {abs($measured - $expected) > 0.05} {
          set verdict differs
          set status FAIL
        }
        lappend lines [format "%-6s %-8s %-6s %10.1f %10.1f  %s" $mode $corner $check $measured $expected $verdict]
      }
    }
  }
  lappend lines "$label: $status"

  set stream [open $output/clock_transition.rpt w]
  puts $stream [join $lines "\n"]
  close $stream
  puts [join $lines "\n"]
  if {$status ne "PASS"} {
    exit 1
  }
}

proc case_name {case} {
  expr {$case eq "sdc" ? "BUFx8" : "$case ps"}
}

if {[setting TRANSITION_STEP] eq "table"} {
  write_table
  exit 0
}

# one mode at one corner, with the clock ports driven as the case names
set corner [setting TRANSITION_CORNER]
set mode [setting TRANSITION_MODE]
set case [setting TRANSITION_CASE]
set output [setting TRANSITION_OUTPUT]
set label "clock transition $mode $corner $case"
source [file join [file dirname [info script]] handoff common.tcl]

read_db [readable [setting TRANSITION_ODB]]
foreach library [setting TRANSITION_LIBERTY] {
  read_liberty [readable $library]
}
check_liberty_cells
read_spef [readable [setting TRANSITION_SPEF]]

# the committed SDC as sign-off reads it, or with an ideal ramp of the case's transition on the clock ports
unset -nocomplain ::env(FLOW_SCAN_EN_FREE) ::env(FLOW_PORT_HOLD_MARGIN)
set sdc [readable [setting TRANSITION_SDC]]
if {$case ne "sdc"} {
  set transition [number $case "the case"]
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set pattern {^\s*set_driving_cell\s[^\n]*\[get_ports \{clk cfg_clk\}\]\s*$}
  set count [regsub -all -line $pattern $text "set_input_transition $transition \[get_ports {$clock_ports}\]" text]
  if {$count != 1} {
    fail "$sdc has $count lines that drive both clock ports, not one"
  }
  set sdc $output/sdc/${mode}_${corner}_$case.sdc
  file mkdir [file dirname $sdc]
  set stream [open $sdc w]
  puts -nonewline $stream $text
  close $stream
}
set ::clock_tree_built 1
read_sdc $sdc
check_propagated

set lines [list "session $mode $corner $case" "constraints $sdc"]
file mkdir $output/sessions

# transition at each clock port and at the slowest load of its net, late rise and fall
foreach port_name $clock_ports {
  set port [get_ports $port_name]
  set port_slews {}
  foreach edge {rise fall} {
    lappend port_slews [number [get_property $port slew_max_$edge] "the $edge slew at $port_name"]
  }
  if {$case ne "sdc"} {
    foreach slew $port_slews {
      if {abs($slew - $transition) > 0.01} {
        fail "$port_name has a transition of $slew ps, not the $transition ps that the SDC sets"
      }
    }
  }
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the port $port_name"
  }
  set slowest ""
  foreach iterm [[$bterm getNet] getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slews {}
    foreach edge {rise fall} {
      lappend slews [number [get_property $pin slew_max_$edge] "the $edge slew at [get_full_name $pin]"]
    }
    if {$slowest eq "" || [lindex $slews 0] > [lindex $slowest 1]} {
      set slowest [list [get_full_name $pin] {*}$slews]
    }
  }
  if {$slowest eq ""} {
    fail "$port_name drives no input pin"
  }
  lappend lines "transition $port_name $port_slews $slowest"
}

# Worst slack inside the block runs from register and memory clock pins to their data pins, so paths from
# or to a port are left out. The worst over every path is sign-off's figure.
set internal [list -from [all_registers] -to [all_registers]]
set checks {min hold}
if {$mode eq "func"} {
  set checks {max setup min hold}
}
foreach {delay check} $checks {
  lappend lines "slack ${check}_internal [worst_slack -path_delay $delay {*}$internal]"
  lappend lines "slack ${check}_all [worst_slack -path_delay $delay]"
}

set stream [open $output/sessions/${mode}_${corner}_$case.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
