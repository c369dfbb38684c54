# Time one group of paths on the DEF of any flow stage, at SS, with wires
# estimated from the placement, so that the stages of two flows compare alike.
#
#   DEF=...def SDC=...sdc PROPAGATED=0|1 FROM='pattern' TO='pattern' \
#     openroad -no_init -exit scripts/stage_timing.tcl
#
# FROM and TO are pin patterns (clock pins of the launching registers, data
# pins of the capturing ones). PROPAGATED=1 after the clock tree is built.

set script_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
set corner SS
source $script_dir/corner_libraries.tcl
read_def $::env(DEF)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
if {$::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

set from [get_pins -hierarchical $::env(FROM)]
set to [get_pins -hierarchical $::env(TO)]
if {[llength $from] == 0 || [llength $to] == 0} {
    puts "stage timing: FROM matches [llength $from] pins, TO [llength $to]"
    exit 1
}
puts "stage timing: [file tail $::env(DEF)], [llength $from] start pins, [llength $to] end pins"
report_checks -path_delay max -from $from -to $to -format end -group_path_count 1
report_checks -path_delay max -path_group clk -format end -group_path_count 1
report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1
