proc fail {message} {
  puts "scan netlist: FAIL, $message"
  exit 1
}

# the port or the cell output that drives a net
proc driver_of {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [list pin $pin]
    }
  }
  return {}
}

# the clock gate whose tree clocks a pin, or the clock port, through buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind what
    if {$kind eq "port"} {
      return "port $what"
    }
    set inst [$what getInst]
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

set results build/hdr_to_sdr/results/asap7/hdr_to_sdr/base
set odb_file [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "$results/6_final.odb"}]
set output $::env(SCAN_OUTPUT)
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  fail "$odb_file: $message"
}
set block [ord::get_db_block]
set chains 16
set lockups_required [expr {[info exists ::env(SCAN_LOCKUPS)] ? $::env(SCAN_LOCKUPS) : 1}]
file mkdir $output

# each chain traced back from its scan output to its scan input
# The trace passes buffers and inverters, which the flow may put on a scan net for hold, and lockup latches.
set lengths {}
set total 0
set latch_total 0
set order_file [open $output/chain_order.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set inverters 0
  set latches 0
  set pending ""
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "chain $chain: net [$net getName] has no driver"
    }
    lassign $driver kind what
    if {$kind eq "port"} {
      if {$what ne "scan_in\[$chain\]"} {
        fail "chain $chain starts at $what"
      }
      if {$pending ne ""} {
        fail "chain $chain: lockup latch $pending follows no flop"
      }
      break
    }
    set inst [$what getInst]
    set master [[$inst getMaster] getName]
    if {[info exists seen([$inst getName])]} {
      fail "chain $chain passes [$inst getName] twice"
    }
    set seen([$inst getName]) $chain
    if {[string match SDFH* $master]} {
      lappend flops [$inst getName]
      set input SI
      if {$pending ne ""} {
        set latch_of([lindex $flops end-1]) $pending
        set pending ""
      }
    } elseif {[string match scan_lockup_* [$inst getName]] && [regexp {^DLLx[0-9]+_ASAP7_75t_L$} $master]} {
      if {![llength $flops]} {
        fail "chain $chain: lockup latch [$inst getName] captures into no flop"
      }
      if {$pending ne ""} {
        fail "chain $chain: lockup latches $pending and [$inst getName] on one hop"
      }
      set pending [$inst getName]
      incr latches
      set input D
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
    } elseif {[string match INV* $master]} {
      incr inverters
      set input A
    } else {
      fail "chain $chain passes [$inst getName] ($master)"
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: $input of [$inst getName] is open"
    }
  }
  if {![llength $flops]} {
    fail "chain $chain has no scan flop"
  }
  set flops [lreverse $flops]
  set chain_flops($chain) $flops
  puts $order_file "$chain [join $flops]"
  lappend lengths [list $chain [llength $flops] $inverters]
  incr total [llength $flops]
  incr latch_total $latches
  puts "scan chain $chain: [llength $flops] flops, $inverters inverters, $latches lockup latches"
}
close $order_file

# a lockup latch on every hop out of a clock gate's tree, and on no other
# A hop needs one when its launch flop is clocked from a gate and its capture flop from another root.
# The latch is transparent while the launch clock is low, so it takes the launch flop's own clock net.
set needed 0
set misses {}
foreach chain [lsort -integer [array names chain_flops]] {
  set flops $chain_flops($chain)
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set launch [$block findInst [lindex $flops [expr {$index - 1}]]]
    set capture [$block findInst [lindex $flops $index]]
    set launch_clock [$launch findITerm CLK]
    set launch_root [clock_root $launch_clock]
    set latch [expr {[info exists latch_of([$capture getName])] ? $latch_of([$capture getName]) : ""}]
    set need [expr {[lindex $launch_root 0] eq "gate" && [clock_root [$capture findITerm CLK]] ne $launch_root}]
    incr needed $need
    if {$need && $latch eq ""} {
      lappend misses "[$launch getName] to [$capture getName] (chain $chain) has no lockup latch"
    } elseif {!$need && $latch ne ""} {
      lappend misses "$latch is on [$launch getName] to [$capture getName] (chain $chain), a hop that needs none"
    } elseif {$latch ne "" && [[[$block findInst $latch] findITerm CLK] getNet] ne [$launch_clock getNet]} {
      lappend misses "$latch is not clocked from the clock net of [$launch getName]"
    }
  }
}
puts "scan lockup latches: $latch_total, on $needed hops out of a clock gate's tree"
if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "scan lockup latches: $miss"
  }
  if {$lockups_required} {
    fail "[llength $misses] hops with a missing or misplaced lockup latch"
  }
  puts "scan lockup latches: [llength $misses] hops not as the flow places them, not checked on this database"
}

# every scan flop on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan chains: $total of $scan_flops scan flops"
if {$total != $scan_flops} {
  fail "[expr {$scan_flops - $total}] scan flops are on no chain"
}

set lengths_file [open $output/chain_lengths.txt w]
foreach entry $lengths {
  puts $lengths_file $entry
}
close $lengths_file

# netlist without fill, decap and taps, which have no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/netlist.v
puts "scan netlist: [file normalize $output/netlist.v]"
