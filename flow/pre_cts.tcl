# clock wires are estimated on M5, where the trees are routed
set_wire_rc -clock -layer M5

# memory clock gates
# Each memory clock pin has a gate of its own in the memory wrapper. The tree builder would put the gates'
# clock pins on a macro tree that arrives far from the registers, so each gate's CLK leaves the net here
# and joins the register tree one level above its nearest leaf after the tree is built. The macro pin
# stays on the gate's output.
global memory_gates
set memory_gates {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 951 "pre_cts: $pin_name is not driven by a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [$net getITerms]] != 2} {
      utl::error FLW 952 "pre_cts: the gate of $pin_name drives other loads"
    }
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 953 "pre_cts: [$gate getName] has no clock"
    }
    lappend memory_gates [list $gate $inst $iterm [$clock_net getName]]
    $clock_pin disconnect

    # beside the macro's pin edge, outside the macro
    lassign [$iterm getAvgXY] found x y
    set macro_box [$inst getBBox]
    set gate_width [[$gate getMaster] getWidth]
    set gate_height [[$gate getMaster] getHeight]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set gate_x [expr {[$macro_box xMin] - 2 * $dbu - $gate_width}]
    } else {
      set gate_x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    $gate setLocation $gate_x [expr {$y - $gate_height / 2}]
    $gate setPlacementStatus PLACED
  }
}
puts "pre_cts: [llength $memory_gates] memory clock gates taken off the tree"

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

set radius [expr {$::env(CLOCK_GATE_RADIUS) * $dbu}]
set gates {}
set memory_gate_names [lmap entry $memory_gates {[lindex $entry 0] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $memory_gate_names [$inst getName]] < 0} {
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
