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

Swap stage
----------

``make`` builds ``build/flow/results/asap7/danube_duc/leakage/6_final.odb``
from release 1.2's routed database by ``flow/leakage_stage.sh``. Each step
is a session of ``flow/leakage_swap.tcl`` with one corner loaded:

#. ``extract`` extracts the start database's wires once. No swap changes
   a wire, so every later session reads that SPEF.
#. ``check`` times one mode at one corner and judges the floor. Six of them
   run side by side for each database, both modes at SS, TT and FF. Each
   writes its worst slacks and electrical misses, and for every candidate
   the hold spare above that mode's and corner's floor. The check at SS in
   func mode also compares the setup of every endpoint with the start.
#. ``swap`` makes one round at SS in func mode. The candidates are taken
   in a fixed order, the most leaking first. Each is moved one flavour up
   and timed again at once. The swap stays only if every path that it can
   move keeps 1 ps above the 20 ps setup floor and the slew at the cell's
   output and loads stays within 240 ps. A candidate needs 2 ps of hold
   spare in each of the six checks of the database that the round starts
   from.
#. ``final`` writes the last database that met the floor as the variant's
   final database, DEF and netlist, and stops if any cell moved or was added
   or removed. The final database is checked once more, and the stage fails
   on any miss.

A swap changes the delay and output slew of the cell, and through its input
capacitance those of the drivers of its inputs. A slew reaches the next
cell's output through any of its inputs, so the pins that a swap can move
are the cell's own, the drivers of its input nets, and the outputs of every
other load on those nets and on its own output net. The worst slack through
these pins is read for setup after each swap, and for hold by the checks.

The floor is the release's: setup at least +20 ps at SS in func mode, no
endpoint that was above +20 ps below it, hold at least +3 ps at FF in both
modes, hold at TT and SS in each mode no worse than release 1.2's, and no
slew, capacitance or fanout miss at any corner and mode. The checks read
hold at TT and SS to 0.001 ps, the resolution of sign-off's figures.

The kit's clock gates pass the falling clock edge by an arc with the
condition ``ENA + !ENA*SE``. In shift mode ``scan_en`` holds ``SE`` at 1,
the condition is true, and the timer then disables the unconditional arc
that carries the rising edge, so every register behind a gate has no clock.
The stage's sessions read each SEQ library from a temporary copy without
that condition on its ``combinational_fall`` arcs. Sign-off times those
registers in shift mode too.

Runs
----

Each run is ``make`` of the stage's final database in the main checkout,
``NUM_CORES=8``, on R7's release 1.2 block.

V1
   The first round stopped at once on ``lsort -stable``, an option that
   Tcl 8.6 lacks; its merge sort is stable already. Run again, round 1
   swapped 17,105 cells, took setup at SS from +33.04 to +21.87 ps and the
   standard-cell leakage at SS from 1,295.2 to 707.4 uW. Its checks then
   failed hold at TT and SS in both modes, by comparing the unrounded hold
   (14.5118 ps) with the start's floor written to 0.001 ps (14.512). The
   stage dropped the round, as it should. The checks now compare both at
   0.001 ps.
V2
   Round 1 as in V1. The check at SS in shift mode read hold 0.001 ps below
   release 1.2's, 15.748 against 15.749 ps, on
   ``u_registers/response_data[23]`` into ``u_axi_slave/axi_rdata[23]``. No
   cell on that path changed. The last cell's output slew moved by 8 fs
   through a side input, whose driver's net had a swapped load, and the
   capture flip-flop's hold time moved with it. The pins that a swap can
   move now take in the outputs of every other load on the driver nets and
   of the cell's own loads.
V3
   Round 1 passed all six checks. The run was stopped in round 2, when the
   shift-mode checks were found to leave every register behind a clock gate
   without a clock (the clock-gate arcs above). At FF in shift mode they
   read hold +4.9 ps where sign-off reads +3.9 ps on
   ``scan_in[3]``, because ``at_mean_arrival`` then chose another reference
   pin. With the mended view every check equals sign-off's figures at every
   corner and mode (setup, hold and reference pins).
V4
   The run recorded below, with commit ed78fd9's stage. 33 minutes. A
   ``make leakage-views`` that followed went back through the sub-make's
   prerequisites, which in this kept build folder were older than the
   fresh checkout's sources, and ran release 1.2's synthesis, edit step and
   repair steps again before it was stopped, ahead of the route. Release
   1.2's routed database, DEF and GDS stayed R7's; its resynthesized netlist
   (``files.synth`` of both configurations) was written again, and
   ``equiv`` passed on it. The views were then made by ``make views`` with
   the release 1.3 layout's variables and the database held old.

The stage's log (``build/flow/results/asap7/danube_duc/leakage/8_leakage.log``)
of V4, without the progress lines:

