# Setup margin is won back by swapping combinational cells on the failing paths from LVT to SLVT. The twins share
# their footprint and pin shapes and differ only in the Vt implant, so no wire changes. Registers, latches and
# clock gates keep their masters, and so do hold buffers, whose delay the hold repair counted on.
proc eco::vt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    return NULL
  }
  foreach pattern {DFF* SDF* DHL* DLL* ICG* HB*} {
    if {[string match $pattern $base]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# Each round swaps, on every path under the margin, the three slowest stages that have an SLVT twin.
proc eco::vt_swap_setup {margin corners} {
  set block [ord::get_db_block]
  set swapped {}
  foreach corner $corners {
    for {set round 1} {$round <= 40} {incr round} {
      set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
      if {[llength $paths] == 0} {
        break
      }
      set chosen [dict create]
      foreach path $paths {
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set arrival [get_property $point arrival]
          if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && ![string match hold* [$inst getName]] && [eco::vt_twin [$inst getMaster]] ne "NULL"} {
              lappend stages [list [expr {$arrival - $previous}] $inst]
            }
          }
          set previous $arrival
        }
        foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
          dict set chosen [lindex $stage 1] 1
        }
      }
      if {[dict size $chosen] == 0} {
        eco::stamp [format "vt swap, %s: %d paths under %s ps have no LVT stage left, worst %.1f ps" $corner \
          [llength $paths] $margin [get_property [lindex $paths 0] slack]]
        break
      }
      foreach inst [dict keys $chosen] {
        set master [[$inst getMaster] getName]
        $inst swapMaster [eco::vt_twin [$inst getMaster]]
        lappend swapped [list [$inst getName] $master [[$inst getMaster] getName]]
      }
      eco::stamp [format "vt swap, %s, round %d: %d paths under %s ps (worst %.1f ps), %d cells to SLVT" $corner \
        $round [llength $paths] $margin [get_property [lindex $paths 0] slack] [dict size $chosen]]
    }
  }
  return $swapped
}
