set failures {}
set label "clock tree"

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc finite {value} {
  if {![string is double -strict $value] || abs($value) > 1e29} {
    return ""
  }
  return $value
}

set odb_file [setting CLOCK_TREE_ODB]
set sdc_file [setting CLOCK_TREE_SDC]
set corner [setting CLOCK_TREE_CORNER]
set mode [file rootname [file tail $sdc_file]]
set label "clock tree $mode $corner"
set insertion_limit [setting CLOCK_TREE_INSERTION_LIMIT 350]
set skew_limit [setting CLOCK_TREE_SKEW_LIMIT 80]
set slew_limit [setting CLOCK_TREE_SLEW_LIMIT 1e9]
foreach limit [list $insertion_limit $skew_limit $slew_limit] {
  if {![string is double -strict $limit]} {
    fail "limit '$limit' is not a number of ps"
  }
}

foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# liberty of the corner, as the flow prints it
set library_list [setting CLOCK_TREE_LIBRARIES]
if {![file readable $library_list]} {
  fail "cannot read $library_list"
}
set handle [open $library_list]
set libraries {}
foreach line [split [read $handle] "\n"] {
  if {[regexp "^[string toupper $corner]_LIB_FILES:(.*)\$" $line -> files]} {
    set libraries $files
  }
}
close $handle
if {![llength $libraries]} {
  fail "no [string toupper $corner]_LIB_FILES in $library_list"
}
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    fail "cannot read $library"
  }
}

if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $odb_file"
}

# constraints as the flow reads them after the tree, with scan_en held by the mode
unset -nocomplain ::env(FLOW_SCAN_EN_FREE) ::env(FLOW_PORT_HOLD_MARGIN)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file: $message"
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# tree cells of each master
# Buffers and inverters pass the clock on, and a clock gate passes it from CLK to GCLK.
proc master_role {master} {
  global master_roles clock_pins
  set name [$master getName]
  if {[info exists master_roles($name)]} {
    return $master_roles($name)
  }
  set role other
  set clock_pins($name) {}
  set cell [get_lib_cells -quiet */$name]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    set role diode
  } elseif {[$master isBlock]} {
    set role memory
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] in {clk rclk wclk}} {
        lappend clock_pins($name) [$mterm getName]
      }
    }
  } elseif {[regexp {^ICG} $name]} {
    set role gate
  } elseif {$cell ne "" && [get_property $cell is_buffer]} {
    set role buffer
  } elseif {$cell ne "" && [get_property $cell is_inverter]} {
    set role inverter
  } elseif {$cell ne ""} {
    foreach pin [get_lib_pins -quiet */$name/*] {
      if {[get_property $pin is_register_clock]} {
        set role register
        lappend clock_pins($name) [get_property $pin name]
      }
    }
  }
  set master_roles($name) $role
  return $role
}

# edge of the setup checks at a sink, from its liberty
proc active_edge {master pin_name} {
  global active_edges
  set key $master/$pin_name
  if {[info exists active_edges($key)]} {
    return $active_edges($key)
  }
  set edges {}
  set cell [get_lib_cells -quiet */$master]
  if {$cell ne ""} {
    foreach arc_set [$cell timing_arc_sets] {
      if {[[$arc_set from] name] ne $pin_name || [$arc_set role] ni {setup "Reg Clk to Q"}} {
        continue
      }
      foreach arc [$arc_set timing_arcs] {
        if {[$arc from_edge_name] ni $edges} {
          lappend edges [$arc from_edge_name]
        }
      }
    }
  }
  set active_edges($key) [expr {[llength $edges] == 1 ? $edges : ""}]
  return $active_edges($key)
}

# sinks of each clock, traced from its port through buffers, inverters and clock gates
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [get_full_name $clock]
  }
}
if {![llength $clocks]} {
  fail "no clock in $sdc_file"
}
set sinks {}
set gates {}
set tree_pins {}
set tree_nets {}
set other_loads {}
foreach clock_name $clocks {
  set roots {}
  foreach source [get_property [get_clocks $clock_name] sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend failures "clock $clock_name starts at [get_full_name $source], which is no connected port"
      continue
    }
    lappend roots [list [$port getNet] 0 [get_full_name $source]]
  }
  set visited {}
  while {[llength $roots]} {
    set roots [lassign $roots entry]
    lassign $entry net inverted port_name
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      set full_name [$inst getName]/$pin_name
      set role [master_role [$inst getMaster]]
      if {$role eq "diode"} {
        continue
      }
      if {$role eq "gate" && $pin_name eq "CLK"} {
        lappend gates [$inst getName]
      }
      if {$role in {buffer inverter}} {
        lappend tree_pins $full_name
      }
      if {$role in {buffer inverter} || ($role eq "gate" && $pin_name eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend roots [list [$output getNet] [expr {$inverted ^ ($role eq "inverter")}] $port_name]
          }
        }
      } elseif {$role in {register memory} && $pin_name in $clock_pins([[$inst getMaster] getName])} {
        dict set sinks $full_name [list $clock_name $inverted $port_name [[$inst getMaster] getName] $pin_name]
      } else {
        lappend other_loads $full_name
      }
    }
  }
}
if {![dict size $sinks]} {
  fail "no sink on any clock of $sdc_file"
}

