# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and the M5/M6 mesh
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -starts_with GROUND
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -starts_with GROUND

# Lay the M8 straps in the gaps between M6 straps, one rail to a gap, so
# that the M5 to M8 via stacks never land on an M6 strap of the other rail.
# Offsets count from the core edge to the strap's centre line. At 10.8 um a
# rail, every bump row has two straps of each rail under its pads.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.749 -starts_with GROUND

# Cover M9 with 2.96 um straps 4.16 um apart, in groups of four repeated
# every 50/3 um, so that every 20 um pad of the shared 50 um bump array sits
# over exactly two straps of each rail. That gives each rail 46 um of M9,
# which carries the core beyond a rail's last bump row when the top
# alternates the rails by rows. The rule deck flags M9 wider than 4 um, so
# the metal goes into many straps.
add_pdn_stripe -grid core -layer M9 -width 2.96 -spacing 1.2 -pitch 16.667 -offset 4.093 \
  -nets {VDD VSS VSS VDD}

# Stitch M5 to M8 by via stacks alone, with no M7 straps. Two rows of cuts
# keep the stacks' M6 and M7 pads to a few tracks, where a full-width stack
# would wall off M6 under every M8 strap. Cut pitches keep the V6 and V8
# spacing of the kit's rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros' M4 supply pins from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
