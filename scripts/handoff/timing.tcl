# timing summary of one mode at one corner, with the constraints as sign-off reads them
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)
source [file join [file dirname [info script]] common.tcl]

read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
check_liberty_cells
set spef $output/spef/$::env(HANDOFF_DESIGN)_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
check_propagated

set report $output/reports/timing_${mode}_$corner.rpt
set stream [open $report w]
puts $stream "$::env(HANDOFF_DESIGN), mode $mode, corner $corner"
puts $stream "database   $::env(HANDOFF_ODB)"
puts $stream "constraints $::env(HANDOFF_SDC)"
puts $stream "parasitics $spef"
puts $stream "Liberty    [join $::env(HANDOFF_LIBERTY) "\n           "]"
puts $stream ""
close $stream

sta::redirect_file_append_begin $report
puts "worst setup slack (ps)"
report_worst_slack -max -digits 1
puts "worst hold slack (ps)"
report_worst_slack -min -digits 1
report_tns -digits 1
puts ""
puts "slew, capacitance and fanout violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
puts ""
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# one line for the level's summary, the worst of every path group
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    utl::error HND 31 "no path for find_timing_paths $args"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
set setup [worst_slack -path_delay max]
set hold [worst_slack -path_delay min]
set stream [open $output/reports/timing_summary.txt a]
puts $stream [format "%-8s %-6s %10.1f %10.1f" $corner $mode $setup $hold]
close $stream

# Paths between the two clocks stay inside the block, so no view carries them. Their slack bounds how far
# apart the SoC may deliver clk and cfg_clk at the pins.
set stream [open $output/reports/clock_crossing.txt a]
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
  set slacks {}
  foreach delay {max min} {
    lappend slacks [worst_slack -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay]
  }
  puts $stream [format "%-8s %-6s %-8s %-8s %10.1f %10.1f" $corner $mode $launch $capture {*}$slacks]
}
close $stream

# port registers with the SDC's clock drivers, as sign-off times them
write_port_arrivals $output/reports/clock_arrival_$corner.$mode.txt "$corner $mode"

# the constraints with every reference pin resolved at this corner
# write_sdc gives no units, so those of the committed SDC go first
if {[info exists ::env(HANDOFF_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(HANDOFF_WRITE_SDC)
  set stream [open $::env(HANDOFF_WRITE_SDC)]
  set text [read $stream]
  close $stream
  set stream [open $::env(HANDOFF_WRITE_SDC) w]
  puts $stream "set_units -time ps -capacitance fF"
  puts -nonewline $stream $text
  close $stream
}

# static drop at this corner's supply, with the timer's default activity
if {[info exists ::env(HANDOFF_IR)]} {
  source $::env(HANDOFF_LAYER_RC)
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(HANDOFF_VOLTAGE) : 0}]
    analyze_power_grid -net $net -error_file $output/reports/ir_$net.errors.rpt
  }
}
