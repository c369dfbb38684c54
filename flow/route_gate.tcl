# Global route gate

# Stop before detailed routing unless setup is within 5% of the clk period
# and hold is met. The router itself stops on overflow beyond the tracks.
set period [get_property [get_clocks clk] period]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Route gate: setup %.1f ps, hold %.1f ps, clk period %.1f ps" $setup $hold $period]
if {$setup < -0.05 * $period || $hold < 0} {
  error "Route gate: timing at global route is too far from met for detailed routing"
}
