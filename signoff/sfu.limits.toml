# Surfel fusion engine, flat block in ASAP7: the specification's limits.
kind = "block"
kit = "asap7"

# planned size is about 80,000 placed cells at four lanes; this is a ceiling of twice that
cells = 160000

[limits]
# 3% per rail at 1.25 times the sustained full-rate power; static drop scales with current, so 2.4% at 1.0
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

# core clock, 1.47 GHz, in every mode that it clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.680
uncertainty_ns = [0.010, 0.020]

# scan shift clock, 100 MHz, muxed at the root of the core tree
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# TAP clock, 25 MHz, asynchronous to both
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.010, 0.020]

# pixel streams from the rasterizer, west edge
[[timing.port]]
name = "meas_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "win_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# map-manager and event ports, south edge
[[timing.port]]
name = "mm_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "evt_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# TAP, north edge: 40% of TCK
[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 16.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 16.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tdo*"
modes = ["func", "shift", "capture", "bist"]
output_ns = [0.0, 16.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every other port, clocks and resets included: drive and load only
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained conflict-free workload: lanes/4 pixels per cycle, within 2% over the measured window
[[goal]]
figure = "fusion_rate_per_lane"
value = "bench_pixels_per_kcycle / bench_lanes"
min = 245
