proc fail {message} {
  puts "kit_replace proof: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set platform [setting FLOW_HOME]/platforms/asap7
set banned_file [setting KIT_BANNED build/kit_update/banned_masters.txt]
set replace_file [setting KIT_REPLACE flow/kit_replace.tcl]
set output [setting KIT_PROOF_OUTPUT build/kit_update/proof]
file mkdir $output

# kit views of every flavor
set lefs [concat [list $platform/lef/asap7_tech_1x_201209.lef] \
  [lsort [glob -nocomplain $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]] \
  [lsort [glob -nocomplain $platform/lef/asap7sc7p5t_DFFHQN*.lef]]]
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib*]]
if {[llength $lefs] != 7 || [llength $libraries] != 24} {
  fail "expected 7 LEF and 24 Liberty files in $platform, found [llength $lefs] and [llength $libraries]"
}
suppress_message STA 1212
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}

if {[catch {source $replace_file} message]} {
  fail "cannot source $replace_file: $message"
}
if {[catch {kit_replace::read_banned $banned_file} banned]} {
  fail $banned
}

# one instance of every banned master, each pin on a port of its own
set db [ord::get_db]
set ports {}
set instances {}
set clock_gates {}
dict for {name flag} $banned {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "no LEF master for $name"
  }
  set inst u_$name
  set connections {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set direction [dict get {INPUT input OUTPUT output} [$mterm getIoType]]
    lappend ports "$direction ${inst}_$pin"
    lappend connections ".${pin}(${inst}_$pin)"
  }
  lappend instances "  $name $inst ([join $connections {, }]);"
  if {[string match ICG* $name]} {
    lappend clock_gates $name
  }
}
set handle [open $output/cells.v w]
puts $handle "module kit_cells ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
  puts $handle "  $port;"
}
puts $handle [join $instances "\n"]
puts $handle "endmodule"
close $handle

read_verilog $output/cells.v
link_design kit_cells
write_verilog $output/before.v

if {[catch {kit_replace::replace_all $banned_file} result]} {
  fail $result
}
write_verilog $output/after.v
set left {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  fail "banned masters left after the replacement ([llength $left]): [lrange $left 0 4]"
}

# clock gates
# Yosys cannot read the clock gates' statetable, so each gate gets the same latch model in every flavor,
# and the proof covers their connections only.
set handle [open $output/clock_gates.v w]
foreach name [lsort -unique [concat $clock_gates [lmap name $clock_gates {regsub {_SL$} $name _L}]]] {
  puts $handle "module $name (input CLK, input ENA, input SE, output GCLK);"
  puts $handle "  reg enable;"
  puts $handle "  always @* if (!CLK) enable = ENA | SE;"
  puts $handle "  assign GCLK = CLK & enable;"
  puts $handle "endmodule"
}
close $handle

# equivalence of the netlists before and after, cells from their Liberty functions
set script [open $output/proof.ys w]
foreach library $libraries {
  puts $script "read_liberty -ignore_miss_func $library"
}
puts $script "read_verilog $output/clock_gates.v"
puts $script "read_verilog $output/before.v"
puts $script "rename kit_cells gold"
puts $script "read_verilog $output/after.v"
puts $script "rename kit_cells gate"
puts $script "proc"
puts $script "flatten gold gate"
puts $script "async2sync"
puts $script "opt_clean"
puts $script "equiv_make gold gate equiv"
puts $script "hierarchy -top equiv"
puts $script "equiv_simple -seq 2"
puts $script "equiv_induct"
puts $script "equiv_status -assert"
close $script
set status [catch {exec -ignorestderr yosys -q -l $output/proof.log -s $output/proof.ys} message]
if {$status} {
  foreach line [split [exec cat $output/proof.log] "\n"] {
    if {[regexp {Unproven|unproven|ERROR} $line]} {
      puts "kit_replace proof: $line"
    }
  }
  fail "the netlists before and after differ, or yosys stopped (see $output/proof.log)"
}
set counts [dict get $result counts]
puts "kit_replace proof: [dict size $banned] banned masters, [join [lmap {class count} $counts {concat $count $class}] {, }]"
puts "kit_replace proof: PASS, every replacement is equivalent to the cell it replaces"
