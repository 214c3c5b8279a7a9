# Chebba-PID sign-off limits

kind = "block"
kit = "ihp-sg13g2"
cells = 31000

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clock by mode
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

# scan ports
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# tracklet input from the adjacent merger
[[timing.port]]
name = "trk_in_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# result to the decision unit
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.75]
load_ff = 50

# event-data pass-through
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency from the bench
[[goal]]
figure = "bench_track_cycles"
max = 12.0

[[goal]]
figure = "bench_max_track_latency_cycles"
max = 20

[[goal]]
figure = "bench_min_evt_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_evt_latency_cycles"
max = 2

# outline at RTL freeze: 52% starting utilization after scan replacement, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 1976000
