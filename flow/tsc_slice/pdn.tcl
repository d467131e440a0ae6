# Slice power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid: rails on M1 and M2, vertical straps on M5 and
# horizontal straps on M6, which also form the pins that the top joins.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros have their supply pins as M4 bars across their whole width.
# The M5 straps of the core grid pass over the banks and drop vias onto the
# bars.
define_pdn_grid -name banks -macro -cells {fakeram7_128x64} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

# Give the context macro five M5 straps of its own. It is only 8.36 um
# wide, so the core grid crossed it with a single strap, which then carried
# the whole macro's current and gave the slice's worst drop (1.0%).
define_pdn_grid -name context -macro -cells {fakeregfile_64x64} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid context -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.6
add_pdn_connect -grid context -layers {M4 M5}
add_pdn_connect -grid context -layers {M5 M6}
