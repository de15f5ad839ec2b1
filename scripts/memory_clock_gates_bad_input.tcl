# database with gated memory clocks, for the self-test of memory_clock_gates.tcl
set output $::env(BAD_OUTPUT)
read_db $::env(BAD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# macro clock pins behind a clock gate, with the gate
set gated {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk rclk wclk} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gated [list $pin [$driver getInst]]
    }
  }
}
if {[llength $gated] < 3} {
  puts "bad input: [llength $gated] gated memory clock pins, 3 are needed"
  exit 1
}

# one pin on its gate's clock net, one on the gate of another pin, and one gate an x1
lassign [lindex $gated 0] pin gate
$pin disconnect
$pin connect [[$gate findITerm CLK] getNet]
puts "bad input: [[$pin getInst] getName]/[[$pin getMTerm] getName] on the clock net of [$gate getName]"

lassign [lindex $gated 1] pin
lassign [lindex $gated 2] other gate
$pin disconnect
$pin connect [$other getNet]
puts "bad input: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$gate getName] beside [[$other getInst] getName]"

lassign [lindex $gated end] pin gate
if {![$gate swapMaster [$db findMaster ICGx1_ASAP7_75t_L]]} {
  puts "bad input: cannot make [$gate getName] an ICGx1_ASAP7_75t_L"
  exit 1
}
puts "bad input: [$gate getName] made an ICGx1_ASAP7_75t_L"

write_db $output/memory_clock_gates_bad.odb
