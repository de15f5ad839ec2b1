# flow settings and the frozen database
source $::env(ECO_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco/record.tcl
source [file dirname [info script]]/eco/vt_swap.tcl
source [file dirname [info script]]/kit_replace.tcl

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

# The frozen database extracted with the updated kit's rules, in a session of its own (an extraction in the
# routing session left the router with 730,945 markers in r09).
set spef $results/frozen_scaled.spef
set handle [open $results/extract.tcl w]
puts $handle "read_db $::env(ECO_START)"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)"
puts $handle "write_spef $spef"
close $handle
exec openroad -no_init -exit -threads $::env(ECO_THREADS) $results/extract.tcl > $results/extract.log 2>@1

log_cmd read_db $::env(ECO_START)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# the constraints as sign-off reads them, with scan_en free as in the flow, each port budget counted from
# the register picked on this tree
unset -nocomplain ::env(FLOW_PORT_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_cmd_units -time ps
set block [ord::get_db_block]

eco::stamp "frozen database read"
eco::report_slack "frozen, updated kit's extraction"
log_cmd remove_fillers
set placement_start [eco::placement]
set connections_start [eco::connections]
eco::write_wiring $results/frozen_wiring.def

# clock tree
# The flow's repair leaves clock nets alone, and dont_touch on the clock nets keeps it so. The registers keep
# their masters by dont_use on every sequential master in window 2, because a resized register has other clock
# pin shapes and grows into its locked neighbor. dont_touch on the sinks themselves stopped repair_design on a
# data net that ends at a scan input (RSZ-3006, r09e). The clock nets' dont_touch is cleared again after
# repair, so that the database carries none.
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

# Window 2 runs when a cell was replaced, or when the extraction shows a setup or hold miss under the ECO's
# margins at a corner once the Vt swaps are in. Any repair routes the block again. On r07 the
# global-routing estimate with the scaled layer RC read setup 20 ps worse at the slow corner than the scaled
# extraction did (-13.0 against +6.7 ps), so the misses are judged on the extraction.
# masters of the tree's cells and sinks after replacement, which repair must keep
set clock_masters [dict create]
foreach inst [concat $clock_cells $clock_sinks] {
  dict set clock_masters [$inst getName] [[$inst getMaster] getName]
}

# setup margin by same-footprint Vt swaps first, which move no wire
set vt_swaps [eco::vt_swap_setup $::env(ECO_VT_SETUP_MARGIN) $::env(CORNERS)]
set handle [open $reports/eco_vt_swaps.txt w]
foreach swap $vt_swaps {
  puts $handle [join $swap "  "]
}
close $handle
eco::stamp "[llength $vt_swaps] cells swapped from LVT to SLVT for setup"

set replaced_count [expr {[llength [dict get $replaced remastered]] + [llength [dict get $replaced created]] \
  + [llength [dict get $replaced removed]]}]
set setup_misses {}
set hold_misses {}
foreach corner $::env(CORNERS) {
  foreach {delay limit kind} [list max $::env(ECO_SETUP_MARGIN) setup min $::env(ECO_HOLD_MARGIN) hold] {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "eco: no $delay path at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $limit} {
      lappend ${kind}_misses [format "%s %s %.1f ps under %s" $corner $kind $slack $limit]
    }
  }
}
sta::redirect_file_begin $reports/eco_electrical.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
set handle [open $reports/eco_electrical.rpt]
set electrical [regexp -all -line {\(VIOLATED\)\s*$} [read $handle]]
close $handle
set misses [concat $setup_misses $hold_misses]
if {$electrical > 0} {
  lappend misses "$electrical slew or capacitance misses"
}
set window2 [expr {$replaced_count > 0 || [llength $misses] > 0}]
if {$window2} {
  eco::stamp "window 2 runs: $replaced_count cells replaced; [join $misses {; }]"
} else {
  eco::stamp "window 2 skipped: no cell replaced, setup and hold met on the updated kit's extraction"
}

log_cmd global_route -start_incremental
if {$window2} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [dict keys [kit_replace::read_banned $::env(ECO_BANNED)]]
  set_dont_use {*DFF* *SDF* *DHL* *DLL* *ICG*}

  # Hold is repaired on the extraction, as the final stage repairs the routed block. On r12's database the
  # global-routing estimate read the fast corner's worst hold at 18.1 ps where the extraction read 4.8 ps.
  if {[llength $hold_misses]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
  }

  # setup, slew and capacitance as the flow repairs them after global routing, with the updated kit's layer RC
  if {$replaced_count > 0 || [llength $setup_misses] || $electrical > 0} {
    source $::env(ECO_SET_RC)
    log_cmd estimate_parasitics -global_routing
    eco::report_slack "after replacement, global routing"
    repair_design_helper
    log_cmd estimate_parasitics -global_routing
    repair_timing_helper -setup
  }
}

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
dict for {name master} $clock_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: the clock tree's $name is no longer a $master"
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}
check_placement -verbose

set changes [eco::compare $placement_start [eco::placement]]
set touched [eco::touched_nets $changes $connections_start $placement_start]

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
eco::report_changes $changes $placement_start $kit_classes

# every net is routed again from its guides, or only the touched nets and those that the router's markers
# name (see the routing script)
if {[llength $touched] > 0} {
  log_cmd estimate_parasitics -global_routing
  eco::report_slack "after repair, global routing"
  set ::eco::route_all [expr {!$::env(ECO_ROUTE_INCREMENTAL)}]
  source [file dirname [info script]]/eco/route.tcl
} else {
  set rerouted {}
  eco::stamp "no net touched, detailed routing skipped"
}

# nets whose wiring differs from the frozen database, the router's own rip-ups included
eco::write_wiring $results/eco_wiring.def
eco::stamp "[llength $rerouted] nets routed by the ECO"
eco::compare_wiring $results/frozen_wiring.def $results/eco_wiring.def $reports/eco_rewired_nets.txt
file delete $results/frozen_wiring.def $results/eco_wiring.def

# fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
