# scan chains ordered by clock arrival once the tree is built
# Chains are stitched by location before the tree exists, so a hop between two leaves can launch early and
# capture late, and every such hop took hold buffers (4,122 of them in r07). Each chain keeps its flops and
# ports, and its flops are put in order of falling leaf arrival, each leaf's flops in a nearest-neighbour
# walk. A hop inside a leaf then sees almost no skew, and a hop between leaves captures on a leaf that
# arrives no later than the launching one.

namespace eval scan_order {
  variable removed 0
}

proc scan_order::is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_order::is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc scan_order::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the next scan input or scan output buffer on a net, through plain buffers
proc scan_order::next_stop {net chain} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[$inst getName] eq "scan_out_buffer_$chain"} {
        lappend found $iterm
      } elseif {[is_buffer $inst] && ![string match scan_* [$inst getName]]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $found
}

# flops of a chain in shift order
proc scan_order::trace {chain} {
  set block [ord::get_db_block]
  set start [$block findInst "scan_in_buffer_$chain"]
  if {$start eq "NULL"} {
    utl::error FLW 941 "scan order: no scan_in_buffer_$chain"
  }
  set net [[output_of $start] getNet]
  set flops {}
  while {1} {
    set stops [next_stop $net $chain]
    if {[llength $stops] != 1} {
      utl::error FLW 942 "scan order: chain $chain has [llength $stops] next stops after [llength $flops] flops"
    }
    set stop [lindex $stops 0]
    set inst [$stop getInst]
    if {[$inst getName] eq "scan_out_buffer_$chain"} {
      return $flops
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 943 "scan order: [$inst getName] has no QN net"
    }
  }
}

proc scan_order::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaves by falling mean arrival, each walked from the end of the one before
proc scan_order::arrange {flops} {
  set leaves [dict create]
  foreach inst $flops {
    set clock [$inst findITerm CLK]
    set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || [string match *INF $arrival]} {
      set arrival 0
    }
    dict lappend leaves [[$clock getNet] getName] [list $inst $arrival]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend groups [list [expr {$sum / [llength $members]}] [lmap member $members {lindex $member 0}]]
  }
  set order {}
  set here [center [lindex $flops 0]]
  foreach group [lsort -real -decreasing -index 0 $groups] {
    set left [lindex $group 1]
    while {[llength $left]} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach inst $left {
        lassign [center $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set here [center $inst]
    }
  }
  return $order
}

# a buffer left without loads after the rewiring, with its output net
proc scan_order::remove_idle {net} {
  variable removed
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![is_buffer $driver] || [string match scan_* [$driver getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  remove_idle $input
}

proc scan_order::rewire {chain order} {
  set block [ord::get_db_block]
  set previous [[output_of [$block findInst "scan_in_buffer_$chain"]] getNet]
  set old_nets {}
  foreach inst $order {
    set pin [$inst findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set pin [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  lappend old_nets [$pin getNet]
  $pin disconnect
  $pin connect $previous
  foreach net [lsort -unique $old_nets] {
    remove_idle $net
  }
}

proc scan_order::run {chains} {
  variable removed
  set total 0
  set before 0
  set after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [trace $chain]
    set order [arrange $flops]
    foreach {list name} [list $flops before $order after] {
      set hops 0
      for {set index 1} {$index < [llength $list]} {incr index} {
        set one [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]
        set two [[[lindex $list $index] findITerm CLK] getNet]
        if {$one ne $two} {
          incr hops
        }
      }
      incr $name $hops
    }
    rewire $chain $order
    set check [trace $chain]
    if {[llength $check] != [llength $flops] || [lsort $check] ne [lsort $flops]} {
      utl::error FLW 944 "scan order: chain $chain changed its flops"
    }
    incr total [llength $flops]
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      incr count
    }
  }
  if {$count != $total} {
    utl::error FLW 945 "scan order: $total flops in chains, $count scan flops in the block"
  }
  utl::info FLW 946 "scan order: $total flops in $chains chains, hops between leaves $before before and $after after, $removed idle buffers removed"
}

# the clock gate whose tree clocks a pin, or the clock port
proc scan_order::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return "cell [$inst getName]"
    }
    set net [$input getNet]
  }
  return ""
}

# lockup latches on hops out of a gate's tree
# A hop from a flop behind a clock gate's region tree to a flop on another subtree launches and captures on
# clocks that the tree balances only roughly, and the routed arrivals can differ from the estimate by 30 ps
# (r14: +4.6 ps of hold at FF on such a hop). A latch on the launch clock, transparent while it is low, holds
# the bit for half a cycle after the launch edge, so the hop's hold no longer rests on that skew.
proc scan_order::lockups {chains} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 947 "scan order: no DLLx1_ASAP7_75t_L master"
  }
  set count 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [trace $chain]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set launch [lindex $flops [expr {$index - 1}]]
      set capture [lindex $flops $index]
      set launch_root [clock_root [$launch findITerm CLK]]
      if {[lindex $launch_root 0] ne "gate"} {
        continue
      }
      if {[clock_root [$capture findITerm CLK]] eq $launch_root} {
        continue
      }
      set latch [odb::dbInst_create $block $master scan_lockup_$count]
      set net [odb::dbNet_create $block scan_lockup_net_$count]
      set scan_input [$capture findITerm SI]
      [$latch findITerm D] connect [$scan_input getNet]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      $scan_input disconnect
      $scan_input connect $net
      [$latch findITerm Q] connect $net
      set box [$launch getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  utl::info FLW 948 "scan order: $count lockup latches on hops out of a clock gate's tree"
}
