# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# The M9 straps are fed only at their ends on the north and south edges, so they carry the whole
# current along the block and take two fifths of M9. Rails reach M9 through via stacks two cuts wide
# to keep most of M3 to M7 free under each strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# M8 mesh
# The macro wall of the scale and template pairs cuts every rail between the south-east corner and
# the rest, so only M8 joins the M9 straps on its two sides. The M8 straps form a grid of their own,
# because in the rails' grid pdngen looks for rails to M8 vias and stops (PDN-0179).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 2.4 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# memory grid
# short M5 straps cross the M4 supply pins of each memory and reach the M8 mesh above it
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memory -layer M5 -width 0.408 -spacing 0.792 -pitch 2.4 -offset 0.6
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M8} -cut_pitch {0.114 0.114}
