# OpenROAD's scan_replace fails on this kit and execute_dft_plan mixes clocks in a chain, so the flops are
# swapped and stitched here on the database. SE and SI stay open through global placement, because the
# placer's repair of a net that reaches every flop takes longer than the whole placement.

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive]} {
      # odb swaps only between masters of equal pins, so the scan flop is made anew under the same name
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $nets {
        if {$net ne "NULL"} {
          [$inst findITerm $pin] connect $net
        }
      }
      incr swapped
    } elseif {![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]]} {
      lappend refused "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $refused]} {
    utl::error FLW 922 "no scan flop for [llength $refused] registers, first [lrange $refused 0 4]"
  }
  utl::info FLW 923 "scan: $swapped flops swapped to SDFH"
}

# the clock port that reaches a clock pin through buffers, inverters and clock gates
proc scan_clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# a location order: up the west half of the strip and down the east half, so that both ends of
# the chain lie at the south edge beside the scan ports
proc scan_serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# location groups of at most size members: strips across x, each cut along y
proc scan_groups {members size} {
  set count [llength $members]
  set strips [expr {max(1, int(ceil(sqrt(double($count) / $size))))}]
  set sorted [lsort -real -index 1 $members]
  set groups {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set column [lsort -real -index 2 [lrange $sorted $first $last]]
    for {set start 0} {$start < [llength $column]} {incr start $size} {
      lappend groups [lrange $column $start [expr {$start + $size - 1}]]
    }
  }
  return $groups
}

proc scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set cfg_chains $::env(SCAN_CFG_CLK_CHAINS)
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set enable_master [$db findMaster BUFx4_ASAP7_75t_L]

  # scan flops by clock
  set flops(clk) {}
  set flops(cfg_clk) {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_of [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
      utl::error FLW 931 "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst $x $y]
  }

  # chains by strips of equal length, west to east
  set clk_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain ni $cfg_chains} {
      lappend clk_chains $chain
    }
  }
  foreach clock {clk cfg_clk} indices [list $clk_chains $cfg_chains] {
    set sorted [lsort -real -index 1 $flops($clock)]
    set count [llength $sorted]
    set strips [llength $indices]
    if {$count < $strips} {
      utl::error FLW 932 "$count $clock scan flops for $strips chains"
    }
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * $count / $strips}]
      set last [expr {($strip + 1) * $count / $strips - 1}]
      set members($clock,[lindex $indices $strip]) [scan_serpentine [lrange $sorted $first $last]]
    }
  }

  # scan enable tree by location, to every scan flop and clock gate
  set scan_enable [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} {
      set pin [$inst findITerm SE]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      lassign [$inst getLocation] x y
      lappend loads [list $pin $x $y]
    }
  }
  set level 0
  while {[llength $loads] > 16} {
    set next {}
    foreach group [scan_groups $loads 24] {
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set index [llength $next]
      set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
    incr level
  }
  foreach load $loads {
    [lindex $load 0] connect $scan_enable
  }
  utl::info FLW 934 "scan enable tree of $level levels"

  for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain in $cfg_chains ? "cfg_clk" : "clk"}]
    set order $members($clock,$chain)

    # scan input port, buffered
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $previous
    lassign [[$port getBBox] ll] port_x port_y
    $buffer setLocation $port_x [lindex [lindex $order 0] 2]
    $buffer setPlacementStatus PLACED

    # scan data through every flop of the chain
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # scan output port, taken off its tie and driven through a buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net ne "NULL"} {
      foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
          $pin disconnect
          scan_remove_idle [$pin getInst]
        }
      }
    } else {
      set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $port connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex [lindex $order end] 0] getLocation] last_x last_y
    $buffer setLocation $last_x $last_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 933 "scan chain $chain on $clock: [llength $order] flops"
  }
}

# a tie or port buffer left without loads once its scan output is rewired
proc scan_net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc scan_remove_idle {inst} {
  set outputs {}
  set inputs {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isOutputSignal]} {
      if {[scan_net_loads $net] > 0} {
        return
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[scan_net_loads $net] == 0} {
      set drivers [$net getITerms]
      odb::dbNet_destroy $net
      foreach pin $drivers {
        scan_remove_idle [$pin getInst]
      }
    }
  }
}
