# hold repair on the routed database
# The flow repairs hold on estimated parasitics after the tree and after global routing, and a few
# endpoints can still fall below zero once the block is extracted (r08: one scan hop at -1.1 ps at the fast
# corner). Here the routed database is extracted, and if an endpoint is under ROUTE_HOLD_MARGIN, it gets
# delay buffers and the block is routed again, before the final report extracts it again.
source $::env(ECO_RECORD_TCL)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set margin $::env(ROUTE_HOLD_MARGIN)

# Extraction runs in a session of its own. After extract_parasitics in this session the router found
# 730,945 markers on ten nets (r09), so this session's wires are left as they were read.
set scratch $::env(RESULTS_DIR)/6_1_repair
set spef $scratch.spef
write_db $scratch.odb
set handle [open $scratch.tcl w]
puts $handle "read_db $scratch.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $handle "write_spef $spef"
close $handle
exec openroad -no_init -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] $scratch.tcl > $scratch.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# The constraints are read again on the extracted tree, without the flow's early input hold, so that each
# port budget counts from the register that sign-off picks. The written constraints keep the register of the
# tree stage, whose arrival was 4.6 ps off sign-off's at the fast corner (r09, scan_in[13]).
unset -nocomplain ::env(FLOW_PORT_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
eco::report_slack "routed"

set worst_hold 1e9
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
  set worst_hold [expr {min($worst_hold, [get_property [lindex $paths 0] slack])}]
}
if {$worst_hold >= $margin} {
  eco::stamp [format "worst hold slack %.1f ps, no repair under the %s ps margin" $worst_hold $margin]
  file delete $spef $scratch.odb $scratch.tcl
  return
}

# The final stage does not get the route stage's layer settings. Without them the router took M1 and every
# layer above M7 for routing, and its first pass on ten nets found 1.6 million markers (r09).
set_routing_layers -signal $::env(ROUTE_REPAIR_SIGNAL_LAYERS) -clock $::env(ROUTE_REPAIR_CLOCK_LAYERS)

remove_fillers
set placement_start [eco::placement]
set connections_start [eco::connections]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose

# The clock tree's cells and sinks stay in place. With every other cell locked too the legalizer left the
# new buffer on a locked cell (DPL-0033), so their neighbours may move, and their nets count as touched.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changes [eco::compare $placement_start [eco::placement]]
set touched [eco::touched_nets $changes $connections_start]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco::stamp "[llength $touched] nets touched, their wires destroyed"
global_route -end_incremental
eco::report_changes $changes $placement_start {}

# every net is routed again from its guides (see the ECO's routing script for why)
set access_nets $reports/route_repair_access_nets.txt
set ::eco::route_all 1
source $::env(ECO_ROUTE_TCL)

filler_placement $::env(ROUTE_REPAIR_FILL_CELLS)
check_placement
global_connect
file delete $spef $scratch.odb $scratch.tcl
