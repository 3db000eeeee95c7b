# Arnica-NFU: limits of the specification for the level nfu_dense, the derivative of nfu in a denser outline.
# The limits are those of nfu, the outline of the requirements included.
kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                # static drop per rail

[routing]
top_layer = "M7"                 # signal on M1 to M7
top_supply_layer = "M9"          # M8 and M9 for power

[power]
corner = "SS"                    # targets at SS, 0.63 V, 100 C
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x28 = 1.0, fakeregfile_64x64 = 1.0 }

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ports: functional mode
[[timing.port]]
name = ["sched_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["box_*"]
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["tri_*"]
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Ports: scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_children_per_cycle"
min = 2
max = 6

[[goal]]
# cycles per node against ceil(6 / children per cycle), for 2 to 6 children
figure = "node_cycles_over_target"
value = "bench_node_cycles - (1 + min(1, max(0, 3 - bench_children_per_cycle)) + min(1, max(0, 6 - bench_children_per_cycle)))"
max = 0.0

[[goal]]
figure = "bench_tri_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_hit_latency"
max = 9

[[goal]]
figure = "bench_hit_under_miss_latency"
max = 9

[[goal]]
figure = "bench_hit_under_miss_outstanding"
min = 16

# Outline fixed at RTL freeze: 46% starting utilization, 1.3 tall as wide
# (die 152.334 x 197.910 um, core 150.174 x 195.210 um); one row either way
[[goal]]
figure = "die_area_um2"
min = 30100
max = 30200
