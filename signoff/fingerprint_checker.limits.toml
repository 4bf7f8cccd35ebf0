# fingerprint_checker: the specification's limits for the top level
kind = "block"
kit = "asap7"

# twice the estimate of 12,000 cells of the top's own logic
cells = 24000

[limits]
# 3% per rail in all: 2% for the top's grid, 1% inside the partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.5

# fabric clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# apb clock, asynchronous to clk
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# any other clock of the functional mode
[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.028]

# core interfaces
[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# l2 write ports
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# apb and the error interrupt
[[timing.port]]
name = ["apb_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every other port of the functional mode is held to the core budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift: half the 10 ns period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one store per cycle per core, from the sustained two-pair workload
[[goal]]
figure = "bench_store_rate"
min = 0.97

# strip outline, about 5:1: four partitions at 51% utilization, channels
# of at most 10 um, the center, the south channel and room for the top's
# own port buffers
[[goal]]
figure = "die_area_um2"
max = 51300.0
