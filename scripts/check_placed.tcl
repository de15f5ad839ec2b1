# libraries of both corners and the placed database, with the flow's settings
source $::env(FLOW_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(CHECK_ODB)

# the mode's constraints are read as sign-off reads them, with scan_en held
unset -nocomplain ::env(FLOW_SCAN_EN_FREE) ::env(FLOW_PORT_HOLD_MARGIN)
set block [ord::get_db_block]
set failures {}

# constraints of the mode, every name matched
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[string match {*WARNING*not found*} $line] || [string match {*WARNING*matches nothing*} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# every endpoint constrained
# In shift mode OpenSTA passes no clock through a gate whose SE is held at 1, so the gated
# registers have no clock there, and the mode skips this step.
if {$::env(CHECK_UNCONSTRAINED)} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {(\d+) unconstrained endpoint} $messages -> count]} {
    lappend failures "$count unconstrained endpoints"
  } elseif {[string trim $messages] ne ""} {
    lappend failures "check_setup reports: [string range [string trim $messages] 0 200]"
  }
}

# memories inside the core, fixed, on the grid, apart, and turned only by a mirror about the y axis
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macros in the database"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# every supply pin on its net, and every net joined to its grid
set loose 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "placed check [file tail $::env(CHECK_SDC)]: FAIL ([llength $failures] failures)"
  exit 1
}
puts "placed check [file tail $::env(CHECK_SDC)]: PASS"
