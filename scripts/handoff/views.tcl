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
# adds the clock port's driver into every arc, and the SoC's own timer adds the real one.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
check_propagated
set view $output/lib/$::env(HANDOFF_DESIGN)_$corner.lib
write_timing_model -library_name $::env(HANDOFF_DESIGN)_$corner -cell_name $::env(HANDOFF_DESIGN) $view
set die [[ord::get_db_block] getDieArea]
mend_liberty $view [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}] $::env(HANDOFF_VOLTAGE)

# clock arrival at the port registers, measured from an ideal edge at the clock pins
write_port_arrivals $output/reports/clock_arrival_$corner.model.txt "$corner model"
