# Pasilla-CHZ power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows and reach the M5 and M6 grid through via
# stacks. M7 joins M6 to the M8 and M9 mesh, which carries the block pins.
# The pitches come from the drop along the north edge of the first routed
# layout (run route-220: 6.6% on VDD, 7.7% on VSS at sign-off): there the rows
# between the tap-stage register files hung on one M5 pair per 10 um gap, and
# the topmost M6 and M7 straps ended 4.7 um below the core edge. M5 and M6 at
# 2.7 um feed every rail segment from both sides and bring M6 within 1.5 um of
# both core edges; M7 at 5.4 um and M8 at 10.8 um shorten the way up to the
# M9 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts
# pdngen's default via arrays put V6 cuts closer than the deck allows and
# V8 cuts where the GDS check fails, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macro supply pins on M4
# The register files carry VDD and VSS as M4 straps, which M5 stripes of
# their own cross inside the 2 um halo. Each register file draws about 7 mW
# at sign-off (3 mW of its own and its Liberty's pin power), so its stripes
# are 0.312 um wide.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_32x46 fakeregfile_64x64} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.312 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
