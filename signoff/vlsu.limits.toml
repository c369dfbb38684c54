# Limits of the VLSU bank slice, from its specification

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the peak workload's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.5 }

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "tap", "capture"]
period_ns = 1.0667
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

# Port budgets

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

# Throughput and latency

[[goal]]
figure = "bench_elements_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_load_latency_cycles"
max = 8

# Outline, fixed at RTL freeze: 136.08 x 204.12 um (3:2), the placed design at 53% utilization

[[goal]]
figure = "die_area_um2"
min = 27776
max = 27777
