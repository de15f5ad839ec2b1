global memory_clock_pins

# memory clock pins on the register tree
# Each memory takes a leaf of its own: two memories on one leaf slowed its far register clock pins to
# 82 ps of slew at the typical corner (r06).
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

# Each memory takes a buffer of its own, driven from the net that drives its nearest leaf, so that the memory
# arrives with the leaves and adds no load to a register leaf. On a register leaf a memory slowed the far
# register clock pins to 60.6 ps of slew at the typical corner (r07).
set pins_of [dict create]
foreach entry $memory_clock_pins {
  lassign $entry iterm net_name
  dict lappend pins_of [[$iterm getInst] getName] $entry
}
set taken {}
set buffered {}
dict for {memory entries} $pins_of {
  lassign [lindex $entries 0] iterm net_name
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf_net $net_name $x $y $taken]
  if {$leaf eq "NULL"} {
    error "post_cts: no register tree leaf of $net_name for $memory"
  }
  lappend taken [$leaf getName]
  set leaf_driver ""
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf_driver [$pin getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set iterms {}
  foreach entry $entries {
    set pin [lindex $entry 0]
    $pin connect $parent
    lappend iterms $pin
  }
  lappend buffered [list $memory $iterms [expr {$x / 1000.0 - 2.0}] [expr {$y / 1000.0}] [$parent getName]]
}

estimate_parasitics -placement
set memory_index 0
foreach entry $buffered {
  lassign $entry memory iterms x y parent
  # names hold brackets, so the pins are looked up literally
  set load_pins [lmap iterm $iterms {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -load_pins $load_pins -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -location [list $x $y] \
    -buffer_name memory_clock_buffer_$memory_index -net_name memory_clock_$memory_index
  foreach iterm $iterms {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match memory_clock_buffer_* [[$driver getInst] getName]]} {
      error "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock buffer of its own"
    }
  }
  puts "post_cts: $memory on [[[[[lindex $iterms 0] getNet] getFirstOutput] getInst] getName] from $parent"
  incr memory_index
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

set_propagated_clock [all_clocks]
set port_box [[lindex [[[ord::get_db_block] findBTerm cfg_clk] getBPins] 0] getBBox]
set root_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}] 2.0]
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
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
