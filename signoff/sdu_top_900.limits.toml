kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks of the 900 MHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# port budgets: the external delays of 1.1, so the neighbours' timing is unchanged
[[timing.port]]
name = ["cmt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["bank*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# neighbours' drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and release latency from the testbench, in core cycles
[[goal]]
figure = "bench_commit_stores_per_kcycle"
min = 2000

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 8

# kept from 1.1: new-line throughput and the release delay with one request credit per lane
[[goal]]
figure = "bench_new_line_stores_per_kcycle"
min = 1676

[[goal]]
figure = "bench_low_credit_release_delay_cycles"
max = 80

# throughput once every L1D set is full, each new line taking its way by a probe (L2 rule 3):
# the sustained workload, two stores per line, and one store per line
[[goal]]
figure = "bench_full_l1d_commit_stores_per_kcycle"
min = 2000

[[goal]]
figure = "bench_full_l1d_two_per_line_stores_per_kcycle"
min = 2000

[[goal]]
figure = "bench_full_l1d_new_line_stores_per_kcycle"
min = 1676

# the outline of releases 1.0 and 1.1: 176.64 x 353.28 um
[[goal]]
figure = "die_area_um2"
min = 62403
max = 62404
