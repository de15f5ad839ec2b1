# ORFS's own pin placement is skipped, because every pin is placed here from the pin order file
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# pins sit on the M4 tracks (west, east) and M5 tracks (north, south), with both layers at 48 nm pitch
proc place_edge_pin {name edge position die_width die_height} {
  set layer [expr {$edge in {W E} ? "M4" : "M5"}]
  set pitch 0.048
  set depth 0.192
  set width 0.024
  set track [expr {0.012 + round(($position - 0.012) / $pitch) * $pitch}]

  # where two sections meet, the later pin moves on to the next free track
  global used_tracks
  while {[info exists used_tracks($edge,[format %.3f $track])]} {
    set track [expr {$track + $pitch}]
  }
  set used_tracks($edge,[format %.3f $track]) 1
  switch $edge {
    W { set location [list [expr {$depth / 2}] $track] }
    E { set location [list [expr {$die_width - $depth / 2}] $track] }
    S { set location [list $track [expr {$depth / 2}]] }
    N { set location [list $track [expr {$die_height - $depth / 2}]] }
  }
  set size [expr {$edge in {W E} ? [list $depth $width] : [list $width $depth]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# pin order file
set sections {}
set stream [open $::env(PIN_ORDER_FILE)]
while {[gets $stream line] >= 0} {
  if {[regexp {^#([NSEW]) ([\d.]+) ([\d.]+)$} $line -> edge start end]} {
    lappend sections [list $edge $start $end]
    set members([llength $sections]) {}
  } elseif {$line eq "#clocks"} {
    lappend sections clocks
    set members([llength $sections]) {}
  } elseif {[string index $line 0] ne "#" && $line ne ""} {
    lappend members([llength $sections]) $line
  }
}
close $stream

array unset ::used_tracks
set placed 0
set index 0
foreach section $sections {
  incr index
  set names $members($index)

  # clocks enter side by side in the channel of the gain pair, at the middle of the south edge
  if {$section eq "clocks"} {
    set columns [dict create {*}$::env(BANK_COLUMNS)]
    set channels [dict create {*}$::env(BANK_CHANNELS)]
    set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]
    set center [expr {[dict get $columns gain] + $bank_width + [dict get $channels gain] / 2}]
    set step 1.2
    set position [expr {$center - $step * ([llength $names] - 1) / 2}]
    foreach name $names {
      place_edge_pin $name S $position $die_width $die_height
      set position [expr {$position + $step}]
      incr placed
    }
    continue
  }

  lassign $section edge start end
  set length [expr {$edge in {N S} ? $die_width : $die_height}]
  set first [expr {$start * $length}]
  set step [expr {($end - $start) * $length / max(1, [llength $names] - 1)}]
  if {$step < 0.096} {
    utl::error FLW 901 "pins on edge $edge from [format %.1f $first] um are [format %.3f $step] um apart"
  }
  set position $first
  foreach name $names {
    place_edge_pin $name $edge $position $die_width $die_height
    set position [expr {$position + $step}]
    incr placed
  }
}

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 902 "the pin order file places $placed pins of $ports ports"
}
