namespace eval eco {
  variable directory [file dirname [file normalize [info script]]]
}

proc eco::stamp {message} {
  puts "eco [clock format [clock seconds] -format %H:%M:%S]: $message"
}

# master and origin of every instance
proc eco::placement {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $cells
}

# pins on every signal net
proc eco::connections {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# The signal nets of the DEF written here are compared net by net with those of another by wire_diff.py.
proc eco::write_wiring {path} {
  write_def $path
}

proc eco::compare_wiring {before after list} {
  set script [file join $::eco::directory wire_diff.py]
  eco::stamp [exec python3 $script $before $after --list $list]
}

# cells added, removed, re-mastered and moved between two placements
proc eco::compare {before after} {
  set changes [dict create added {} removed {} remastered {} moved {}]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      dict lappend changes remastered $name
    } elseif {[lrange $was 1 end] ne [lrange $now 1 end]} {
      dict lappend changes moved $name
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# the same outline and the same pins with the same shapes
proc eco::same_footprint {name_a name_b} {
  set db [ord::get_db]
  set a [$db findMaster $name_a]
  set b [$db findMaster $name_b]
  if {$a eq "NULL" || $b eq "NULL" || [$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  set shapes {}
  foreach master [list $a $b] {
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    lappend shapes [lsort -index 0 $pins]
  }
  return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

# Every signal net on a pin of an added, re-mastered or moved cell, and every net whose pins changed.
# A re-mastered cell keeps its origin but not always its pin shapes, so all of its nets count unless the two
# masters have the same footprint and pins (a Vt twin).
proc eco::touched_nets {changes connections_before {placement_before {}}} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach kind {added remastered moved} {
    foreach name [dict get $changes $kind] {
      if {$kind eq "remastered" && [dict exists $placement_before $name]} {
        set inst [$block findInst $name]
        if {[lrange [dict get $placement_before $name] 1 end] eq [list {*}[$inst getOrigin] [$inst getOrient]] \
            && [eco::same_footprint [lindex [dict get $placement_before $name] 0] [[$inst getMaster] getName]]} {
          continue
        }
      }
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  dict for {name pins} [connections] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# counts by the name the tool gives a new cell (hold, split, rebuffer ...) or by master change
proc eco::report_changes {changes placement_before kit_classes} {
  set added [dict create]
  foreach name [dict get $changes added] {
    if {[dict exists $kit_classes $name]} {
      dict incr added "kit [dict get $kit_classes $name]"
    } else {
      regsub {[0-9_]+$} $name "" prefix
      dict incr added $prefix
    }
  }
  dict for {class count} $added {
    puts [format "eco cells added: %-24s %6d" $class $count]
  }
  set remastered [dict create]
  foreach name [dict get $changes remastered] {
    if {[dict exists $kit_classes $name]} {
      dict incr remastered "kit [dict get $kit_classes $name]"
    } else {
      dict incr remastered resized
    }
  }
  dict for {class count} $remastered {
    puts [format "eco cells re-mastered: %-19s %6d" $class $count]
  }
  set removed [dict create]
  foreach name [dict get $changes removed] {
    if {[dict exists $kit_classes $name]} {
      dict incr removed "kit [dict get $kit_classes $name]"
    } else {
      dict incr removed [lindex [dict get $placement_before $name] 0]
    }
  }
  dict for {class count} $removed {
    puts [format "eco cells removed: %-24s %6d" $class $count]
  }
  puts [format "eco cells moved: %6d" [llength [dict get $changes moved]]]
}

# worst setup and hold slack at each corner
proc eco::report_slack {label} {
  foreach corner $::env(CORNERS) {
    set line [format "eco slack, %s, %s:" $label $corner]
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "eco: no $check path at $corner"
      }
      append line [format " %s %.1f ps" $check [get_property [lindex $paths 0] slack]]
    }
    puts $line
  }
}
