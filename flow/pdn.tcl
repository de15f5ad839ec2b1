# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# one grid from the rails to M9
# The M9 straps are fed only at their ends on the north and south edges, so they carry the whole
# current along the block; they are 1.92 um wide, under the deck's 2 um, and take half of M9. M8 straps
# join them across the macro wall of the scale and template pairs, which cuts every rail between the
# south-east corner and the rest. The rails reach M8 through narrow M7 straps, so that every via stack in
# the grid meets only straps of its own net: pdngen checks a stack against the straps of its own grid,
# not against those of another. Each net has an M7 strap every 6 um, so that the 8 um of rail in every
# macro channel meets both nets; at an 8 um pitch the VSS rails between the template macros had no
# strap of their own and dropped 2.08%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.456 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 2.08 -pitch 8.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# two cut columns keep most of M3 to M6 free under each M7 strap; V6 cuts 45 nm apart at least
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memory grid
# Short M5 straps cross the M4 supply pins of each memory, and short M6 straps join them to the M7
# straps of the core grid, one cut layer up, so that no stack of this grid passes a core strap. The halo is
# 0.2 um because pdngen takes the core's via stacks out of a macro's halo widened by the strap: at 1 um the
# VDD strap 1.02 um west of the east template macro lost 122 of its 222 stacks, and the rails in that
# channel dropped 1.87% (r07). The rows stop 1 um from every macro, so no stack comes nearer than that.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} \
  -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid memory -layer M5 -width 0.408 -spacing 0.792 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 2.112 -pitch 4.8 -offset 1.2
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch {0.34 0.08}
