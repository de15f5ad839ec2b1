# copies of a routed database, for the self-tests of check_banned.tcl and check_macros.tcl
set output $::env(BAD_OUTPUT)
read_db $::env(BAD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# a few cells of each replacement class on banned masters with the same pins
set changes {
  INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L AND4x1_ASAP7_75t_L AO32x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set targets {
  INVxp33_ASAP7_75t_L NAND2xp33_ASAP7_75t_L NAND4xp25_ASAP7_75t_L AOI32xp33_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
}
set swapped {}
foreach from $changes to $targets count {3 2 1 2 1} {
  set master [$db findMaster $to]
  foreach inst [$block getInsts] {
    if {$count == 0} {
      break
    }
    if {[[$inst getMaster] getName] eq $from && [$inst swapMaster $master]} {
      lappend swapped "[$inst getName] $to"
      incr count -1
    }
  }
}
set handle [open $output/banned_instances.txt w]
puts $handle [join $swapped "\n"]
close $handle
puts "bad inputs: [llength $swapped] cells swapped to banned masters"
write_db $output/banned.odb

# then one macro moved by a site and one flipped about its vertical axis
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set moved [lindex $macros 0]
lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + round(1.08 * [$block getDbUnitsPerMicron])}] $y
set flipped [lindex $macros 1]
set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$flipped getOrient]]
$moved setPlacementStatus $status
set status [$flipped getPlacementStatus]
$flipped setPlacementStatus PLACED
$flipped setOrient $orient
$flipped setPlacementStatus $status
puts "bad inputs: [$moved getName] moved, [$flipped getName] flipped to $orient"
set handle [open $output/macros_changed.txt w]
puts $handle "[$moved getName]\n[$flipped getName]"
close $handle
write_db $output/macros_changed.odb
