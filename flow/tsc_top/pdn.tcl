# Top power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells stand only in the spine and the north and south edge
# channels. Their rails rise on M3 straps to M8 straps, which run along each
# edge channel and three times along the spine. M9 straps cross everything
# and take the slices' M6 straps and the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Take the rails up on wide M3 straps, not M5, because the spine's wires run
# along M4 and M6: a stack from M2 to M5 at every rail closes M4 tracks at
# each strap, and those columns bounded the whole spine. A single V2 bar joins
# a rail to an M3 strap.
add_pdn_stripe -grid top -layer M3 -width 0.234 -spacing 0.198 -pitch 10.8 -offset 2.7

# M8 pairs at the channel centres and at even steps between them
set die_height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set m8_width 1.2
set m8_spacing 1.0
set channel_centre 3.1
set m8_steps 10
set m8_pitch [expr {($die_height - 2 * $channel_centre) / $m8_steps}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$channel_centre - $m8_width - $m8_spacing / 2}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
# Keep the stacks from M3 up to M8 two cuts tall, so they close few of the
# spine's M4 and M6 tracks.
add_pdn_connect -grid top -layers {M3 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each slice's M6 straps to the M9 straps above it with one column of
# single cuts, because over the slices M7 is the only routing layer: the
# default bar vias, as wide as the strap, close up to 25 of its tracks, and
# these close one.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tsc_slice -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slices -layers {M6 M9} -fixed_vias {VIA67 VIA78} -max_columns 1
