# Netlists, abstract and supply shapes of the routed block

set corner SS
set design $::env(LAYOUT_DESIGN)
set out_dir $::env(LAYOUT_DIR)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $design
set block [ord::get_db_block]
puts "layout views: $design"

# Find the physical-only masters (taps, fillers, decaps), which have no timing view
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $physical $master] < 0 && ![$inst isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
        lappend physical $master
    }
}
puts "layout views: physical-only masters [lsort $physical]"

# Write the netlist with every instance and the supplies, and the logic alone
write_verilog -include_pwr_gnd $out_dir/vlsu_physical.v
write_verilog -remove_cells $physical $out_dir/vlsu.v

# Write the abstract, each routing layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out_dir/vlsu_abstract.lef

# List the supply shapes on M8 and M9, in um, for the abstract's pins
set units [expr {double([$block getDbUnitsPerMicron])}]
set shapes [open $out_dir/supply_shapes.tsv w]
puts $shapes "net\tlayer\tx0\ty0\tx1\ty1"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} {
                continue
            }
            puts $shapes [join [list [$net getName] $layer \
                                  [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                                  [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]] \t]
        }
    }
}
close $shapes
puts "layout views: wrote the netlists, the abstract and the supply shapes in $out_dir"
