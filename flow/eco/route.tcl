# Only the nets being routed keep their guides. In a new session detailed_route routes every net that has a
# guide again, over its own wires (r06's hold ECO: 1.9 million markers in the first pass). Every other net's
# guides are saved and put back once routing is done.
# With ::eco::route_all set, every signal net loses its wires instead and keeps its guides, and the router
# routes the block again from the guides, as in the route stage.
# On the routed block the router's passes over the touched nets alone left 303 markers in untouched wiring
# (r09) and 773 (r07e), and later passes did not clear them, because a net without guides is never ripped up.
# So each net that a marker names loses its wire, gets its guides back and is routed in another attempt, as
# is the net of a pin without access point (DRT-1231). If markers remain after four attempts, the block is
# routed again from every guide.
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set saved_guides [$net getName] $saved
}

proc eco::restore_guides {net saved} {
  $net clearGuides
  foreach entry $saved {
    lassign $entry layer via_layer x0 y0 x1 y1 congested jumper on_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $on_term
  }
}

# Only the given nets keep guides, and those lose their wires. The others also lose their non-default rule
# until routing is done: on r12's database every one of the 283 markers left in kept wiring named a clock net,
# whose wires near the supply rails and pins met the default spacing but not the rule's double spacing
# once the router read them as wiring of its own (r13).
proc eco::route_set {names saved_guides} {
  set block [ord::get_db_block]
  set routing [dict create]
  foreach name $names {
    dict set routing $name 1
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[dict exists $routing [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[llength [$net getGuides]] == 0} {
        if {![dict exists $saved_guides [$net getName]] || [llength [dict get $saved_guides [$net getName]]] == 0} {
          error "eco: [$net getName] has no guide to route it by"
        }
        eco::restore_guides $net [dict get $saved_guides [$net getName]]
      }
      if {[dict exists $::eco::rules [$net getName]]} {
        $net setNonDefaultRule [dict get $::eco::rules [$net getName]]
        dict unset ::eco::rules [$net getName]
      }
    } else {
      if {[llength [$net getGuides]]} {
        $net clearGuides
      }
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && $rule ne ""} {
        dict set ::eco::rules [$net getName] $rule
        $net setNonDefaultRule NULL
      }
    }
  }
}
set ::eco::rules [dict create]

# markers of the router's report, each as its type, layer, box and sources
proc eco::read_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set handle [open $report]
  set type ""
  set sources {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
      set sources [string trim $list]
    } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer [list $x0 $y0 $x1 $y1] $sources]
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "eco: unread line in $report: $line"
    }
  }
  close $handle
  return $markers
}

# Each marker is counted by what it names: a net being routed in this attempt, a net kept as it was, a cell
# added, moved or re-mastered by the repair (or within 1 um of one), and supply nets.
proc eco::classify_markers {markers routed changed_boxes} {
  set counts [dict create]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach marker $markers {
    lassign $marker type layer box sources
    set kinds {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net isSpecial]} {
          lappend kinds supply
        } elseif {[dict exists $routed $name]} {
          lappend kinds routed
        } else {
          lappend kinds kept
        }
      } elseif {[regexp {^inst:} $source]} {
        lappend kinds cell
      } else {
        lappend kinds [lindex [split $source :] 0]
      }
    }
    lassign $box x0 y0 x1 y1
    set near 0
    foreach changed $changed_boxes {
      lassign $changed cx0 cy0 cx1 cy1
      if {$x1 * $dbu >= $cx0 - $dbu && $x0 * $dbu <= $cx1 + $dbu && $y1 * $dbu >= $cy0 - $dbu && $y0 * $dbu <= $cy1 + $dbu} {
        set near 1
        break
      }
    }
    dict incr counts "[join [lsort -unique $kinds] +], [expr {$near ? {near a changed cell} : {away from changes}}]"
  }
  return $counts
}

# non-supply nets named by markers, and those of cells named by markers that name no such net
proc eco::marker_nets {markers} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach marker $markers {
    set found 0
    set cells {}
    foreach source [lindex $marker 3] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set names $name 1
          set found 1
        }
      } elseif {[regexp {^inst:(.*)$} $source -> name]} {
        lappend cells $name
      }
    }
    if {!$found} {
      foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set names [$net getName] 1
          }
        }
      }
    }
  }
  return [dict keys $names]
}

