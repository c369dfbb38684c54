# Limits of the VLSU bank slice's faster grade, from its specification: the same slice at 1066.7 MHz
# (one eighth of the LPDDR5X-8533 rate), on the same outline, pins and bump array as the 937.5 MHz grade

kind = "block"
kit = "asap7"
cells = 100000                 # twice the 50,000-cell estimate; the size check allows 1.5 times this

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the peak workload's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The 937.5 MHz grade's 2.5 and 1.5 mW per macro, scaled by the clock (1066.7 / 937.5)
macro_mw = { fakeram_256x64 = 2.85, fakeregfile_64x64 = 1.71 }

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "tap", "capture"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["rp_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Port budgets of the 937.5 MHz grade, unchanged: the cluster outside the slice keeps its timing, so
# the slice takes the whole cut of the period

[[timing.port]]
name = ["uop_*"]
modes = ["func", "mbist", "tap", "capture"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["wb_*", "st_*"]
modes = ["func", "mbist", "tap", "capture"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["rf_*", "ev_*"]
modes = ["func", "mbist", "tap", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["rp_*"]
modes = ["func", "mbist", "tap"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["clk", "rp_clk", "tck"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, in cycles as in the 937.5 MHz grade

[[goal]]
figure = "bench_elements_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_load_latency_cycles"
max = 8

# Hold margin at FF in every mode, for flat timing at the cluster top

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Outline of the 937.5 MHz grade, 136.08 x 204.12 um (3:2), kept so that either grade drops into the
# cluster's floorplan

[[goal]]
figure = "die_area_um2"
min = 27776
max = 27777

[[goal]]
figure = "die_width_um"
min = 136.07
max = 136.09

[[goal]]
figure = "die_height_um"
min = 204.11
max = 204.13