# clock gates held open
# With SE or ENA held at 1, OpenSTA takes only the gate's conditional arc, which has no rising edge, and drops
# the plain arc that carries the rise. The case analysis on scan_en is lifted for the arrivals, because that
# leaves every rise through the gates as it is.
proc held_gate_pins {} {
  global gates
  set held {}
  foreach gate $gates {
    foreach pin_name {SE ENA} {
      if {[sta::pin_sim_logic_value [get_pins $gate/$pin_name]] eq "1"} {
        lappend held $gate/$pin_name
      }
    }
  }
  return $held
}

set held [held_gate_pins]
if {[llength $held]} {
  puts "$label: [llength $held] clock gate pins held at 1, case analysis on scan_en lifted"
  if {[get_ports -quiet scan_en] ne ""} {
    unset_case_analysis [get_ports scan_en]
  }
  set held [held_gate_pins]
  if {[llength $held]} {
    lappend failures "clock gate pins still held at 1 ([llength $held]): [lrange $held 0 4]"
  }
}
if {[llength $other_loads]} {
  lappend failures "pins on the clock nets that are neither tree cells nor sinks ([llength $other_loads]): [lrange $other_loads 0 4]"
}

# every register and memory clock pin on a tree
set loose {}
foreach inst [$block getInsts] {
  set role [master_role [$inst getMaster]]
  if {$role ni {register memory}} {
    continue
  }
  foreach pin_name $clock_pins([[$inst getMaster] getName]) {
    if {![dict exists $sinks [$inst getName]/$pin_name]} {
      lappend loose [$inst getName]/$pin_name
    }
  }
}
if {[llength $loose]} {
  lappend failures "register or memory clock pins on no clock tree ([llength $loose]): [lrange $loose 0 4]"
}

