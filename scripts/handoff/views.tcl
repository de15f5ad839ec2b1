# parasitics, timing view and clock arrivals of one corner, with only that corner's Liberty loaded
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
source [file join [file dirname [info script]] common.tcl]

read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
check_liberty_cells

# extraction
# The rules file of each corner comes from the level, so the scaled rules of a kit update reach this view too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set spef $output/spef/$::env(HANDOFF_DESIGN)_$corner.spef
write_spef $spef
read_spef $spef

# The model is written from a copy of the functional SDC without set_driving_cell, because write_timing_model
# adds the clock port's driver into every arc, and the SoC's own timer adds the real one. The SDC is read as
# before the tree, so that its input delays count from the clock edge rather than from a reference pin, which
# the derated arcs below need. No arc of the view depends on the input and output delays.
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
check_propagated

# The model is written before anything else is timed in the session. After a timing update its clock-to-output
# arcs came out 12 to 15 ps later than the timer's arrival at the same load (r12, and so in the views of release
# 1.0, whose SDC timed the tree to find the reference pins).
set view $output/lib/$::env(HANDOFF_DESIGN)_$corner.lib
write_timing_model -library_name $::env(HANDOFF_DESIGN)_$corner -cell_name $::env(HANDOFF_DESIGN) $view

# clock arrival at the port registers, measured from an ideal edge at the clock pins
write_port_arrivals $output/reports/clock_arrival_$corner.model.txt "$corner model"

# derates
# write_timing_model leaves out set_timing_derate (r12: the view of an SDC without derates was identical), so
# the view showed 13 to 53 ps of slack at the inputs that the block does not have at the slow corner. Each arc
# is timed again with the derates and without them.
set_clock_uncertainty 0 [all_clocks]
set derated [view_arcs]
unset_timing_derate
set nominal [view_arcs]
puts "handoff views: [derate_liberty $view $derated $nominal] arcs derated"
set die [[ord::get_db_block] getDieArea]
mend_liberty $view [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}] $::env(HANDOFF_VOLTAGE)
