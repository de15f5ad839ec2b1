# database with a clock tree, for the self-test of clock_tree.tcl
set output $::env(BAD_OUTPUT)
read_db $::env(BAD_ODB)
set block [ord::get_db_block]

# net of the clock port above a tree net, up through the buffers and gates that drive it
proc port_net {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set upper NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set upper [$input getNet]
        }
      }
    }
    if {$upper eq "NULL"} {
      return NULL
    }
    set net $upper
  }
  return NULL
}

# one register clocked from its clock port itself, ahead of the whole tree
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend registers [$inst getName]
  }
}
set moved ""
foreach name [lsort $registers] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set root [port_net [$clock_pin getNet]]
  if {$root eq "NULL" || $root eq [$clock_pin getNet]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $root
  set moved $name/CLK
  break
}

# one memory clock pin left off the tree
# A pin behind a clock gate is cut off with its gate, so that the gate stays the pin's only driver.
set loose ""
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm clk]
  if {![[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm CLK] disconnect
    set loose "[$inst getName]/clk behind [[$driver getInst] getName]"
  } else {
    $clock_pin disconnect
    set loose [$inst getName]/clk
  }
  break
}
if {$moved eq "" || $loose eq ""} {
  puts "bad input: no register or no memory to change"
  exit 1
}

puts "bad input: $moved on [$root getName], $loose off the tree"
set handle [open $output/clock_tree_moved.txt w]
puts $handle $moved
close $handle
write_db $output/clock_tree_bad.odb
