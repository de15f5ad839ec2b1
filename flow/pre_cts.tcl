# clock wires are estimated on M5, where the trees are routed
set_wire_rc -clock -layer M5

# memory clock pins
# The tree builder puts the memories on a macro tree that arrives far from the registers, so their clock
# pins leave the net here and join the register tree's nearest leaf after it is built.
global memory_clock_pins
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lappend memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $memory_clock_pins] memory clock pins taken off the tree"

# clock gates split by region
# The placer puts a clock gate next to its enable logic, and some gates clock registers spread over most of the
# block, so their subtrees start with long wires and their far leaves arrive last. The sinks of each gate are
# split into regions of at most CLOCK_GATE_RADIUS um around their middle, by k-means. The gate moves to the
# middle of its largest region, and a copy of it, on the same clock, enable and test enable, clocks each other
# region from that region's middle. The rows are legalized again afterwards.
proc sink_regions {points radius} {
  set count [llength $points]
  for {set regions 1} {$regions <= 6} {incr regions} {
    # farthest-point seeds, then ten rounds of k-means
    set centers [list [lindex $points 0]]
    while {[llength $centers] < $regions} {
      set best_point ""
      set best_distance -1
      foreach point $points {
        set nearest 1e18
        foreach center $centers {
          set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1]))}]
        }
        if {$nearest > $best_distance} {
          set best_distance $nearest
          set best_point $point
        }
      }
      lappend centers $best_point
    }
    for {set round 0} {$round < 10} {incr round} {
      set members [lrepeat $regions {}]
      set index 0
      foreach point $points {
        set nearest 1e18
        set chosen 0
        for {set k 0} {$k < $regions} {incr k} {
          set center [lindex $centers $k]
          set distance [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
          if {$distance < $nearest} {
            set nearest $distance
            set chosen $k
          }
        }
        lset members $chosen [concat [lindex $members $chosen] $index]
        incr index
      }
      set centers {}
      foreach group $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $group {
          set sum_x [expr {$sum_x + [lindex $points $member 0]}]
          set sum_y [expr {$sum_y + [lindex $points $member 1]}]
        }
        set size [expr {max(1, [llength $group])}]
        lappend centers [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
      }
    }
    set widest 0
    for {set k 0} {$k < $regions} {incr k} {
      set center [lindex $centers $k]
      foreach member [lindex $members $k] {
        set point [lindex $points $member]
        set widest [expr {max($widest, abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1]))}]
      }
    }
    if {$widest <= $radius} {
      break
    }
  }
  return [list $centers $members]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(CLOCK_GATE_RADIUS) * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks $iterm
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [sink_regions $points $radius] centers members

  # the gate keeps its largest region
  set largest 0
  for {set k 1} {$k < [llength $members]} {incr k} {
    if {[llength [lindex $members $k]] > [llength [lindex $members $largest]]} {
      set largest $k
    }
  }
  set box [$inst getBBox]
  set half_x [expr {[$box getDX] / 2.0}]
  set half_y [expr {[$box getDY] / 2.0}]
  for {set k 0} {$k < [llength $members]} {incr k} {
    lassign [lindex $centers $k] x y
    set gate $inst
    if {$k != $largest} {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_region$k"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set region_net [odb::dbNet_create $block "[$net getName]_region$k"]
      [$gate findITerm GCLK] connect $region_net
      foreach member [lindex $members $k] {
        set iterm [lindex $sinks $member]
        $iterm disconnect
        $iterm connect $region_net
      }
      incr copies
    }
    $gate setLocation [expr {round($x - $half_x)}] [expr {round($y - $half_y)}]
    $gate setPlacementStatus PLACED
  }
  puts "pre_cts: [$inst getName] clocks [llength $sinks] sinks in [llength $members] regions"
}
global_connect
puts "pre_cts: [llength $gates] clock gates placed, $copies copies for far regions"
detailed_placement
