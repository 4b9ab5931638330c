# Baboon-ADF top level, ECO revision: the specification's limits, as for the base revision
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the top's own estimate of 15,000 cells
cells = 30000

# the top's share of the 2% drop per rail: the slice keeps 0.25%, since it
# measured 0.144% on its routed layout
[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.111

# core clock, 900 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# register port clock, 200 MHz, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# ingress from the receive parsers, which abut
[[timing.port]]
name = ["ing0_*", "ing1_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# verdicts to receive DMA, which sits farther away
[[timing.port]]
name = ["vrd0_*", "vrd1_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan ports in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
optional = true

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port
[[timing.port]]
name = ["ing0_*", "ing1_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# sustained verdict rate over uniformly hashed traffic, from the workload run
[[goal]]
figure = "bench_verdict_rate"
min = 1.6

# accept-to-verdict latency of headers that meet no conflict
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# outline: the bounding square of the L, side 2Q, with Q = 211.14 um from
# slices at 53% starting utilization, 10.8 um channels and the 0.54 um grid
[[goal]]
figure = "die_area_um2"
max = 178400
