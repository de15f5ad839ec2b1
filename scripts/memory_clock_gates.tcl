set label "memory clock gates"

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

foreach name {MEMORY_GATES_ODB MEMORY_GATES_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(MEMORY_GATES_ODB)
set expected_pins $::env(MEMORY_GATES_PINS)
if {![string is integer -strict $expected_pins]} {
  fail "pin count '$expected_pins' is not a number"
}
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $odb_file} message] || [$db getChip] eq "NULL"} {
  fail "cannot read a design from $odb_file"
}
set block [[$db getChip] getBlock]

# The gate must be an LVT ICG of drive 5 or more, because it drives the macro pin and its wire alone.
proc gate_master_ok {name} {
  return [expr {[regexp {^ICGx([0-9]+)(p[0-9]+)?(DC)?_ASAP7_75t_L$} $name -> drive] && $drive >= 5}]
}

# every clock pin of every macro, with the cell that drives its net
set misses {}
set rows {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set pins 0
  foreach pin_name {clk rclk wclk} {
    if {[$master findMTerm $pin_name] eq "NULL"} {
      continue
    }
    incr pins
    set pin [$inst getName]/$pin_name
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      lappend misses "$pin is on no net"
      lappend rows [list $pin - - -]
      continue
    }

    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength [$net getBTerms]] || [llength $drivers] != 1} {
      lappend misses "$pin is on [$net getName], which no single cell drives"
      lappend rows [list $pin - - -]
      continue
    }
    set gate [[lindex $drivers 0] getInst]
    set gate_master [[$gate getMaster] getName]
    set clock_net [$gate findITerm CLK]
    set clock_net [expr {$clock_net eq "NULL" || [$clock_net getNet] eq "NULL" ? "-" : [[$clock_net getNet] getName]}]
    lappend rows [list $pin [$gate getName] $gate_master $clock_net]
    if {![string match ICG* $gate_master]} {
      lappend misses "$pin is driven by [$gate getName] ($gate_master), not by a clock gate"
      continue
    }
    if {![gate_master_ok $gate_master]} {
      lappend misses "$pin is driven by [$gate getName] ($gate_master), which is not an LVT gate of drive 5 or more"
    }
    if {$clock_net eq "-"} {
      lappend misses "[$gate getName] has no clock"
    }
    lappend gate_pins([$gate getName]) $pin

    # antenna diodes on the gated net are not loads
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $gate || ($load eq $inst && [[$iterm getMTerm] getName] eq $pin_name)} {
        continue
      }
      if {[[$load getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend misses "[$gate getName] of $pin also drives [$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {!$pins} {
    lappend misses "[$inst getName] ([$master getName]) has no clock pin"
  }
}

foreach gate [array names gate_pins] {
  if {[llength $gate_pins($gate)] > 1} {
    lappend misses "$gate is shared by [join $gate_pins($gate) {, }]"
  }
}
if {!$macros} {
  lappend misses "no macro in [file tail $odb_file]"
} elseif {[llength $rows] != $expected_pins} {
  lappend misses "[llength $rows] macro clock pins, not $expected_pins"
}

puts [format "%-40s %-50s %-18s %s" pin gate master "gate clock net"]
foreach row [lsort -index 0 $rows] {
  puts [format "%-40s %-50s %-18s %s" {*}$row]
}
foreach miss $misses {
  puts "$label: $miss"
}
if {[llength $misses]} {
  fail "[llength $misses] misses over [llength $rows] clock pins of $macros macros"
}
puts "$label: PASS, [llength $rows] clock pins of $macros macros, each on a gate of its own"
