# Danube-duc release 1.4 sign-off configuration: reset synchronizers rewired on the routed block of release 1.3
include = ["signoff/danube_duc.limits.toml", "signoff/ir_sources.toml", "signoff/danube_duc_common.toml"]
name = "danube_duc_resets"
design = "eco/resets/design.json"
patience = 4

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "aclk"]]

# the folder of the judged layout: the ECO's results, or a scratch copy for a trial
[vars]
layout = "build/flow/results/asap7/danube_duc/resets"

[files]
synth = "build/flow/results/asap7/danube_duc/resets/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Six flip-flops of three synchronizers, one test-mode select, the gates of the response valids and six
# cells of the slave's request fields change connections, and two NAND2 cells are added for the fields'
# selects. The router lays every signal net again from its guides, with the clock nets' wires kept, and
# the setup recovery then moves data-path cells on the worst paths from RVT to LVT.
[frozen]
start = "build/flow/results/asap7/danube_duc/leakage/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.4 rewires cells in place, adds two NAND2 cells in the fill beside the slave for the selects of its request fields, and changes the threshold flavour of data-path cells, so no other cell is added, removed or moved"

# hand-off views of release 1.4, beside those of the earlier releases
[[rebuilt]]
committed = "views/resets/danube_duc.lef"
built = "build/resets/views/danube_duc.lef"

[[rebuilt]]
committed = "views/resets/danube_duc_*.lib"
built = "build/resets/views/danube_duc_*.lib"

[[rebuilt]]
committed = "views/resets/danube_duc_pin_order.txt"
built = "build/resets/views/danube_duc_pin_order.txt"

# Targets of the release
# Connections and flavours, and the two NAND2 cells of the field selects
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# The clock trees keep release 1.3's figures, which are release 1.2's (run R7)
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
