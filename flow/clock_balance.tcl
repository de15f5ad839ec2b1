# clock sink balancing after the tree is built
# The tree builder puts a few sinks straight on upper tree nets and leaves some leaves short, and these
# arrive well before the latest leaf. Every sink more than a window before the latest one gets delay
# buffers ahead of it, or ahead of its leaf driver when the whole leaf is early, judged on the placement
# estimate and never past the latest arrival.

namespace eval clock_balance {
  variable delay_cell BUFx4f_ASAP7_75t_SL
  variable count 0
}

# register and memory clock pins with their latest arrival; clock gates pass the clock on and are no sinks
proc clock_balance::sinks {} {
  set sinks {}
  foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF $arrival]} {
      continue
    }
    lappend sinks [list $iterm $arrival $net]
  }
  return $sinks
}

proc clock_balance::percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

proc clock_balance::center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clock_balance::report {label} {
  estimate_parasitics -placement
  set values [lmap sink [sinks] {lindex $sink 1}]
  set low [percentile $values 0.0]
  set high [percentile $values 1.0]
  puts [format "clock balance, %s: %d sinks, %.1f to %.1f ps, spread %.1f ps; 1%% to 99%%: %.1f to %.1f ps" $label \
    [llength $values] $low $high [expr {$high - $low}] [percentile $values 0.01] [percentile $values 0.99]]
}

# the clock input of a tree cell: a gate's CLK, a buffer's or an inverter's only input
proc clock_balance::tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the timing pin of an instance terminal; names hold brackets, so they are looked up literally
proc clock_balance::pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# early sinks: delay buffers ahead of the sinks themselves, or ahead of a leaf driver whose sinks are all early
proc clock_balance::delay_early {bottom top step} {
  variable delay_cell
  variable count
  set by_net [dict create]
  foreach sink [sinks] {
    lassign $sink iterm arrival net
    dict lappend by_net [$net getName] [list $iterm $arrival]
  }
  set inserted 0
  dict for {net_name members} $by_net {
    set net [[ord::get_db_block] findNet $net_name]
    set early {}
    set earliest 1e9
    set latest -1e9
    foreach member $members {
      lassign $member iterm arrival
      if {$arrival < $bottom} {
        lappend early $member
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
      }
    }
    if {[llength $early] == 0} {
      continue
    }
    set room [expr {min($bottom - $earliest, $top - $latest)}]
    set buffers [expr {int(floor($room / $step + 0.5))}]
    if {$buffers < 1} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # a leaf driver whose every load is an early sink is delayed at its input
    set leaf_input ""
    set inst [$driver getInst]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == [llength $early] && ![string match ICG* [[$inst getMaster] getName]]} {
      set leaf_input [tree_input $inst]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$leaf_input ne ""} {
      set targets [list [pin $leaf_input]]
      lassign [center $driver] x y
    } else {
      set targets [lmap member $early {pin [lindex $member 0]}]
      lassign [center [lindex $early 0 0]] x y
    }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set i 0} {$i < $buffers} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins $targets -location $location \
        -buffer_name clock_delay_$count -net_name clock_delay_net_$count
      incr count
      incr inserted
    }
  }
  puts "clock balance: $inserted delay buffers ahead of early sinks"
  return $inserted
}

proc clock_balance::run {window} {
  set_cmd_units -time ps
  report "tree as built"
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set top [tcl::mathfunc::max {*}[lmap sink [sinks] {lindex $sink 1}]]
    if {![delay_early [expr {$top - $window}] $top 15]} {
      break
    }
    report "delay round [expr {$round + 1}]"
  }
}
