# abstract, netlist and supply pins of the block
set output $::env(HANDOFF_OUTPUT)
set design $::env(HANDOFF_DESIGN)

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  utl::error HND 11 "the database holds [$block getName], not $design"
}

# the abstract blocks every layer that carries a shape, over the whole outline, as ORFS's generate_abstract does
write_abstract_lef -bloat_occupied_layers $output/lef/$design.lef

# fill, decap and taps are left out of the netlist, as in the flow's own
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/verilog/$design.v
