global memory_gates

# memory clock gates on the register tree
# Each memory takes a leaf of its own, and its gates hang behind a buffer on the net that drives that
# leaf's buffer, or higher, so that its macro pins arrive with the leaf's registers. Two memories on one
# leaf slowed its far register clock pins to 82 ps of slew at the typical corner (r06).
proc nearest_leaf_net {clock_name x y taken} {
  set best NULL
  set best_distance 1e18
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp "^clknet_leaf_\[0-9\]+_${clock_name}_regs\$" [$net getName]]} {
      continue
    }
    if {[lsearch -exact $taken [$net getName]] >= 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# the mean arrival of a net's register clock pins, or of one pin
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF $arrival]} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc timing_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set gates_of [dict create]
foreach entry $memory_gates {
  lassign $entry gate memory iterm net_name
  dict lappend gates_of [$memory getName] $entry
}

# a point between a tree net's driver and a memory's gates
proc buffer_location {net entries} {
  set driver_box [[[$net getFirstOutput] getInst] getBBox]
  set gate_box [[lindex $entries 0 0] getBBox]
  set x [expr {([$driver_box xMin] + [$gate_box xMin]) / 2000.0}]
  set y [expr {([$driver_box yMin] + [$gate_box yMin]) / 2000.0}]
  return [list $x $y]
}

# A memory's gates stand beside its macro, 30 to 75 um from the driver of the net above its leaf, and on that
# net their clock pins saw 74 ps of slew at the typical corner (the first tree with the gates). A buffer of
# their own, halfway along, drives that wire.
set block [ord::get_db_block]
set taken {}
set hung {}
dict for {memory entries} $gates_of {
  lassign [lindex $entries 0] gate inst iterm net_name
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf_net $net_name $x $y $taken]
  if {$leaf eq "NULL"} {
    utl::error FLW 954 "post_cts: no register tree leaf of $net_name for $memory"
  }
  lappend taken [$leaf getName]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  foreach entry $entries {
    lassign $entry gate inst iterm net_name
    [$gate findITerm CLK] connect $parent
  }
  lappend hung [list $memory $entries $leaf $parent]
}

estimate_parasitics -placement
set placed {}
set memory_index 0
foreach entry $hung {
  lassign $entry memory entries leaf parent
  set load_pins [lmap gate_entry $entries {timing_pin [[lindex $gate_entry 0] findITerm CLK]}]
  insert_buffer -load_pins $load_pins -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -location [buffer_location $parent $entries] \
    -buffer_name memory_clock_buffer_$memory_index -net_name memory_clock_$memory_index
  set buffer [[[[lindex $entries 0 0] findITerm CLK] getNet] getFirstOutput]
  if {$buffer eq "NULL" || ![string match memory_clock_buffer_* [[$buffer getInst] getName]]} {
    utl::error FLW 956 "post_cts: the gates of $memory have no clock buffer of their own"
  }
  lappend placed [list $entries $leaf $parent [$buffer getInst]]
  incr memory_index
}

# A memory pin behind its buffer and gate came about 30 ps after its leaf's registers with the gate alone on
# the net above the leaf. Where a memory pin is later than its leaf's registers by more than half a tree
# stage, its buffer moves one level up the tree, and back to halfway between the new net's driver and the
# gates.
set_propagated_clock [all_clocks]
set levels [dict create]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set index 0
  foreach entry $placed {
    lassign $entry entries leaf tap buffer
    set leaf_pins {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaf_pins [timing_pin $iterm]
      }
    }
    set leaf_arrival [mean_arrival $leaf_pins]
    set memory_arrival [mean_arrival [lmap gate_entry $entries {timing_pin [lindex $gate_entry 2]}]]
    set late [expr {$memory_arrival - $leaf_arrival}]
    dict set levels $index [list [expr {$round + 1}] $memory_arrival $leaf_arrival]
    set tap_driver [$tap getFirstOutput]
    if {$round < 3 && $late > 12.0 && $tap_driver ne "NULL" && [[$tap_driver getInst] findITerm A] ne "NULL"} {
      set upper [[[$tap_driver getInst] findITerm A] getNet]
      if {$upper ne "NULL" && [$upper getFirstOutput] ne "NULL"} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $upper
        lassign [buffer_location $upper $entries] x y
        set dbu [$block getDbUnitsPerMicron]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        lset placed $index 2 $upper
        incr moved
      }
    }
    incr index
  }
  if {$moved == 0} {
    break
  }
}
set index 0
foreach entry $placed {
  lassign $entry entries leaf tap buffer
  lassign [dict get $levels $index] level memory_arrival leaf_arrival
  foreach gate_entry $entries {
    puts [format "post_cts: %s behind %s on %s, %d level(s) above leaf %s, macro pin %.1f ps against the leaf's %.1f ps" \
      [[lindex $gate_entry 0] getName] [$buffer getName] [$tap getName] $level [$leaf getName] $memory_arrival $leaf_arrival]
  }
  incr index
}
detailed_placement

# every macro clock pin on its own gate, and every gate on the tree
foreach entry $memory_gates {
  lassign $entry gate inst iterm net_name
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] ne $gate || [[$gate findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 955 "post_cts: [$inst getName]/[[$iterm getMTerm] getName] is not on its gate [$gate getName]"
  }
}

# cfg_clk inside the clk range
# Paths between the clocks are not retimed, so the shorter cfg_clk tree is delayed at its root until the
# mean arrivals of the two clocks' registers are within one buffer of each other. The cfg_clk registers
# are those of the AXI4-Lite slave, the register file and its reset tree.
proc mean_register_arrival {want_cfg} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {[string match *u_icg* $name]} {
      continue
    }
    if {[regexp {^(u_axil_slave|u_register_file|u_cfg_reset)} $name] != $want_cfg} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF $arrival]} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The delay buffers stand halfway between the port and the tree's root buffer, which is about 130 um
# north. At the port, one BUFx4 drove that whole wire at 120 ps of slew at the typical corner.
set_propagated_clock [all_clocks]
set port_box [[lindex [[[ord::get_db_block] findBTerm cfg_clk] getBPins] 0] getBBox]
set cfg_root ""
foreach iterm [[[ord::get_db_block] findNet cfg_clk] getITerms] {
  if {[$iterm isInputSignal]} {
    set cfg_root [$iterm getInst]
  }
}
if {$cfg_root eq ""} {
  utl::error FLW 957 "post_cts: cfg_clk drives no tree"
}
set root_box [$cfg_root getBBox]
set root_location [list [expr {([$port_box xMin] + [$port_box xMax] + [$root_box xMin] + [$root_box xMax]) / 4000.0}] \
  [expr {([$port_box yMin] + [$port_box yMax] + [$root_box yMin] + [$root_box yMax]) / 4000.0}]]
for {set stage 0} {$stage < 12} {incr stage} {
  estimate_parasitics -placement
  set gap [expr {[mean_register_arrival 0] - [mean_register_arrival 1]}]
  puts "post_cts: clk mean arrival less cfg_clk mean arrival is [format %.1f $gap] ps"
  if {$gap < 12} {
    break
  }
  insert_buffer -net cfg_clk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name cfg_clk_delay_$stage \
    -net_name cfg_clk_delay_net_$stage -location $root_location
}

# early sinks delayed to the latest ones
source $::env(CLOCK_BALANCE_TCL)
clock_balance::run $::env(CLOCK_BALANCE_WINDOW)

# port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# scan chains by clock arrival
source $::env(SCAN_ORDER_TCL)
scan_order::run $::env(SCAN_CHAINS)
scan_order::lockups $::env(SCAN_CHAINS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
