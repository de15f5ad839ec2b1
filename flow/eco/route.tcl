# Only the touched nets keep their guides. In a new session detailed_route routes every net that has a guide
# again, over its own wires (r06's hold ECO: 1.9 million markers in the first pass). The other nets' guides
# are put back once routing is done.
# With ::eco::route_all set, every signal net loses its wires instead and keeps its guides, and the router
# routes the block again from the guides, as in the route stage. On the routed block the router's first pass
# over the touched nets alone left 303 markers in the untouched wiring (r09) and 773 (r07e), and later passes
# did not clear them.
set keep [dict create]
foreach name $touched {
  dict set keep $name 1
}
set saved_guides [dict create]
if {[info exists ::eco::route_all] && $::eco::route_all} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0 && ![dict exists $keep [$net getName]]} {
      error "eco: [$net getName] is routed but has no guide to route it again"
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  eco::stamp "wires of $destroyed nets destroyed, every guide kept"
  set touched {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
      continue
    }
    set saved {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved_guides [$net getName] $saved
    $net clearGuides
  }
}

proc eco::restore_guides {net saved} {
  foreach entry $saved {
    lassign $entry layer via_layer x0 y0 x1 y1 congested jumper on_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $on_term
  }
}

# the flow's arguments
set route_args [list -output_drc $reports/5_route_drc.rpt]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5

# An untouched net can stop the router with a pin that has no access point (DRT-1231). Such a net loses its
# wire, gets its guides back and is routed in the next attempt.
set rerouted $touched
for {set attempt 1} {1} {incr attempt} {
  set route_log $reports/eco_route_$attempt.log
  eco::stamp "detailed routing, attempt $attempt, [llength $rerouted] nets with guides"
  utl::teeFileBegin $route_log
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set handle [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  set added {}
  foreach {line pin} $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: detailed_route stopped on $pin, which is not in the database: $message"
    }
    set net [$iterm getNet]
    if {[dict exists $saved_guides [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      eco::restore_guides $net [dict get $saved_guides [$net getName]]
      dict unset saved_guides [$net getName]
      lappend added [$net getName]
    }
  }
  if {[llength $added] == 0 || $attempt >= 3} {
    error "eco: detailed_route failed in attempt $attempt: $message"
  }
  eco::stamp "pins without access point on [llength $added] untouched nets: [join $added]"
  set handle [open $access_nets a]
  puts $handle [join $added "\n"]
  close $handle
  lappend rerouted {*}$added
}

# antennas as the flow repairs them
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 1
  if {[repair_antennas]} {
    log_cmd detailed_route {*}$route_args
  }
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr antenna_rounds
  }
}
check_antennas -report_file $reports/drt_antennas.log

dict for {name saved} $saved_guides {
  eco::restore_guides [$block findNet $name] $saved
}
eco::stamp "[llength $rerouted] nets rerouted, guides of [dict size $saved_guides] others put back"