.. code-block:: text

   [INFO FLW-1223] Round 1: 17222 candidates; swapped SL to L 11812, L to R 5343; kept for setup 28, hold 18, slew 19, no path 2, no master 0.
   [INFO FLW-1224] Round 1: setup at the slow corner 33.04 ps before, 21.87 ps after; standard-cell leakage at the slow corner 1295.156 uW before, 707.801 uW after.
   [INFO FLW-1223] Round 2: 11879 candidates; swapped SL to L 0, L to R 11323; kept for setup 502, hold 18, slew 34, no path 2, no master 0.
   [INFO FLW-1224] Round 2: setup at the slow corner 21.87 ps before, 21.06 ps after; standard-cell leakage at the slow corner 707.801 uW before, 623.932 uW after.
   [INFO FLW-1223] Round 3: 556 candidates; swapped SL to L 0, L to R 10; kept for setup 495, hold 18, slew 31, no path 2, no master 0.
   [INFO FLW-1224] Round 3: setup at the slow corner 21.06 ps before, 21.05 ps after; standard-cell leakage at the slow corner 623.932 uW before, 623.870 uW after.
   [INFO FLW-1216] Swaps against release 1.2: L to R 5343, SL to R 11333, SL to L 479; no cell moved, added or removed.
   [INFO FLW-1218] Floor met: func mode, slow corner: setup 21.1 ps, hold 14.5 ps (floor 14.5), 0 slew, 0 capacitance, 0 fanout misses.
   [INFO FLW-1218] Floor met: shift mode, fast corner: setup 7638.0 ps, hold 3.9 ps (floor 3.0), 0 slew, 0 capacitance, 0 fanout misses.
   leakage stage: final database from round_3, floor met in both modes at every corner.

The stage was run a second time on the same block, in folders of its own
(``FLOW_VARIANT=leakage_repeat``), with the same thread count. Its final
database, DEF and netlist equal V4's byte for byte, and its log has the same
lines; only the order of the six checks' lines, which run side by side,
differs.

Every one of the six checks met the floor after each round. 17,155 cells
changed flavour, all combinational. The 17 combinational cells left in
SLVT and 529 left in LVT are on paths within a swap of the setup floor, or
near the hold floor. Setup at SS ends 1.05 ps above the floor: the slack
was spent, as the release intends.

Result against release 1.2
--------------------------

Sign-off of ``danube_duc_leakage`` on V4's layout (``signoff run
signoff/danube_duc_leakage.toml -j 8``) against R7's ``danube_duc_interval``.
The standard-cell leakage by sign-off is its ``leakage_power_mw`` less the
ten SRAM models' 1.289 mW. Power at SS and FF comes from sign-off's
``power`` check run with ``[power] corner`` set to that corner
(``studies/leakage_power/``, ``--only power``), on the same workload. The
project's own figures are ``flow/leakage_report.tcl``'s.

.. list-table:: Release 1.3 (V4) against release 1.2 (R7)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - Standard-cell leakage at SS, own report
     - 1,295.2 uW
     - 623.9 uW
     - -51.8%
   * - Standard-cell leakage at TT, own report
     - 179.0 uW
     - 70.1 uW
     - -60.8%
   * - Standard-cell leakage at FF, own report
     - 109.9 uW
     - 41.1 uW
     - -62.6%
   * - Standard-cell leakage at TT, sign-off
     - 201.2 uW
     - 70.6 uW
     - -64.9%
   * - Standard-cell leakage at SS, sign-off's power run
     - 1,421.8 uW
     - 612.0 uW
     - -57.0%
   * - Standard-cell leakage at FF, sign-off's power run
     - 124.3 uW
     - 41.9 uW
     - -66.3%
   * - SRAM leakage, every corner (model)
     - 1,289.0 uW
     - 1,289.0 uW
     -
   * - ``leakage_power_mw`` at TT (goal at most 1.4097)
     - 1.4902 mW
     - 1.3596 mW
     - -8.8%
   * - Total power, workload, TT
     - 99.75 mW
     - 98.72 mW
     - -1.0%
   * - Total power, workload, SS
     - 95.49 mW
     - 93.39 mW
     - -2.2%
   * - Total power, workload, FF
     - 109.84 mW
     - 108.49 mW
     - -1.2%
   * - Setup, func, SS / TT / FF
     - +33.0 / +124.6 / +173.9 ps
     - +21.1 / +118.0 / +170.6 ps
     -
   * - Setup, shift, SS / TT / FF
     - +7,340.1 / +7,543.3 / +7,651.2 ps
     - +7,298.3 / +7,519.2 / +7,638.0 ps
     -
   * - Hold, func, SS / TT / FF
     - +14.5 / +9.5 / +3.9 ps
     - +14.5 / +9.5 / +3.9 ps
     - none (equal to 1 fs)
   * - Hold, shift, SS / TT / FF
     - +15.7 / +10.4 / +3.9 ps
     - +15.7 / +10.4 / +3.9 ps
     - none (equal to 1 fs)
   * - Cells R / L / SL, fill, decap and taps aside
     - 34,264 / 19,082 / 12,368
     - 50,940 / 14,218 / 556
     -
   * - SLVT share
     - 18.8%
     - 0.8%
     -
   * - ``clk`` skew, SS / TT / FF
     - 54.9 / 40.8 / 32.7 ps
     - 54.9 / 40.8 / 32.7 ps
     - none
   * - Clock-pin slew, SS / TT / FF
     - 48.2 / 38.8 / 35.1 ps
     - 48.2 / 38.8 / 35.1 ps
     - none
   * - Cells added, removed, moved; nets rerouted
     -
     - 0, 0, 0; 0 (17,155 resized)
     -
   * - Block cycles on the final netlist
     - 1,156.7
     - 1,156.7
     -
   * - IR drop
     - 1.10%
     - 1.10%
     -

