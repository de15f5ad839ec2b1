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
file mkdir $output

# each chain traced back from its scan output to its scan input
# The trace passes buffers and inverters, which the flow may put on a scan net for hold.
set lengths {}
set total 0
set order_file [open $output/chain_order.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set inverters 0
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
  puts $order_file "$chain [join [lreverse $flops]]"
  lappend lengths [list $chain [llength $flops] $inverters]
  incr total [llength $flops]
  puts "scan chain $chain: [llength $flops] flops, $inverters inverters"
}
close $order_file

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
