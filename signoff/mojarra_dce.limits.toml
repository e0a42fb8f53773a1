# Mojarra-DCE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned 46,000 instances; ceiling twice that
cells = 92000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_64x64 = 2.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

# scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# record input, west edge
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# defect and action output, east edge
[[timing.port]]
name = "act_*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# event FIFO read side, north edge
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload: one record every two cycles, latency at most 8
[[goal]]
figure = "bench_records_per_kcycle"
min = 500

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

# outline at RTL freeze: 53% starting utilization, twice as wide as tall (229.97 x 116.99 um)
[[goal]]
figure = "die_area_um2"
max = 26904
