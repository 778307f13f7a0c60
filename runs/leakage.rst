Leakage recovery by threshold-voltage swaps
===========================================

Release 1.3 cuts the standard cells' leakage of release 1.2 by moving
data-path cells to a higher threshold flavour on release 1.2's routed block
(``build/flow/results/asap7/danube_duc/interval/6_final.odb``). The R, L and
SL flavours of an ASAP7 cell share size, pins and metal and differ only in
their implant layers, so no cell moves, no wire changes and no route is run.
The swaps are made by ``flow/leakage_swap.tcl``, driven round by round by
``flow/leakage_stage.sh`` from ``eco/leakage/leakage.mk``. The leakage
report is ``flow/leakage_report.tcl``. Sign-off's configuration is
``signoff/danube_duc_leakage.toml``.

All figures on this page come from the main checkout's build folder, which
holds the databases of release run R7 (runs/release.rst). Each section
names its run. Runs V1 and up are runs of the swap stage.

Start: release 1.2 before any swap
----------------------------------

``make leakage-report`` with ``LEAKAGE_DB`` set to release 1.2's routed
database, at each corner, and at SS with the stage's extracted parasitics
(``LEAKAGE_SPEF``) for the slack table. Leakage is Liberty's, weighted by
the default state probabilities. Kinds: ``clock`` is a cell with an input on
a clock network other than a register's clock pin (pin buffer, root, trunk,
delay and leaf buffers, clock gates, SRAM clock drivers, dummy loads);
``sequential`` is a flip-flop; ``fill`` holds filler, decap and tap cells.

.. list-table:: Leakage of release 1.2 by kind and flavour (uW)
   :header-rows: 1

   * - Kind
     - Flavour
     - Cells
     - SS
     - TT
     - FF
   * - SRAM models
     - 
     - 10
     - 1,289.0
     - 1,289.0
     - 1,289.0
   * - clock
     - R
     - 73
     - 0.3
     - 0.0
     - 0.0
   * - clock
     - L
     - 1,257
     - 69.3
     - 6.6
     - 3.4
   * - clock
     - SL
     - 539
     - 162.2
     - 24.8
     - 15.4
   * - sequential
     - R
     - 26
     - 0.1
     - 0.0
     - 0.0
   * - sequential
     - L
     - 12,432
     - 328.5
     - 34.0
     - 18.5
   * - combinational
     - R
     - 34,165
     - 37.3
     - 2.6
     - 2.1
   * - combinational
     - L
     - 5,393
     - 47.5
     - 4.9
     - 2.7
   * - combinational
     - SL
     - 11,829
     - 650.0
     - 106.1
     - 67.8
   * - standard cells
     - all
     - 65,714
     - 1,295.2
     - 179.0
     - 109.9

Fill, decap and tap cells (118,065) leak nothing in the kit's Liberty.

The SRAM model gives 128.9 uW a macro at every corner, since it is a
typical-only model. Sign-off's own power figure (TT, with the sustained
workload's activity, run R7) gives 201.2 uW for the standard cells and
1,289.0 uW for the SRAMs, 1,490.2 uW in all. It is higher than this
report's 179.0 uW at TT because sign-off weighs the state-dependent leakage
by the workload's signal probabilities.

Cells per flavour, fill, decap and taps aside: RVT 34,264 (52.1%), LVT
19,082 (29.0%), SLVT 12,368 (18.8%).

Setup slack at SS (func) of the data-path cells of the LVT and SLVT
flavours, the worst of the paths through each cell, with their leakage at
SS:

.. list-table:: Setup slack at SS of the LVT and SLVT data-path cells of release 1.2
   :header-rows: 1

   * - Slack (ps)
     - Comb. SLVT cells
     - uW
     - Comb. LVT cells
     - uW
     - Flip-flops (LVT)
     - uW
   * - below 30
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 30 to 60
     - 3
     - 0.2
     - 25
     - 0.3
     - 20
     - 0.5
   * - 60 to 100
     - 38
     - 1.9
     - 86
     - 0.8
     - 87
     - 2.2
   * - 100 to 150
     - 435
     - 20.5
     - 162
     - 2.0
     - 543
     - 13.7
   * - 150 to 200
     - 993
     - 48.8
     - 282
     - 3.3
     - 1,207
     - 30.4
   * - 200 to 300
     - 3,185
     - 174.6
     - 1,245
     - 12.1
     - 2,011
     - 51.2
   * - 300 to 500
     - 6,590
     - 374.3
     - 2,765
     - 23.3
     - 5,446
     - 146.7
   * - 500 and more
     - 585
     - 29.8
     - 760
     - 5.6
     - 3,118
     - 83.8
   * - no constrained path
     - 0
     - 0
     - 68
     - 0.3
     - 0
     - 0

What the start allows. The clock cells (231.8 uW at SS) are never swapped.
The flip-flops (328.6 uW at SS) keep their flavour, as the trial below
explains. That leaves the combinational cells: 650.0 uW in SLVT and
47.5 uW in LVT at SS, of 1,295.2 uW. A 40% cut at SS is 518 uW, about 80% of
the combinational SLVT leakage. Almost every SLVT data cell has more than
100 ps of setup slack, so the slack allows it, if the slack is not used up
by many swaps on one path.

Frozen trial
------------

On a scratch copy of release 1.2's routed database, one data cell
(``gen_bank[0].u_bank/_5312_``, ``NAND2x1`` from SL to L) and one scan
flip-flop (``gen_bank[0].u_bank/busy$_SDFF_PN0_``, ``SDFHx1`` from L to R)
were swapped by ``dbInst swapMaster``. ``signoff run
signoff/danube_duc_leakage.toml --only frozen`` with ``layout`` pointed at
the copy, in an output folder of its own, passed: 20 of 20 items, 0 changes
in logic, ports, pins, pin order, outline, placement and clock tree and on
every layer from M1 to M7 and V1 to V6; figures ``cells_resized=2``, no cell
added, removed or moved, no net rerouted. So ``frozen`` does not count a
sink's flavour as a change of the clock tree.

Flip-flops are still not swapped. The clock pin's capacitance differs
between flavours (``SDFHx1`` at SS: 0.476 fF in SLVT, 0.462 fF in LVT,
0.448 fF in RVT), so each swapped flip-flop takes load off its leaf and
moves the arrivals of every sink on that leaf. The release keeps the clock
trees, their skew and their clock-pin slew as in 1.2. With no register
swapped, no hold requirement changes (design review L3), and the
flip-flops' 328.6 uW at SS stays.
