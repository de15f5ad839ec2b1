# setup, hold, slew and capacitance on the routed database
# The flow repairs hold on estimated parasitics after the tree and after global routing, and a few
# endpoints can still fall below zero once the block is extracted (r08: one scan hop at -1.1 ps at the fast
# corner). Here the routed database is extracted, and if an endpoint is under ROUTE_HOLD_MARGIN, it gets
# delay buffers and the block is routed again, before the final report extracts it again. Setup, slew and
# capacitance misses are mended first by cells' SLVT twins, which change no wire.
source $::env(ECO_RECORD_TCL)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set margin $::env(ROUTE_HOLD_MARGIN)

# Extraction runs in a session of its own. After extract_parasitics in this session the router found
# 730,945 markers on ten nets (r09), so this session's wires are left as they were read.
# The constraints are read again on the extracted tree, without the flow's early input hold, so that each
# port budget counts from the register that sign-off picks. The written constraints keep the register of the
# tree stage, whose arrival was 4.6 ps off sign-off's at the fast corner (r09, scan_in[13]).
proc route_repair_extract {scratch} {
  write_db $scratch.odb
  set handle [open $scratch.tcl w]
  puts $handle "read_db $scratch.odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $scratch.spef"
  close $handle
  exec openroad -no_init -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
    $scratch.tcl > $scratch.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $scratch.spef
  }
  unset -nocomplain ::env(FLOW_PORT_HOLD_MARGIN)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

set scratch $::env(RESULTS_DIR)/6_1_repair
route_repair_extract $scratch
eco::report_slack "routed"

# slew and capacitance misses
proc route_repair_misses {path} {
  sta::redirect_file_begin $path
  report_check_types -max_slew -max_capacitance -violators -digits 1
  sta::redirect_file_end
  set handle [open $path]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

# The driver of each miss takes the SLVT flavor of its master, which has the same footprint and pins, so that
# no wire changes. In r10 a scan hop of 80 um behind an SDFHx1 reached 327 ps of slew at the slow corner
# against 320, and only a reroute of the whole block could have taken a buffer.
proc route_repair_mend {block report} {
  foreach name [route_repair_misses $report] {
    set cut [string last / $name]
    # the timer prints brackets that the database keeps escaped
    set inst_name [string range $name 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set output [[[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet] getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    # The flow bars SLVT registers, latches and clock gates, and the kit update bans them: such a driver keeps
    # its master, and its miss goes to the repair below. In r11 this swap gave the ECO a banned scan flop.
    set register 0
    foreach pattern {*DFF* *SDF* *DHL* *DLL* *ICG*} {
      if {[string match $pattern $master]} {
        set register 1
      }
    }
    if {$register} {
      eco::stamp "[$driver getName] ($master) is a register or clock gate and keeps its master for $name"
      continue
    }
    set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]]
    if {$faster ne "NULL" && [$faster getName] ne $master} {
      $driver swapMaster $faster
      eco::stamp "[$driver getName] from $master to [$faster getName] for $name"
    }
  }
  set misses [route_repair_misses $report]
  if {[llength $misses]} {
    eco::stamp "slew or capacitance misses left at [join $misses]"
  }
  return $misses
}

set misses [route_repair_mend $block $reports/route_repair_electrical.rpt]

# setup on the routed block
# The repairs before routing meet setup on estimated parasitics, and the extraction can read less. Each path
# under ROUTE_SETUP_MARGIN at a corner takes the SLVT twins of its slowest combinational stages, as at the ECO
# level: the twins keep footprint and pins, so no wire changes, and registers, latches, clock gates and hold
# buffers keep their masters. Hold is judged below, after the swaps.
source $::env(ECO_VT_SWAP_TCL)
proc route_repair_vt_swap {reports label access} {
  set vt_swaps [eco::vt_swap_setup $::env(ROUTE_SETUP_MARGIN) $::env(CORNERS)]
  set handle [open $reports/route_repair_vt_swaps.txt $access]
  foreach swap $vt_swaps {
    puts $handle [join $swap]
  }
  close $handle
  eco::stamp "[llength $vt_swaps] cells swapped from LVT to SLVT for setup under $::env(ROUTE_SETUP_MARGIN) ps"
  if {[llength $vt_swaps]} {
    eco::report_slack "$label, swapped"
  }
}
route_repair_vt_swap $reports routed w

set worst_hold 1e9
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
  set worst_hold [expr {min($worst_hold, [get_property [lindex $paths 0] slack])}]
}
if {$worst_hold >= $margin && [llength $misses] == 0} {
  eco::stamp [format "worst hold slack %.1f ps, no repair under the %s ps margin" $worst_hold $margin]
  file delete $scratch.spef $scratch.odb $scratch.tcl
  return
}

# The final stage does not get the route stage's layer settings. Without them the router took M1 and every
# layer above M7 for routing, and its first pass on ten nets found 1.6 million markers (r09).
set_routing_layers -signal $::env(ROUTE_REPAIR_SIGNAL_LAYERS) -clock $::env(ROUTE_REPAIR_CLOCK_LAYERS)

remove_fillers
eco::write_wiring $scratch.before.def
set placement_start [eco::placement]
set connections_start [eco::connections]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {[llength $misses]} {
  repair_design -verbose
}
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
set touched [eco::touched_nets $changes $connections_start $placement_start]

# nets whose pins had no access point in an earlier run
set access_nets $reports/route_repair_access_nets.txt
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
global_route -end_incremental
eco::report_changes $changes $placement_start {}

# every net is routed again from its guides, or only the touched nets and those that the router's markers
# name (see the ECO's routing script)
set ::eco::route_all [expr {!$::env(ROUTE_REPAIR_INCREMENTAL)}]
source $::env(ECO_ROUTE_TCL)
eco::write_wiring $scratch.after.def
eco::compare_wiring $scratch.before.def $scratch.after.def $reports/route_repair_rewired_nets.txt
file delete $scratch.before.def $scratch.after.def

# The new wiring is extracted once more. Its setup, slew and capacitance misses are mended as above, and hold
# is reported only, since another repair would route the block a third time.
route_repair_extract $scratch
eco::report_slack "rerouted"
route_repair_mend $block $reports/route_repair_electrical_rerouted.rpt
route_repair_vt_swap $reports rerouted a

filler_placement $::env(ROUTE_REPAIR_FILL_CELLS)
check_placement
global_connect
file delete $scratch.spef $scratch.odb $scratch.tcl
