# Scan links swapped in chain 5

set chain 5
set position 336

# Find two neighbouring flops of the chain in the stitch report
set report [open $::env(CHAIN_REPORT) r]
set members {}
set current -1
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) length} $line -> number]} {
        set current $number
    } elseif {$current == $chain && [regexp {^\s+(\S+)\s+\S+$} $line -> name] && $name ne "lockup"} {
        lappend members $name
    }
}
close $report
set block [ord::get_db_block]
set first [$block findInst [lindex $members $position]]
set second [$block findInst [lindex $members [expr {$position + 1}]]]
if {$first eq "NULL" || $second eq "NULL"} {
    error "chain $chain has no flops $position and [expr {$position + 1}] in the netlist"
}

# Exchange their scan inputs. The first flop then shifts into itself and
# drops out of the chain, so the chain is one flop short.
set first_pin [$first findITerm SI]
set second_pin [$second findITerm SI]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "defect: chain $chain, scan inputs of [$first getName] and [$second getName] exchanged\
      ([$first_net getName], [$second_net getName])"
