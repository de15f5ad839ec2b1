# a view whose setup arc of s_pix_tdata[0] is 1 ps off the timer's value without derates
source [file join [file dirname [info script]] common.tcl]
set copy $::env(HANDOFF_BAD_VIEW)
file copy -force $::env(HANDOFF_VIEW) $copy
set values [view_values $copy]
set key [list {s_pix_tdata[0]} clk setup_rising rise]
if {![dict exists $values $key]} {
  utl::error HND 46 "$copy has no arc $key"
}
set nominal [dict replace $values $key [expr {[dict get $values $key] + 1.0}]]
derate_liberty $copy $values $nominal
