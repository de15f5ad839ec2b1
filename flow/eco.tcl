# flow settings and the frozen database
source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco/record.tcl
source [file dirname [info script]]/kit_replace.tcl

log_cmd read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_cmd_units -time ps
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

eco::stamp "frozen database read"
log_cmd remove_fillers
set placement_start [eco::placement]
set connections_start [eco::connections]
set wiring_start [eco::wiring]

# clock tree
# The flow's repair leaves clock nets alone. dont_touch keeps the tree's cells and its sinks as they are too,
# because a resized register has other clock pin shapes and grows into its locked neighbor. It is cleared
# again after repair, so that the database carries none.
set clock_nets {}
set clock_cells {}
set clock_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    } else {
      lappend clock_sinks [$iterm getInst]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set clock_sinks [lsort -unique $clock_sinks]
foreach inst [concat $clock_cells $clock_sinks] {
  $inst setDoNotTouch 1
}
eco::stamp "clock tree: [llength $clock_cells] cells, [llength $clock_sinks] sinks kept"

# window 1: replacement of the banned cells
log_cmd global_route -start_incremental
set replaced [kit_replace::replace_all $::env(ECO_BANNED)]
set kit_classes [dict create]
foreach name [dict get $replaced remastered] {
  dict set kit_classes $name re-mastered
}
foreach name [dict get $replaced created] {
  dict set kit_classes $name pair
}
foreach name [dict get $replaced removed] {
  dict set kit_classes $name pair
}
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
kit_replace::legalize $replaced
log_cmd global_route -end_incremental -congestion_report_file $reports/congestion_eco_replace.rpt

# parasitics of the updated kit
source $::env(ECO_SET_RC)
log_cmd estimate_parasitics -global_routing
eco::report_slack "after replacement, global routing"

# window 2: repair as the flow does it after global routing, with the banned masters as dont-use
log_cmd global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [dict keys [kit_replace::read_banned $::env(ECO_BANNED)]]
repair_design_helper
log_cmd estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold

# The tree's cells and sinks stay where they are, so that the tree keeps its places and wires.
set held {}
foreach inst [concat $clock_cells $clock_sinks] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [concat $clock_cells $clock_sinks] {
  $inst setDoNotTouch 0
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}
check_placement -verbose

set changes [eco::compare $placement_start [eco::placement]]
set touched [eco::touched_nets $changes $connections_start]

# nets whose pins had no access point in an earlier run
set access_nets $reports/eco_access_nets.txt
if {[file exists $access_nets]} {
  set handle [open $access_nets]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {[$block findNet $name] ne "NULL" && [lsearch -exact $touched $name] < 0} {
      lappend touched $name
    }
  }
  close $handle
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco::stamp "[llength $touched] nets touched, their wires destroyed"
log_cmd global_route -end_incremental -congestion_report_file $reports/congestion_eco_repair.rpt
log_cmd estimate_parasitics -global_routing
eco::report_slack "after repair, global routing"
eco::report_changes $changes $placement_start $kit_classes

source [file dirname [info script]]/eco/route.tcl

# nets whose wiring differs from the frozen database, the router's own rip-ups included
set wiring_end [eco::wiring]
set changed 0
dict for {name wire} $wiring_end {
  if {![dict exists $wiring_start $name] || [dict get $wiring_start $name] ne $wire} {
    incr changed
  }
}
eco::stamp "[llength $rerouted] nets routed by the ECO, $changed nets with new wiring"

# fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
