# clock wires are estimated on M5, where the trees are routed
set_wire_rc -clock -layer M5

# memory clock pins
# The tree builder puts the memories on a macro tree that arrives far from the registers, so their clock
# pins leave the net here and join the register tree's nearest leaf after it is built.
global memory_clock_pins
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lappend memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $memory_clock_pins] memory clock pins taken off the tree"

# clock gates at the middle of their registers
# The placer puts a clock gate next to its enable logic, which can lie far from the registers it clocks;
# the gated subtree then starts with a long wire, and its far leaves arrive last. Each gate moves to the
# mean position of its sinks before the tree is built, and the rows are legalized again.
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set out [$inst findITerm GCLK]
  set net [$out getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set box [$inst getBBox]
  set old_x [$box xMin]
  set old_y [$box yMin]
  set new_x [expr {round($sum_x / $count - [$box getDX] / 2.0)}]
  set new_y [expr {round($sum_y / $count - [$box getDY] / 2.0)}]
  $inst setLocation $new_x $new_y
  incr moved_gates
  puts "pre_cts: [$inst getName] moved [format %.1f [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / 1000.0}]] um to the middle of $count sinks"
}
puts "pre_cts: $moved_gates clock gates moved"
detailed_placement
