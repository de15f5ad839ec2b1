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
