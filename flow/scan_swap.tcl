# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Map every plain flop to its scan twin
set swapped 0
set left_over {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    if {[string match DFF* $master]} {
      lappend left_over "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

  # Rebuild the flop under its own name, since the scan twin has two more pins
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
if {[llength $left_over]} {
  utl::error FLW 901 "Flops without a scan twin: [join [lrange $left_over 0 9] {, }]"
}
