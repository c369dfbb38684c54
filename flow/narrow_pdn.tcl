# Power grid of the narrow outline
#
# Release 1.1's grid (rails, the M5/M6 mesh, M8 straps in the gaps of the M6 straps, M9 straps in
# groups of four), with the M9 groups shifted to the narrow outline's bump columns. The bump array's
# offset in the block's frame is NARROW_BUMP_OFFSET (x and y in um, 50 um pitch).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
lassign $::env(NARROW_BUMP_OFFSET) bump_x bump_y
set bump_pitch 50.0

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

# M8 straps in the gaps between M6 straps, one rail to a gap, 10.8 um a rail: every 20 um pad row,
# wherever it falls, lies over at least one strap of each rail
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.749 -starts_with GROUND

# M9: 2.96 um straps 4.16 um apart in groups VDD VDD VSS VSS, three groups to a bump pitch. A pad is
# centred between a group's second and third strap, so it lies over two straps of each rail. The
# offset counts from the core edge to the centre of a group's first strap, taken down by whole
# group pitches to the westmost group whose first strap still lies on the die: at a bump column
# 9 um from the die edge that strap crosses the core edge, and without it the pads of that column
# would feed one VDD strap.
set m9_width 2.96
set m9_spacing 1.2
set m9_step [expr {$m9_width + $m9_spacing}]
set group_pitch [expr {$bump_pitch / 3.0}]
set m9_offset [expr {$bump_x - 1.5 * $m9_step - $core_left}]
while {$m9_offset - $group_pitch + $core_left >= $m9_width / 2.0} {
  set m9_offset [expr {$m9_offset - $group_pitch}]
}
set m9_offset [expr {round($m9_offset * 1000) / 1000.0}]
puts [format "Narrow grid: bump array at (%.2f, %.2f) um mod %.0f, M9 group offset %.3f um from the core edge" \
  $bump_x $bump_y $bump_pitch $m9_offset]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch [format %.3f $group_pitch] \
  -offset $m9_offset -nets {VDD VDD VSS VSS}

# Stitch M5 to M8 by via stacks alone, with no M7 straps, at the cut pitches of the kit's rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros' M4 supply pins from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
