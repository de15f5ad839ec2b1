# worst setup and hold slack of every port at one corner, on the extracted block or through its view in a top
set output [open $::env(COMPARE_OUTPUT) w]
puts $output "corner $::env(COMPARE_CORNER)"

foreach library $::env(COMPARE_LIBERTY) {
  read_liberty $library
}

if {[info exists ::env(COMPARE_VIEW)]} {
  read_liberty $::env(COMPARE_VIEW)
  read_verilog $::env(COMPARE_TOP)
  link_design top
  puts $output "liberty $::env(COMPARE_VIEW)"

  # budgets from the block's session
  set references {}
  set stream [open $::env(COMPARE_BLOCK)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^reference (\S+) (\S+)$} $line -> clock value]} {
      dict set references $clock $value
    }
  }
  close $stream
  proc port_reference {clock} {
    if {![dict exists $::references $clock]} {
      error "the block's session gave no reference arrival of $clock"
    }
    return [dict get $::references $clock]
  }
} else {
  read_db $::env(COMPARE_ODB)
  read_spef $::env(COMPARE_SPEF)
  puts $output "database $::env(COMPARE_ODB)"
  puts $output "parasitics $::env(COMPARE_SPEF)"
  set ::clock_tree_built 1
  set references {}
  proc port_reference {clock} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
      error "no mean arrival of $clock over its registers"
    }
    set mean [format %.4f $mean]
    dict set ::references $clock $mean
    return $mean
  }
}

puts $output "constraints $::env(COMPARE_SDC)"
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# The view's arcs already hold the block's derates, so the SDC's own must not scale them again.
if {[info exists ::env(COMPARE_VIEW)]} {
  set view [get_lib_cells */$::env(COMPARE_DESIGN)]
  if {[llength $view] != 1} {
    error "[llength $view] Liberty cells named $::env(COMPARE_DESIGN)"
  }
  set_timing_derate -early 1.0 -cell_delay $view
  set_timing_derate -late 1.0 -cell_delay $view
}

dict for {clock value} $references {
  puts $output "reference $clock $value"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
foreach port [lsort [concat $inputs $outputs]] {
  set direction [expr {$port in $inputs ? "input" : "output"}]
  set line "port $port $direction"
  foreach side {max min} {
    set paths [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $port] -path_delay $side]
    append line " " [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $output $line
}
puts $output "end"
close $output