Skew and slew at each corner come from ``make leakage-clock-report`` and,
for release 1.2, ``make interval-clock-report`` on R7's build. They are
equal to 0.1 ps at every corner, and sign-off's ``clock_skew_ns`` and
``clock_slew_ps`` are equal to the last digit. The combinational cells' power at TT falls from
9.60 to 8.57 mW, of which 0.13 mW is leakage and the rest internal and
switching power, as sign-off computes it with the new flavours' tables.
Clock and sequential power are unchanged.

The views (``make leakage-views``) have the LEF and pin order of release 1.2
byte for byte, and the five own checks passed on V4's layout: four-state
reset, scan flush with release 1.2's chain lengths, floorplan, SLVT share
(0.8%) and ``views-check``.

.. figure:: ../doc/layout_leakage.png

   Release 1.3's routed block, V4. Red cells moved to RVT, blue cells to
   LVT; grey cells kept their flavour. Macros are dark.

The big logic areas of the banks, lanes and scheduler are almost all red:
their paths had hundreds of ps to spare. The channels next to the SRAMs and
the register file keep more of their flavours, as their paths are short of
slack or close to the hold floor.

Checks on bad inputs
--------------------

``make leakage-fault`` runs one round with the floor and margins set aside,
which swaps every candidate one flavour up, and then the final check at SS
in func mode with the real floor. On V4's build it printed:

.. code-block:: text

   [INFO FLW-1223] Round 1: 17222 candidates; swapped SL to L 11829, L to R 5391; kept for setup 0, hold 0, slew 0, no path 2, no master 0.
   [INFO FLW-1224] Round 1: setup at the slow corner 33.04 ps before, -188.19 ps after; standard-cell leakage at the slow corner 1295.156 uW before, 706.584 uW after.
   [WARNING FLW-1219] Floor missed: func mode, slow corner: setup -188.2 ps, hold 19.8 ps (floor 14.5), 1 slew, 0 capacitance, 0 fanout misses; setup -188.19 ps below 20.00 ps, 164 endpoints worse than the floor allows, 1 slew misses.
   [ERROR FLW-1220] The swapped block misses the floor in func mode at the slow corner.

The check failed, as it must, and the target passed. One flavour step for
every candidate saves less (706.6 uW) than V4's three rounds (623.9 uW),
and misses setup by 208 ps: the slack, not the number of candidates, sets
what can be saved.

``make leakage-figures`` with a database that does not exist stops with
"leakage-figures: no report for broken", so ``make signoff`` fails when a
configuration's leakage figure cannot be read. V1 and V2 above showed the
stage dropping a round whose checks missed the floor.

Shift mode with the kit's clock-gate view
-----------------------------------------

The flow's older sessions that time shift mode, the interval ECO's shift
repair among them, read the kit's clock-gate view. How much of the block
they leave untimed was measured on R7's release 1.2 block
(``build/flow/results/asap7/danube_duc/interval/6_final.odb``) with
sign-off's parasitics of that layout, by
``studies/shift_clock_gate/run_study.sh``, which loads each corner with
each view and ``constraints/shift.sdc`` and counts the register pins that
the timer reaches. It printed:

.. code-block:: text

   STUDY view kit corner fast: 6740 of 12468 register clock pins with a rising clock arrival, 13793 of 38114 register data pins with a hold check; worst setup 7651.2 ps, worst hold 4.9 ps
   STUDY view mended corner fast: 12468 of 12468 register clock pins with a rising clock arrival, 25604 of 38114 register data pins with a hold check; worst setup 7651.2 ps, worst hold 3.9 ps
   STUDY view kit corner slow: 6740 of 12468 register clock pins with a rising clock arrival, 13793 of 38114 register data pins with a hold check; worst setup 7340.1 ps, worst hold 15.7 ps
   STUDY view mended corner slow: 12468 of 12468 register clock pins with a rising clock arrival, 25604 of 38114 register data pins with a hold check; worst setup 7340.1 ps, worst hold 15.7 ps

With the kit's view, 5,728 of the 12,468 register clock pins get no rising
clock in shift mode, and 11,811 register data pins lose their hold check.
A shift-mode repair that reads it cannot see those registers' hold. The
worst hold at FF reads +4.9 ps with the kit's view against +3.9 ps with the
mended view, which is sign-off's figure: the constraints' port budgets then
count from another reference pin (run V3 above). The released layouts are not
affected: sign-off times every register in shift mode and passed on
releases 1.1 and 1.2, and release 1.3's stage reads the mended view. The
older sessions were not changed, since they are inputs of releases 1.1 and
1.2; the README lists them as a weakness. The study fails when a session
fails: with a database that does not exist it stopped at the first session
(ORD-0007) and returned 2.
