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
# a rail to an M3 strap. At a pitch of 10.8 um the rails between straps
# dropped 2% under the dense port buffers of the south channel, so a strap
# pair stands every 5.4 um.
add_pdn_stripe -grid top -layer M3 -width 0.234 -spacing 0.198 -pitch 5.4 -offset 2.7

# M8 pairs at the channel centres and at even steps between them. Steps of
# about 12.7 um keep the M3 runs from the spine's cells to M8 short: at 25 um
# the middle of the spine dropped 3.5%.
set die_height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set m8_width 1.2
set m8_spacing 1.0
set channel_centre 3.1
set m8_steps 20
set m8_pitch [expr {($die_height - 2 * $channel_centre) / $m8_steps}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$channel_centre - $m8_width - $m8_spacing / 2}]
# An M9 pair every 10.8 um, so that each of a slice's M6 pin straps is joined
# at most 5.4 um from any point along it.
lassign $::env(M9_STRAPS) m9_width m9_spacing m9_pitch m9_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
# Keep the stacks from M3 up to M8 two cuts tall, so they close few of the
# spine's M4 and M6 tracks. Three cuts tall, a stack left the global router
# too few M6 tracks beside it for a clock trunk, which runs on M6 with
# double spacing, and a trunk along an M8 strap went over the adjusted
# capacity at every stack that it passed. The cut pitch of 0.078 um keeps
# the cuts 46 nm apart, where the deck asks for 45 and the LEF's default
# gives 34.
add_pdn_connect -grid top -layers {M3 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each slice's M6 pin straps to every M9 strap of their net that
# crosses them, through a stack of three columns of four cuts. Over the
# slices M7 is the top's only routing layer: a via as wide as the M9 strap
# would close 25 of its tracks, and this one closes four. A fourth column
# took the drop from 1.60% to 1.53% but left 126 M7 edges over capacity at
# global route, where the port wires cross the slices, against 5. The cut
# pitch keeps V6 and V7 cuts 46 nm apart, and the wide-cut via rules, whose
# bar cuts stand 34 nm apart, are left out.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tsc_slice -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.078 -max_columns 3 -ongrid M7 -dont_use_vias {.*wide.*}
