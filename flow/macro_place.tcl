# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Snap x to the placement sites and y to a 2.16 um step, which lies on both
# the rows (0.27 um, from a core edge at 2.16 um) and the M4 tracks (0.048 um)
set site_width 0.054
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
  utl::error FLW 910 "Expected 8 banks and 4 return buffers, found [dict size $banks] and [dict size $buffers]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Spread four rows of banks evenly between the top and bottom keep-outs
set edge_keepout 10.0
set lowest [snap $edge_keepout $y_step 0 up]
set highest [snap [expr {$die_height - $edge_keepout - $bank_height}] $y_step 0 down]
set row_pitch [snap [expr {($highest - $lowest) / 3.0}] $y_step 0 down]
set lowest [expr {$lowest + [snap [expr {($highest - $lowest - 3 * $row_pitch) / 2.0}] $y_step 0 down]}]

# Place the two bank columns so that their pins face the shared channel,
# bank 2k on the west and 2k+1 on the east in row k
set bank_channel 24.0
set east_x [snap [expr {$die_width - $edge_keepout - $bank_width}] $site_width $core_left down]
set west_x [snap [expr {$east_x - $bank_channel - $bank_width}] $site_width $core_left down]
dict for {index inst} $banks {
  set y [expr {$lowest + ($index / 2) * $row_pitch}]
  if {$index % 2} {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  }
}

# Put the return buffers level with the bank rows, pins to the west. They
# stand 15 um of rows and a 2 um halo inside the core, which leaves the
# writeback registers rows long enough for taps.
set buffer_height [expr {[[[dict get $buffers 0] getMaster] getHeight] / double($dbu)}]
set buffer_x [snap [expr {$core_left + 15.0 + 2.0}] $site_width $core_left up]
dict for {index inst} $buffers {
  set y [snap [expr {$lowest + $index * $row_pitch + ($bank_height - $buffer_height) / 2.0}] $y_step 0 down]
  place_macro -macro_name [$inst getName] -location [list $buffer_x $y] -orientation R0 -exact
}

# Fix them and report
foreach inst [concat [dict values $banks] [dict values $buffers]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
