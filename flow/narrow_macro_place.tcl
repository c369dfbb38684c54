# Macro placement of the narrow outline
#
# Every position comes from the die, the core and the macro sizes. The banks stand in two mirrored
# columns of four against the east edge channel, their pins facing a shared channel of the specified
# width, and packed from the south edge channel up at the smallest row pitch that keeps a 2 um halo,
# so that they span the height over which the refill and evict pins run and the clock trunk from the
# southwest corner stays short. The return buffers stand in one column against the west edge
# channel, pins west, level with the bank rows, which leaves the middle between their halo and the
# western bank column as wide as the outline allows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Rules of the floorplan: edge channels, halo and the banks' shared channel between the halos
set edge_keepout 10.0
set halo 2.0
set shared_channel 20.0

# Snap x to the placement sites and y to a 2.16 um step, which lies on both the rows (0.27 um, from a
# core edge at 2.16 um) and the M4 tracks (0.048 um)
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set y_step 2.16
proc snap {value step origin direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# Find the macros by master and by their generate index
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {g_retbuf\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set buffers $index $inst
  }
}
if {[dict size $banks] != 8 || [dict size $buffers] != 4} {
  utl::error FLW 930 "Expected 8 banks and 4 return buffers, found [dict size $banks] and [dict size $buffers]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set buffer_master [[dict get $buffers 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

# Bank rows: from the south edge channel up, at the smallest pitch on the y step that leaves the two
# halos between rows
set lowest [snap $edge_keepout $y_step 0 up]
set row_pitch [snap [expr {$bank_height + 2 * $halo}] $y_step 0 up]
set top_of_banks [expr {$lowest + 3 * $row_pitch + $bank_height}]
if {$top_of_banks > $die_height - $edge_keepout} {
  utl::error FLW 931 "Bank rows reach $top_of_banks um, beyond the north edge channel"
}

# Bank columns: the eastern one against the east edge channel, the western one a shared channel and
# two halos further west; bank 2k on the west and 2k+1 on the east in row k, pins facing the channel
set east_x [snap [expr {$die_width - $edge_keepout - $bank_width}] $site_width $core_left down]
set west_x [snap [expr {$east_x - $shared_channel - 2 * $halo - $bank_width}] $site_width $core_left down]
dict for {index inst} $banks {
  set y [expr {$lowest + ($index / 2) * $row_pitch}]
  if {$index % 2} {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  }
}

# Return buffers: against the west edge channel, pins west, each level with its bank row
set buffer_x [snap [expr {$edge_keepout}] $site_width $core_left up]
dict for {index inst} $buffers {
  set y [snap [expr {$lowest + $index * $row_pitch + ($bank_height - $buffer_height) / 2.0}] $y_step 0 down]
  place_macro -macro_name [$inst getName] -location [list $buffer_x $y] -orientation R0 -exact
}

# Fix them and report, with the middle's width between the return buffer halo and the western banks
foreach inst [concat [dict values $banks] [dict values $buffers]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts [format "Narrow floorplan: middle %.2f um wide (%.2f to %.2f), bank rows %.2f to %.2f um at a pitch of %.2f, shared channel %.2f um" \
  [expr {$west_x - $halo - ($buffer_x + $buffer_width + $halo)}] [expr {$buffer_x + $buffer_width + $halo}] \
  [expr {$west_x - $halo}] $lowest $top_of_banks $row_pitch [expr {$east_x - $west_x - $bank_width - 2 * $halo}]]
