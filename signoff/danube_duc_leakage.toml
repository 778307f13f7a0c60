# Danube-duc release 1.3 sign-off configuration: threshold-voltage swaps on the routed block of release 1.2
include = ["signoff/danube_duc.limits.toml", "signoff/ir_sources.toml", "signoff/danube_duc_common.toml"]
name = "danube_duc_leakage"
# release 1.2's patched RTL and testbench
design = "eco/interval/design.json"
patience = 4

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "aclk"]]

# the folder of the judged layout: the swap stage's results, or a scratch copy for a trial
[vars]
layout = "build/flow/results/asap7/danube_duc/leakage"

[files]
# release 1.2's resynthesised netlist: a swap changes no logic
synth = "build/flow/results/asap7/danube_duc/interval/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The swaps change the master of data-path cells between flavours of one footprint, and nothing else.
[frozen]
start = "build/flow/results/asap7/danube_duc/interval/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# every layer that carries signal or supply wires in release 1.2's routed block
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "release 1.3 changes only the threshold flavour of data-path cells on release 1.2's routed block, so no cell moves and no wire changes"

# hand-off views of release 1.3, beside those of releases 1.1 and 1.2
[[rebuilt]]
committed = "views/leakage/danube_duc.lef"
built = "build/leakage/views/danube_duc.lef"

[[rebuilt]]
committed = "views/leakage/danube_duc_*.lib"
built = "build/leakage/views/danube_duc_*.lib"

[[rebuilt]]
committed = "views/leakage/danube_duc_pin_order.txt"
built = "build/leakage/views/danube_duc_pin_order.txt"

# Targets of the release
# An implant-only change: no cell added, removed or moved, and no net rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Standard-cell leakage at TT at least 40% below release 1.2's. In run R7's instance power of
# danube_duc_interval (power/instances.tsv), the ten SRAM models leak 1.2890 mW and the standard cells
# 0.2012 mW, 1.4902 mW in all. The bar is 1.2890 + 0.6 x 0.2012 = 1.4097 mW.
[[goal]]
figure = "leakage_power_mw"
max = 1.4097

# Total power at TT on the sustained workload no higher than release 1.2's, 99.7469 mW in run R7
[[goal]]
figure = "power_mw"
max = 99.7468

# The floor of the swaps at sign-off: setup at SS in func at least +20 ps, hold at least +3 ps at FF in
# both modes, and hold at TT and SS in each mode no worse than release 1.2's in run R7
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.003

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.003

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.009466

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.014512

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.010393

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.015749

# The clock trees are release 1.2's: skew and clock-pin slew no higher than in run R7. R7's skew of
# 0.054851 ns is held as 0.05485100000000004, so the bar sits 0.1 fs above it.
[[goal]]
figure = "clock_skew_ns"
max = 0.0548511

[[goal]]
figure = "clock_slew_ps"
max = 38.834

# Real time on the final netlist
[[goal]]
figure = "bench_block_cycles"
max = 1562.5
