# Timing after global route, reported without a gate, for trials that are timed where they land
set period [get_property [get_clocks clk] period]
puts [format "Route report: setup %.1f ps, hold %.1f ps, clk period %.1f ps" \
  [worst_slack -max] [worst_slack -min] $period]
report_tns
