# Clock gate test enables

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Put every clock gate's test enable on scan_en. Synthesis ties the inferred gates' test enable low;
# the RTL's own gates already take scan_en.
set moved 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    incr kept
    continue
  }
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {![string match TIELO* $driver]} {
    utl::error FLW 911 "Clock gate [$inst getName]: test enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
}

# Remove tie cells that drove nothing but the gates' test enables
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm L]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "Clock gate test enables: $moved moved from a tie cell to scan_en, $kept already on it, $removed tie cells removed"