# parasitics
# A SPEF is read after the constraints, because a load set later is timed wrongly until it is read again.
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  set spef_file $::env(CLOCK_TREE_SPEF)
  if {![file readable $spef_file] || [catch {read_spef $spef_file} message]} {
    fail "cannot read $spef_file"
  }
  set parasitics "extracted, [file tail $spef_file]"

  # every clock net annotated
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    fail "no parasitic annotation report after reading $spef_file"
  }
  set unannotated {}
  foreach line [split $report "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  set bare {}
  foreach net $tree_nets {
    set driver ""
    foreach port [$net getBTerms] {
      set driver [$port getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
    if {[dict exists $unannotated $driver]} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    lappend failures "clock nets without parasitics in [file tail $spef_file] ([llength $bare]): [lrange $bare 0 4]"
  }
} else {
  source [setting FLOW_HOME]/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
  foreach net $tree_nets {
    if {[$net getWire] ne "NULL"} {
      set parasitics "$parasitics, routed wires not read because no SPEF is given"
      break
    }
  }
}

# arrival of the active edge at every sink, less that at its port
# Every arrival is the late one, with the derates of the constraints, so that skew is the spread of the tree
# and not the derate between early and late. The driving cell that the constraints give the clock port shows
# as delay on the port's net, so it is counted in.
set unclocked {}
set worst_slew 0.0
set worst_slew_pin ""
set lowest_early ""
foreach clock_name $clocks {
  set arrivals($clock_name) {}
}
dict for {full_name sink} $sinks {
  lassign $sink clock_name inverted port_name master pin_name
  set edge [active_edge $master $pin_name]
  if {$edge eq ""} {
    lappend failures "no single active edge at $full_name"
    continue
  }
  set port_edge [expr {$inverted ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
  set pin [get_pins $full_name]
  set port_pin [sta::get_port_pin [get_ports $port_name]]
  set late [finite [get_property $pin arrival_max_$edge]]
  set early [finite [get_property $pin arrival_min_$edge]]
  set start [finite [get_property $port_pin arrival_max_$port_edge]]
  set early_start [finite [get_property $port_pin arrival_min_$port_edge]]
  set reached [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {$late eq "" || $start eq "" || $clock_name ni $reached} {
    lappend unclocked $full_name
    continue
  }
  lappend arrivals($clock_name) [list [expr {$late - $start}] $full_name]
  if {$early ne "" && $early_start ne ""} {
    set early [expr {$early - $early_start}]
    if {$lowest_early eq "" || $early < $lowest_early} {
      set lowest_early $early
    }
  }
  foreach transition {rise fall} {
    set slew [finite [get_property $pin slew_max_$transition]]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $full_name
    }
  }
}
# the clock pins of the gates, which drive the memory pins and the registers behind them
set sink_slew $worst_slew
set sink_slew_pin $worst_slew_pin
set gate_slew 0.0
set gate_slew_pin ""
foreach gate [lsort -unique $gates] {
  set pin [get_pins $gate/CLK]
  foreach transition {rise fall} {
    set slew [finite [get_property $pin slew_max_$transition]]
    if {$slew ne "" && $slew > $gate_slew} {
      set gate_slew $slew
      set gate_slew_pin $gate/CLK
    }
  }
}
if {$gate_slew > $worst_slew} {
  set worst_slew $gate_slew
  set worst_slew_pin $gate_slew_pin
}

# buffer and inverter inputs, which the limit does not cover
set buffer_slew 0.0
set buffer_slew_pin ""
foreach tree_pin [lsort -unique $tree_pins] {
  set pin [get_pins $tree_pin]
  foreach transition {rise fall} {
    set slew [finite [get_property $pin slew_max_$transition]]
    if {$slew ne "" && $slew > $buffer_slew} {
      set buffer_slew $slew
      set buffer_slew_pin $tree_pin
    }
  }
}
if {[llength $unclocked]} {
  lappend failures "sinks without an arrival of their clock ([llength $unclocked]): [lrange $unclocked 0 4]"
}

# spread of each clock, then of both together
set all {}
foreach clock_name $clocks {
  set sorted [lsort -real -index 0 $arrivals($clock_name)]
  if {![llength $sorted]} {
    lappend failures "clock $clock_name reaches no sink"
    continue
  }
  lassign [lindex $sorted 0] earliest
  lassign [lindex $sorted end] latest
  set range($clock_name) [list $earliest $latest]
  puts [format "%s: %s %d sinks, earliest %.1f ps, latest %.1f ps, skew %.1f ps" $label \
    $clock_name [llength $sorted] $earliest $latest [expr {$latest - $earliest}]]
  set all [concat $all $sorted]
}
if {![llength $all]} {
  foreach failure $failures {
    puts "$label: $failure"
  }
  fail "no sink has an arrival"
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest earliest_pin
lassign [lindex $all end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts "$label: parasitics $parasitics"
puts [format "%s: earliest %.1f ps at %s" $label $earliest $earliest_pin]
puts [format "%s: latest %.1f ps at %s" $label $latest $latest_pin]
if {$lowest_early ne ""} {
  puts [format "%s: earliest early arrival %.1f ps, for information" $label $lowest_early]
}
puts [format "%s: worst clock-pin slew %.1f ps at %s" $label $worst_slew $worst_slew_pin]
puts [format "%s: worst slew %.1f ps at a sink (%s), %.1f ps at a gate (%s), for information" $label \
  $sink_slew $sink_slew_pin $gate_slew $gate_slew_pin]
puts [format "%s: worst slew at a tree buffer's or inverter's input %.1f ps (%s), for information" $label \
  $buffer_slew $buffer_slew_pin]
if {[info exists range(clk)] && [info exists range(cfg_clk)]} {
  set inside [expr {[lindex $range(cfg_clk) 0] >= [lindex $range(clk) 0] && [lindex $range(cfg_clk) 1] <= [lindex $range(clk) 1]}]
  puts "$label: cfg_clk sinks [expr {$inside ? "inside" : "outside"}] the range of the clk sinks, for information"
}

# every arrival, for triage
if {[info exists ::env(CLOCK_TREE_ARRIVALS)]} {
  set handle [open $::env(CLOCK_TREE_ARRIVALS) w]
  foreach entry $all {
    lassign $entry arrival full_name
    puts $handle [format "%.1f %s %s" $arrival [lindex [dict get $sinks $full_name] 0] $full_name]
  }
  close $handle
}

# row of the table
set row [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $mode $corner [llength $all] $earliest $latest $skew $worst_slew]
puts "clock tree row: $row"
if {[info exists ::env(CLOCK_TREE_TABLE)]} {
  set handle [open $::env(CLOCK_TREE_TABLE) a]
  puts $handle $row
  close $handle
}

if {$latest > $insertion_limit} {
  lappend failures [format "insertion delay %.1f ps is over %s ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps is over %s ps" $skew $skew_limit]
}
if {$worst_slew > $slew_limit} {
  lappend failures [format "clock-pin slew %.1f ps is over %s ps" $worst_slew $slew_limit]
}
foreach failure $failures {
  puts "$label: $failure"
}
if {[llength $failures]} {
  fail "[llength $failures] failures"
}
if {$slew_limit < 1e9} {
  puts "$label: PASS (insertion $insertion_limit ps, skew $skew_limit ps, clock-pin slew $slew_limit ps)"
} else {
  puts "$label: PASS (insertion $insertion_limit ps, skew $skew_limit ps)"
}
