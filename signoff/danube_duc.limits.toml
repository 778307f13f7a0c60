# Danube-duc specification limits
kind = "block"
kit = "asap7"

# planned size, doubled as a ceiling for synthesis settings
cells = 100000

# core clock and AXI4-Lite clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west edge, carrier bus
[[timing.port]]
name = "cb_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# east edge, IFFT link
[[timing.port]]
name = "ifft_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# north edge, sample output
[[timing.port]]
name = "smp_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# south edge, AXI4-Lite
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# static drop per rail, with 4 mW in each SRAM
[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 4.0

# M8 and M9 belong to the chip's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# real time, one block for both paths every 1,562.5 cycles
[[goal]]
figure = "bench_block_cycles"
max = 1562.5

# outline at RTL freeze, which does not grow
[[goal]]
figure = "die_area_um2"
max = 38153
