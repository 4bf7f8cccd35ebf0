# checker_partition: the specification's limits for one hardened partition
kind = "block"
kit = "asap7"

# twice the partition estimate of 24,000 cells
cells = 48000

[limits]
# 3% per rail in all: 2% for the top's grid, 1% inside the partition
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 2.0

# fabric clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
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

# frozen partition outline: the cell and SRAM area of the frozen RTL at 51%
# utilization, about 102.1 by 76.4 um with its margins
[[goal]]
figure = "die_area_um2"
min = 7700.0
max = 7800.0
