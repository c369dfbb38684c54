# Netlist of a placed DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PLACED_DEF)

# Plant the defect of a bad-input run
if {[info exists ::env(NETLIST_DEFECT)]} {
    source $::env(NETLIST_DEFECT)
}

# Leave out taps, fill and decaps, which have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
