# Cancan-TRE, TCP stream normalizer slice: the specification's limits
kind = "block"
kit = "asap7"

# twice the estimate of about 80,000 cells, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5

# core clock, 1.15 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.026]

# AXI4-Lite clock, core divided by two
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.739
uncertainty_ns = [0.008, 0.026]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# ingress, from the abutting flow classifier
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# egress, to the abutting inspection engine
[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# AXI4-Lite, from the distant control hub, on axil_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# core reset, scan controls and clock ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# all 32 memories present: 28 of 256x128 and 4 of 256x32
[[goal]]
figure = "macro_area_um2"
min = 40700

# sustained rate on the workload, one beat per cycle in and out
[[goal]]
figure = "bench_beats_per_kcycle"
min = 950

# one segment header per cycle over four lanes
[[goal]]
figure = "bench_headers_per_kcycle"
min = 950

# in-order segment with nothing held, first beat in to first beat out
[[goal]]
figure = "bench_inorder_latency_cycles"
max = 14

# outline at RTL freeze: 62% starting utilization gave a die of 98,394 um2; the outline stays fixed from here on
[[goal]]
figure = "die_area_um2"
max = 98400