# the flow's arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5

set changed_boxes {}
foreach kind {added moved remastered} {
  foreach name [dict get $changes $kind] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

if {[info exists ::eco::route_all] && $::eco::route_all} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr destroyed
    }
  }
  set routing [dict keys $saved_guides]
  eco::route_set $routing $saved_guides
  eco::stamp "wires of $destroyed nets destroyed, every guide kept"
} else {
  set routing $touched
  eco::route_set $routing $saved_guides
}

set rerouted [dict create]
set routing_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  set route_log $reports/eco_route_$attempt.log
  set drc_report $reports/eco_route_drc_$attempt.rpt
  file delete $drc_report
  set attempt_start [clock seconds]
  foreach name $routing {
    dict set rerouted $name 1
  }
  eco::stamp "detailed routing, attempt $attempt, [llength $routing] nets with guides"
  utl::teeFileBegin $route_log
  set failed [catch {log_cmd detailed_route -output_drc $drc_report {*}$route_args} message]
  utl::teeFileEnd
  set handle [open $route_log]
  set log [read $handle]
  close $handle
  set passes [regexp -all -inline {Number of violations = (\d+)} $log]
  set counts {}
  foreach {line count} $passes {
    lappend counts $count
  }
  eco::stamp "attempt $attempt: [expr {[clock seconds] - $attempt_start}] s, markers after each pass: [join $counts {, }]"

  # pins without access point
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    set added {}
    foreach {line pin} $pins {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: detailed_route stopped on $pin, which is not in the database: $message"
      }
      lappend added [[$iterm getNet] getName]
    }
    set added [lsort -unique $added]
    if {[llength $added] == 0 || $attempt >= 6} {
      error "eco: detailed_route failed in attempt $attempt: $message"
    }
    eco::stamp "pins without access point on [llength $added] nets: [join $added]"
    set handle [open $access_nets a]
    puts $handle [join $added "\n"]
    close $handle
    set routing [lsort -unique [concat $routing $added]]
    eco::route_set $routing $saved_guides
    continue
  }

  set markers [eco::read_markers $drc_report]
  set last [expr {[llength $counts] ? [lindex $counts end] : 0}]
  if {[llength $markers] != $last} {
    error "eco: $drc_report holds [llength $markers] markers where the router counted $last"
  }
  if {[llength $markers] == 0} {
    break
  }
  set routed_now [dict create]
  foreach name $routing {
    dict set routed_now $name 1
  }
  dict for {kind count} [eco::classify_markers $markers $routed_now $changed_boxes] {
    eco::stamp "attempt $attempt markers: $count on $kind"
  }
  if {[info exists ::eco::route_all] && $::eco::route_all} {
    error "eco: [llength $markers] markers left after routing every net from its guides"
  }
  set named [eco::marker_nets $markers]
  if {[llength $named] == 0} {
    error "eco: [llength $markers] markers name no signal net"
  }
  if {$attempt >= 4} {
    eco::stamp "[llength $markers] markers left after $attempt attempts, every net is routed again from its guides"
    set ::eco::route_all 1
    set routing [dict keys $saved_guides]
  } else {
    set kept 0
    foreach name $named {
      if {![dict exists $rerouted $name]} {
        incr kept
      }
    }
    eco::stamp "[llength $named] nets named by markers ($kept of them not routed before) lose their wires"
    set routing $named
  }
  eco::route_set $routing $saved_guides
}
eco::stamp "detailed routing of the repair: [expr {[clock seconds] - $routing_start}] s in $attempt attempts"
set rerouted [dict keys $rerouted]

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

dict for {name rule} $::eco::rules {
  [$block findNet $name] setNonDefaultRule $rule
}
eco::stamp "non-default rules of [dict size $::eco::rules] kept nets put back"
set ::eco::rules [dict create]
set restored 0
dict for {name saved} $saved_guides {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
    eco::restore_guides $net $saved
    incr restored
  }
}
eco::stamp "[llength $rerouted] nets rerouted, guides of $restored others put back"
