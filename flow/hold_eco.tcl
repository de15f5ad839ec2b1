# hold ECO on the routed database, ahead of the filler cells
# Hold repair after the tree leaves a few endpoints short (RSZ-0064), mostly memory address and data pins,
# whose 50 ps hold time meets a register next to them while the same pin ends a long setup path through a mux.
# Here each endpoint under HOLD_ECO_MARGIN at any corner, with extracted parasitics, gets delay buffers on the
# load pin of its short path nearest to the endpoint that has the setup slack for them. Only the new buffers
# are placed, and the router then mends the nets that changed.

namespace eval hold_eco {
  variable count 0
  variable changed_nets {}
}

proc hold_eco::extract {label} {
  set spef $::env(RESULTS_DIR)/5_2_route_$label.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc hold_eco::report {label} {
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts "hold eco, $label: worst hold slack at $corner $slack ps"
  }
}

# the load pin of a short path, nearest to its endpoint, whose setup slack takes the added delay
proc hold_eco::choose_pin {pins need} {
  for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || [string match *INF $setup]} {
      continue
    }
    # a buffer takes about twice as long at the slow corner as at the fast one
    if {$setup > 3.0 * $need + 20.0} {
      return $pin
    }
  }
  return ""
}

proc hold_eco::repair {margin cell step} {
  variable count
  variable changed_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # several paths an endpoint, so that every short branch into a mux is mended in one round
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 10 \
    -unique_paths_to_endpoint -sort_by_slack]
  # A slack query frees the paths, and so does an insertion: the paths are read out first, and every
  # choice is made before the first insertion.
  set short {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend short [list [expr {$margin - [get_property $path slack]}] $pins]
  }
  set path_count [llength $paths]
  set targets [dict create]
  set missed 0
  foreach entry $short {
    lassign $entry need pins
    set pin [choose_pin $pins $need]
    if {$pin eq ""} {
      incr missed
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $targets $iterm]} {
      dict set targets $iterm $need
    }
  }
  set inserted 0
  dict for {iterm need} $targets {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend changed_nets [[$iterm getNet] getName]
    # at the pin itself, which on a memory lies far from the instance's origin
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffers [expr {min(10, max(1, int(ceil($need / $step))))}]
    for {set i 0} {$i < $buffers} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name hold_eco_$count -net_name hold_eco_net_$count
      lappend changed_nets hold_eco_net_$count
      incr count
      incr inserted
    }
  }
  puts "hold eco: $path_count endpoints under $margin ps, $inserted buffers on [dict size $targets] pins, $missed without room"
  return $inserted
}

set_cmd_units -time ps
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
hold_eco::extract before
hold_eco::report "routed"

# every placed cell stays where it is
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}

global_route -start_incremental
set inserted [hold_eco::repair $::env(HOLD_ECO_MARGIN) $::env(HOLD_ECO_CELL) $::env(HOLD_ECO_STEP)]

if {$inserted > 0} {
  foreach inst $fixed {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $hold_eco::changed_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
  }
  global_connect
  hold_eco::extract after
  hold_eco::report "after the ECO"
} else {
  global_route -end_incremental
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
