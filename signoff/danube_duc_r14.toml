# Danube-duc release 1.4 sign-off configuration: release 1.4's own layout, from its RTL (flow/r14.mk)
include = ["signoff/danube_duc.limits.toml", "signoff/ir_sources.toml", "signoff/danube_duc_common.toml"]
name = "danube_duc_r14"
design = "eco/resets/design.json"
patience = 4

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "aclk"]]

# the folder of the judged layout: the swap stage's results, or a scratch copy for a trial
[vars]
layout = "build/flow/results/asap7/danube_duc/r14_swap"

[files]
synth = "build/flow/results/asap7/danube_duc/r14/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# hand-off views of release 1.4, beside those of the earlier releases
[[rebuilt]]
committed = "views/r14/danube_duc.lef"
built = "build/r14/views/danube_duc.lef"

[[rebuilt]]
committed = "views/r14/danube_duc_*.lib"
built = "build/r14/views/danube_duc_*.lib"

[[rebuilt]]
committed = "views/r14/danube_duc_pin_order.txt"
built = "build/r14/views/danube_duc_pin_order.txt"

# Targets of the release
# Release 1.1's outline, so that the block drops into the place of the earlier releases
[[goal]]
figure = "die_area_um2"
max = 38152.5

# Leakage and total power at TT within release 1.3's bars
[[goal]]
figure = "leakage_power_mw"
max = 1.4097

[[goal]]
figure = "power_mw"
max = 99.7468

# Release 1.3's timing floor: setup at SS in func at least +20 ps, hold at least +3 ps at FF in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.003

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.003

# The clock trees hold release 1.3's figures, which are release 1.2's (run R7)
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
