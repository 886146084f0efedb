# hme_top: the spine and the eight banks

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: a ceiling of twice the specification's estimate of 36,000 instances
cells = 72000

[limits]
# Static drop at the virus power. The specification allows 3% at 1.25 times that power,
# so 2.4% at it, shared as 0.6% in the bank and 1.8% at the top.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional mode: 1.4 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Ring clock, functional mode: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Both clocks in scan shift: 200 MHz
[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Reconstructed luma in, north edge
[[timing.port]]
name = ["recon_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Probes in, south edge
[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

# Result lanes out, south edge
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Reference bus pass-through, west to east
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# CSR ring, on the ring clock
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: every port, at the ring's 40% share of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: eight probes and one insert per cycle
[[goal]]
figure = "bench_probe_rate"
min = 7.99

[[goal]]
figure = "bench_insert_rate"
min = 0.999

# Probe to result without contention
[[goal]]
figure = "bench_idle_latency"
max = 20

# Outline, fixed at RTL freeze: banks at 63% utilization in a 2:1 die of 520.56 x 260.28 um
[[goal]]
figure = "die_area_um2"
max = 135500
