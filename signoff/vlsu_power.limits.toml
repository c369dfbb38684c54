# Limits of the VLSU bank slice's power revision, from its specification: the 937.5 MHz grade, a drop-in
# for release 1.2 in the same outline and pins, at most 42.67 mW at the bench's power window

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

# Power at the bench's power window, on the routed netlist: release 1.2's 44.978 mW less the 2.3 mW that the
# cluster asks of each slice

[[goal]]
figure = "power_mw"
max = 42.67

# Hold margin at FF in every mode, for flat timing at the cluster top

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Outline of release 1.2, 136.08 x 204.12 um (3:2), kept so that the revision drops into the cluster's
# floorplan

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
