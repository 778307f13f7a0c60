Release runs
============

Every run is ``make signoff SIGNOFF_FLAGS=--record`` on eight threads, each
in a fresh clone with its own empty build folder and the locked limits
beside it, so that ``lock`` is judged.

Run R1 (commit d55bd83)
-----------------------

R1 is the first clean build with the scan chains ordered by clock leaf, the
SRAM clock pins on leaf drivers of their own and the buffer at the ``clk``
pin (runs/hold_buffers.rst). It took 125 minutes, 60 of them in detailed
routing, which started at 20,737 violations and ended at none. Global
routing had no overflow on any layer.

.. code-block:: text

   [INFO FLW-0936] Handshake: 709 register pairs, worst skew 28.1 ps (u_axi_slave/request_data[31]$_SDFFCE_PN0P_ and u_registers/access_data[31]$_DFFE_PP_ at the fast corner).
   [INFO RSZ-0032] Inserted 4073 hold buffers.
   [INFO RSZ-0032] Inserted 358 hold buffers.
   [INFO FLW-0973] 0 of 1217 clock nets had a flip-flop over 58.0 ps at the typical corner.
   [INFO FLW-0950] Routed block, fast corner: setup wns 178.4 ps tns 0.0 ps, hold wns -9.5 ps tns -22.9 ps, 6 hold endpoints below 0.
   [INFO FLW-0953] Round 1: 13 endpoints below 2.0 ps, 13 cells swapped, hold wns -3.0 ps.
   [INFO FLW-0953] Round 2: 3 endpoints below 2.0 ps, 2 cells swapped, hold wns 0.4 ps.
   [INFO FLW-0950] After the ECO, fast corner: setup wns 178.4 ps tns 0.0 ps, hold wns 0.4 ps tns 0.0 ps, 0 hold endpoints below 0.

The ECO's clock step found nothing to change, so every clock pin keeps its
margin without a flavour swap. Its hold step swapped 15 cells to RVT, most of
them bank write-data registers into their SRAMs, and one endpoint stayed at
+0.4 ps, where no candidate was left.

.. code-block:: text

   SIGNOFF FAIL danube_duc (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt

Every check passed but ``rebuilt``, which compared the new timing models with
the copies in ``views/`` of the earlier layout (2,725 entries of the SS
model differ, the area among them). The models, LEF and pin order of R1 and
its ``runs/signoff.csv`` were then committed (bf6940d), and run R2 repeats
the whole build from a fresh clone of that commit.

Run R2 (commit bf6940d), release 1.0
------------------------------------

R2 is the same command in a fresh clone of bf6940d, which adds R1's views and
``runs/signoff.csv`` to d55bd83 and changes no input of the flow. It took
128 minutes. Its flow logs match R1's line for line where they report
figures (20,737 router violations in the first pass, 4,073 and 358 hold
buffers, the same 15 ECO swaps and +0.4 ps), and its sign-off wrote the same
14 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 583 s
   PASS  drc          3 of 3 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1100 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS danube_duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt

``make views-check`` is not part of ``make signoff``. Run on R1's views,
which equal R2's, it fails on 46 output-hold ports (runs/views_check.rst).

A later clean rebuild of 75eff1b, whose commits after bf6940d change
documents only, ended in ``SIGNOFF FAIL`` on ``rebuilt`` alone after 209
minutes, with every figure equal to R2's. The tool had written the two
timing groups of ``rst_n`` in the slow model in the other order
(runs/views_repeat.rst).

Run R3 (commit 2691c60), release 1.0.1
--------------------------------------

R3 is the same command in a fresh clone of 2691c60. That commit changes the
views and the checks around them, and no input of the flow up to the ECO's
GDS: ``flow/views.tcl`` also measures the earliest clock-to-output
arrivals, ``scripts/liberty_views.py`` writes the four models in a fixed
order, the SPEF header's date is left empty, and ``make views-check`` is one
of the project's own checks (runs/views_repeat.rst, runs/views_check.rst).
The locked folder now also holds the testbench, which equals ``tb/``.

R3 took 131 minutes (2:11:26 wall clock) and peaked at 28.6 GB. Its flow
logs give the same figures as R1 and R2 (20,737 router violations in the
first pass, 4,073 and 358 hold buffers, 15 ECO swaps, +0.4 ps), and its
sign-off wrote a ``runs/signoff.csv`` equal to the committed one byte for
byte, so every recorded figure equals release 1.0's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        42 of 42 items passed, 211 s
   PASS  clocks       16 of 16 items passed, 829 s
   PASS  drc          3 of 3 items passed, 976 s
   PASS  mutants      2 of 2 items passed, 1047 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS danube_duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt
   PASS  views-check

The four models, the LEF and the pin order that R3 built equal the copies
in ``views/``, which ``make views`` had written from R2's database, and its
``views-check`` ended in ``601 timed ports, 601 pass, 0 fail`` with the
figures of runs/views_check.rst.

Before and after
----------------

"Before" is run 3 of runs/signoff_clean.rst (base layout of 3f7edc9, ECO of
16bf632). "After" is R1. Slack, power, cells and area are sign-off's
figures. Hold buffers come from ``flow/hold_census.tcl`` on the final
database at the fast corner with the extracted SPEF (``7_hold_census.log``).
The clock figures come from ``scripts/clock_report.tcl`` (``make
clock-report``) on the final database of each run, which gives the same
means and ``clk`` skew as sign-off's ``clocks`` check.

.. list-table:: Hold buffers and their cost
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold buffers on scan links only
     - 6,305
     - 222
   * - Hold buffers on functional paths only
     - 3,894
     - 4,203
   * - Hold buffers on both
     - 1,121
     - 6
   * - Placed cells (sign-off)
     - 74,974
     - 67,847
   * - Cell area
     - 10,809 um2
     - 10,286 um2
   * - Utilization
     - 49.3%
     - 47.9%
   * - Hold slack, ``func``, SS / FF
     - +8.9 / +2.0 ps
     - +8.0 / +0.4 ps
   * - Hold slack, ``shift``, SS / FF
     - +10.0 / +2.1 ps
     - +9.0 / +0.4 ps
   * - Setup slack, ``func``, SS / TT / FF
     - +19.0 / +130.9 / +178.1 ps
     - +20.3 / +128.9 / +178.4 ps
   * - Power on the sustained workload (TT)
     - 101.9 mW
     - 101.4 mW
   * - Routed wire
     - 424.7 mm
     - 405.8 mm

The power fell by 0.5 mW only, because the SRAMs take 68.3 mW of it by the
``macro_mw`` setting. Logic and clock power fell from 33.6 mW to 33.0 mW.

.. list-table:: Clock trees at each corner (extracted, ``func`` mode)
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - ``clk`` mean insertion
     - 292.1 ps
     - 301.6 ps
     - 225.9 ps
     - 236.0 ps
     - 188.6 ps
     - 198.5 ps
   * - ``clk`` skew (12,251 flip-flops)
     - 64.0 ps
     - 64.8 ps
     - 58.5 ps
     - 59.6 ps
     - 55.9 ps
     - 57.2 ps
   * - ``aclk`` mean insertion
     - 321.2 ps
     - 320.6 ps
     - 239.9 ps
     - 239.8 ps
     - 191.8 ps
     - 191.9 ps
   * - ``aclk`` skew (100 flip-flops)
     - 10.1 ps
     - 11.0 ps
     - 10.1 ps
     - 10.9 ps
     - 10.3 ps
     - 11.2 ps
   * - Worst ``clk``/``aclk`` handshake pair
     - 33.6 ps
     - 23.6 ps
     - 17.6 ps
     - 7.5 ps
     - 13.1 ps
     - 16.7 ps
   * - Worst clock-pin slew, flip-flops and SRAMs
     - 90.7 ps
     - 36.1 ps
     - 86.4 ps
     - 32.0 ps
     - 84.3 ps
     - 30.6 ps

The worst clock pin before was the clock pin of mask SRAM 1, on the leaf it
shared with registers. Sign-off's ``clocks`` check judges flip-flop clock
pins at the typical corner (limit 60 ps), where run 3 read 58.6 ps after the
ECO's SLVT swap and R1 reads 32.0 ps with no swap. The buffer at the ``clk``
pin adds about 10 ps to the ``clk`` insertion at each corner. The ``aclk``
root keeps its ten buffers, and the handshake pairs sit closer at SS and TT
and 3.6 ps further apart at FF.

Worst paths
-----------

``make worst-paths`` lists the ten worst setup endpoints at SS and the ten
worst hold endpoints at FF on the final database of R1, with the extracted
SPEF.

.. list-table:: Ten worst endpoints, grouped
   :header-rows: 1

   * - Check
     - From, to
     - Endpoints
     - Slack
     - What limits them
   * - Setup, SS
     - ``ifft_smp_*`` inputs to ``u_discard_gate``
     - 10 of 10
     - +20.3 to +28.3 ps
     - The 650 ps input budget and the hold repair of the same inputs. With
       a minimum input delay of 0 and the 5% derates on the clock paths,
       hold at FF took seven hold buffers on each of these inputs (nine
       cells from the pin to ``D`` take 263 ps at SS, 210 ps of it in
       the hold buffers)
   * - Hold, FF
     - Bank write data and address registers to their SRAM's ``wd_in``
       and ``addr_in``
     - 9 of 10
     - +0.4 to +3.4 ps
     - The SRAM clock arrives 36 to 56 ps after the launching register's,
       and the SRAM model asks for hold time at every corner. The ECO's
       swaps had reached these paths
   * - Hold, FF
     - ``u_registers`` to ``u_axi_slave`` (``axi_rdata``)
     - 1 of 10
     - +3.3 ps
     - The handshake between the two trees, with the 20 ps that the
       constraints allow between the ``clk`` and ``aclk`` pins

.. code-block:: text

   min paths at the fast corner
   slack_ps  from_unit                to_unit                    data_ps   skew_ps  cells  startpoint -> endpoint
        0.4  gen_bank[*].u_bank       gen_bank[*].u_bank            95.2      55.4      3  gen_bank[3].u_bank/write_data[0][31]$_DFFE_PP_/QN -> gen_bank[3].u_bank/u_sram/u_ram/wd_in[31]
        2.0  gen_bank[*].u_bank       gen_bank[*].u_bank            78.2      36.9      3  gen_bank[4].u_bank/write_data[0][31]$_DFFE_PP_/QN -> gen_bank[4].u_bank/u_sram/u_ram/wd_in[31]
        3.3  u_registers              u_axi_slave                   52.6      34.1      3  u_registers/response_data[1]$_SDFFCE_PP0P_/QN -> u_axi_slave/axi_rdata[1]$_SDFFE_PN0P_/D

The SRAM leaf drivers hang on the parent net of the nearest register leaf,
which is not the leaf of the bank's own write registers, so the SRAM clock
is the later one on these paths. runs/clock_next.rst measures these
clocks and estimates a branch of their own for the next release. Hanging
each SRAM driver on its write registers' leaf parent was estimated there
too, and gained at some banks and lost at others.

The two report scripts were seen to stop on bad input: ``clock_report.tcl``
with a missing SPEF (``cannot read file /tmp/missing.spef``, exit 2), and
``worst_paths.tcl`` with an unknown path kind (``STA-0510``, exit 2). The
handshake-pair search of ``clock_report.tcl`` repeats that of
``flow/post_cts.tcl``. It was not shared, because ``post_cts.tcl`` is an input
of the release run.

Run R4 (commits 1961e71, e740047 and 5c0ca09), release 1.1
-----------------------------------------------------------

R4 builds the balanced clock tree of runs/clock_balance.rst on the RTL,
outline and limits of release 1.0. It started as ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of 1961e71 beside the locked
folder, on eight threads. Global routing had no overflow on any layer, and
detailed routing ended with no violation after 52 minutes (peak 27.8 GB).

The ECO stage then stopped:

.. code-block:: text

   [INFO FLW-1013] Flip-flop skew 30.6 ps after 89 leaf driver swaps, 38.2 ps before.
   [INFO FLW-0950] After the swaps, fast corner: setup wns 176.7 ps tns 0.0 ps, hold wns -1.1 ps tns -1.1 ps, 1 hold endpoints below 0.
   [ERROR FLW-0954] Hold misses remain after the swaps, worst -1.1 ps: flavour swaps cannot reach them.

The miss was ``scan_in[3]`` into the scan input of
``gen_bank[4].u_bank/read_data[0]``, whose leaf the skew step had swapped to
RVT. Input hold counts from the mean arrival, and the leaves of registers
that capture inputs run ahead of the others on purpose. e740047 keeps the
skew step from slowing those leaves. That commit was pulled into the same
clone, and ``make signoff`` reran the skew step and every stage after it,
since the content stamps of the earlier stages were unchanged. The ECO then
ended at +2.8 ps. ``signoff`` failed ``rebuilt`` only, on the committed
views of release 1.0.1. 5c0ca09 commits the views that R4 built and its
record, and ``make signoff`` in the same clone, with nothing left to build,
gave the verdict below. R4 is therefore a fresh clone for every stage up to
routing and a kept build folder for the rest, not one clean-clone run.

.. code-block:: text

   [INFO FLW-1013] Flip-flop skew 38.1 ps after 61 leaf driver swaps, 38.2 ps before.
   [INFO FLW-0940] 6_final.odb at the fast corner: hold endpoints under 8 ps 16 at scan inputs, 80 elsewhere, worst 2.8 ps; hold buffers 204 on scan links, 1180 on functional paths, 2 on both; 65016 cells.
   figures: bench_block_cycles=1156.7 synth_cells=65130 die_area_um2=38152 core_area_um2=36462 cell_area_um2=9995.2 wire_length_um=4.0416e+05 power_mw=99.528 period_ns=1 setup_slack_ns=0.030388 hold_slack_ns=0.002826 timed_endpoints=51380 exceptions=10 excepted_endpoints=18 max_delays_ns=3

The third ``make signoff`` in that clone built nothing and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   SIGNOFF PASS danube_duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt
   Misses among the other timed ports
   axi_bready           south aclk   FAIL (model setup SS +63 ps from routed)
   tolerance 60 ps; 601 timed ports, 600 pass, 1 fail

The sign-off took about 15 minutes of that run. runs/signoff.csv is R4's
record, and views/ holds the models that R4 built. runs/clock_balance.rst
compares the figures with release 1.0.

Run R5 (commit 0e795f7), stopped
--------------------------------

R5 started as ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
0e795f7, which gives the timing models' input arcs the sign-off derates
(runs/views_check.rst). It was stopped in placement after about 20 minutes,
when the ECO's capture leaf swap (runs/eco.rst) was added to the flow, and
nothing of it is used.

Run R6 (commit a7df04d), release 1.1
------------------------------------

R6 is the release run of release 1.1: ``make signoff SIGNOFF_FLAGS=--record``,
run once in a fresh clone of a7df04d with an empty build folder and the
locked folder beside it, on eight threads. It took 153 minutes, with a peak
of 28.0 GB. Its placed and clock-tree databases equal R4's byte for byte.
Its routed databases do not, but its global and detailed routing logs
repeat R4's but for run times, and the DEF after its ECO equals that of
R4's routed block put through the same ECO, but for the date. Global
routing had no overflow, and detailed routing ended with no violation after
66 minutes.
The committed views had been built from R4's routed block through the ECO
of a7df04d, and R6 rebuilt them byte for byte.

.. code-block:: text

   [INFO FLW-0936] Handshake: 709 register pairs, worst skew 20.8 ps (u_axi_slave/slave_ready$_DFF_P_ and u_registers/access_select[15]$_DFFE_PP_ at the slow corner).
   [INFO FLW-0940] After repair: hold endpoints under 8 ps 0 at scan inputs, 24 elsewhere, worst 7.0 ps; hold buffers 184 on scan links, 1116 on functional paths, 2 on both; 64911 cells.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0973] 0 of 1425 clock nets had a flip-flop over 58.0 ps at the typical corner.
   [INFO FLW-1013] Flip-flop skew 38.1 ps after 61 leaf driver swaps, 38.2 ps before.
   [INFO FLW-0953] Round 4: 1 endpoints below 5.0 ps, 0 cells swapped, hold wns 2.8 ps.
   [INFO FLW-0956] Leaf round 1: 1 endpoints below 5.0 ps, 1 capture leaves swapped faster, hold wns 4.9 ps.
   [INFO FLW-0950] After the ECO, fast corner: setup wns 175.2 ps tns 0.0 ps, hold wns 4.9 ps tns 0.0 ps, 0 hold endpoints below 0.
   [INFO FLW-0940] 6_final.odb at the fast corner: hold endpoints under 8 ps 16 at scan inputs, 80 elsewhere, worst 5.0 ps; hold buffers 204 on scan links, 1180 on functional paths, 2 on both; 65016 cells.
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   figures: bench_block_cycles=1156.7 synth_cells=65130 die_area_um2=38152 core_area_um2=36462 cell_area_um2=9995.2 wire_length_um=4.0416e+05 power_mw=99.53 period_ns=1 setup_slack_ns=0.032894 hold_slack_ns=0.005003 ...
   SIGNOFF PASS danube_duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt
   PASS  views-check

runs/signoff.csv is R6's record. Against R4, hold at FF rose from +2.8 to
+5.0 ps and setup at SS from +30.4 to +32.9 ps, on the same input paths
into the discard gate, and the power went from 99.528 to 99.530 mW. The
``clk`` skew at SS rose from 38.1 to 42.7 ps with the leaf swap
(runs/eco.rst). ``signoff`` itself gives the port skew as 26.2 ps (21.7 in
R4) and the IR drop as 1.10%. The SLVT share is 19.0% of 65,006 cells.
``make clock-report``, ``make worst-paths`` and ``make hold-classes`` ran
on R6's build afterwards, and runs/clock_balance.rst gives their figures
against release 1.0. The layout picture (``make layout-picture``) and the
clock-tree picture came out the same, byte for byte, as those drawn from
R4.

Run R7 (commit a3a6afe), release 1.2
------------------------------------

R7 is the release run of release 1.2: ``make signoff SIGNOFF_FLAGS=--record``,
run once in a fresh clone of a3a6afe with an empty build folder and the
locked folder beside it, on eight threads. It took 197 minutes (19:36 to
22:53 by the clock of the run's log) with a peak of 29.7 GB, in the ECO's
detailed route. That one command built release 1.1 to its ECO stage, wrote
its views, applied the interval ECO to that database, wrote the ECO's
views, and signed off both configurations with the project's own checks on
both layouts.

Release 1.1's part repeats R6: the views that it rebuilt equal those kept
in ``views/`` byte for byte, its detailed route ended with no violation
after 44 minutes (27.1 GB), and its 14 figures in runs/signoff.csv are R6's,
unchanged. The ECO's part repeats run I2 (runs/interval_eco.rst): its edit
and repair databases equal I2's byte for byte, its routed DEF equals I2's
but for the date, its netlist and SPEF are I2's, and the views that it
rebuilt equal those kept in ``views/interval/``. The ECO's detailed route
took 48 minutes.

.. code-block:: text

   [INFO FLW-0950] After the ECO, fast corner: setup wns 175.2 ps tns 0.0 ps, hold wns 4.9 ps tns 0.0 ps, 0 hold endpoints below 0.
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   SIGNOFF PASS danube_duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt
   PASS  views-check
   == applying model.patch rtl.patch tb.patch in /work/release7/build/interval
   [INFO FLW-1124] ECO route: 0 router violations, 0 antenna nets, every net routed: 1.
   [INFO FLW-0969] Cells added: 708 (flip-flop 107, logic 484, tap buffer 31, tap inverter 14, leaf 2, scan_enable 9, buffer 24, hold 37). Cells of release 1.1 rewired: 19.
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  frozen       7 of 7 items passed, 168 s
           note: clock_tree: frozen.except allows 109 changes
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_block_cycles=1156.7 synth_cells=65967 die_area_um2=38152 core_area_um2=36462 cell_area_um2=10094 wire_length_um=4.1194e+05 power_mw=99.747 period_ns=1 setup_slack_ns=0.033042 hold_slack_ns=0.003855 ...
   SIGNOFF PASS danube_duc_interval: 30 passed; not applicable: antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt
   PASS  views-check

runs/signoff.csv is R7's record: R6's rows of ``danube_duc``, written again
with the same values, and the new rows of ``danube_duc_interval``. The
ECO's figures against R6 (setup and hold at each corner, cells, nets
rerouted, wire length, power, clock skew and slew) are in
runs/interval_eco.rst; R7's sign-off reports give the same values as I2's.
``make interval-clock-report`` ran on R7's build afterwards and printed
the figures of I2: ``clk`` skew 54.9 ps at SS, 40.8 at TT and 32.7 at FF,
and clock-pin slew at most 48.2 ps at SS, 38.8 at TT and 35.1 at FF.

.. code-block:: text

   clock figures at the slow corner, /work/release7/build/flow/results/asap7/danube_duc/interval/6_final.odb
   clk: 12358 registers, mean insertion 314.2 ps, earliest 287.4 ps, latest 342.2 ps, skew 54.9 ps
   clock pins: 12468, worst slew 48.2 ps at u_intake/head_data[90]$_DFF_P_/CLK
   clock figures at the typical corner, /work/release7/build/flow/results/asap7/danube_duc/interval/6_final.odb
   clock pins: 12468, worst slew 38.8 ps at u_intake/head_data[90]$_DFF_P_/CLK
   clock figures at the fast corner, /work/release7/build/flow/results/asap7/danube_duc/interval/6_final.odb
   clock pins: 12468, worst slew 35.1 ps at u_intake/head_data[90]$_DFF_P_/CLK

Run R8 (commit 11b5723), release 1.3
------------------------------------

R8 is the release run of release 1.3: ``make signoff SIGNOFF_FLAGS=--record``,
run once in a fresh clone of 11b5723 with an empty build folder and the
locked folder beside it, on eight threads (``NUM_CORES=8``). The inputs of
``make signoff`` in 11b5723 are those of 1f2d0d5; the commits between add
documents and a study under ``studies/`` only. It took 294 minutes (04:28 to
09:22 UTC by its status file) with a peak of 29.9 GB, in the interval ECO's
detailed route. This machine was slower than R7's: release 1.1's detailed
route took 52 minutes (44 in R7, peak 27.3 GB) and the ECO's 54 (48 in R7).
CI's ``.ci/run`` ran beside it, on four threads, for its first 20 minutes.
That one command built release 1.1, the interval ECO on it and the
threshold-voltage swaps on the ECO's database, wrote the views of all three,
and signed off all three configurations with the project's own checks on
each layout.

Release 1.1's part repeats R6 and R7, and the ECO's part repeats I2 and R7:
the views that they rebuilt equal those kept in ``views/`` and
``views/interval/`` byte for byte (``rebuilt``, and ``cmp`` on every file
afterwards), and their 14 figures each in runs/signoff.csv are R7's,
unchanged. The swap stage's part repeats development run V4
(runs/leakage.rst): its round lines and its final line are V4's, the floor
was met in both modes at every corner, and the views that it rebuilt equal
those kept in ``views/leakage/`` byte for byte.

.. code-block:: text

   SIGNOFF PASS danube_duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt
   PASS  views-check
   SIGNOFF PASS danube_duc_interval: 30 passed; not applicable: antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt
   PASS  views-check
   [INFO FLW-1223] Round 1: 17222 candidates; swapped SL to L 11812, L to R 5343; kept for setup 28, hold 18, slew 19, no path 2, no master 0.
   [INFO FLW-1223] Round 2: 11879 candidates; swapped SL to L 0, L to R 11323; kept for setup 502, hold 18, slew 34, no path 2, no master 0.
   [INFO FLW-1223] Round 3: 556 candidates; swapped SL to L 0, L to R 10; kept for setup 495, hold 18, slew 31, no path 2, no master 0.
   [INFO FLW-1224] Round 3: setup at the slow corner 21.06 ps before, 21.05 ps after; standard-cell leakage at the slow corner 623.932 uW before, 623.870 uW after.
   [INFO FLW-1216] Swaps against release 1.2: L to R 5343, SL to R 11333, SL to L 479; no cell moved, added or removed.
   leakage stage: final database from round_3, floor met in both modes at every corner.
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  frozen       20 of 20 items passed, 192 s
   PASS  goals        18 of 18 items passed, 0 s
   figures: bench_block_cycles=1156.7 synth_cells=65967 die_area_um2=38152 core_area_um2=36462 cell_area_um2=10094 wire_length_um=4.1194e+05 power_mw=98.719 period_ns=1 setup_slack_ns=0.021054 hold_slack_ns=0.003855 ...
   SIGNOFF PASS danube_duc_leakage: 30 passed; not applicable: antenna, levels, faults, record
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt
   PASS  views-check
   LEAKAGE danube_duc: standard-cell leakage at SS 1287.779 uW
   LEAKAGE danube_duc_interval: standard-cell leakage at SS 1295.156 uW
   LEAKAGE danube_duc_leakage: standard-cell leakage at SS 623.870 uW

The goals of ``danube_duc_leakage`` in R8's report: cells added, removed and
moved 0, nets rerouted 0, ``leakage_power_mw`` 1.3596 (at most 1.4097),
``power_mw`` 98.719 (at most 99.747), setup at SS in func +21.054 ps (at
least +20), hold at FF +3.855 ps in both modes, hold at TT and SS equal to
release 1.2's in both modes, ``clock_skew_ns`` 0.054851 and
``clock_slew_ps`` 38.834 (release 1.2's), ``bench_block_cycles`` 1156.7.
``frozen`` found 0 changes in each of its 20 items (logic, ports, pins, pin
order, outline, placement, clock tree and the layers M1 to M7 and V1 to
V6). These are V4's figures.

runs/signoff.csv is R8's record: R7's rows of ``danube_duc`` and
``danube_duc_interval``, written again with the same values, and the new
rows of ``danube_duc_leakage``.
``make leakage-clock-report`` ran on R8's build afterwards and printed
release 1.2's clock figures on the swapped block: ``clk`` skew 54.9 ps at
SS, 40.8 at TT and 32.7 at FF, and clock-pin slew at most 48.2 ps at SS,
38.8 at TT and 35.1 at FF.

.. code-block:: text

   clock figures at the slow corner, /work/release8/build/flow/results/asap7/danube_duc/leakage/6_final.odb
   clk: 12358 registers, mean insertion 314.2 ps, earliest 287.4 ps, latest 342.2 ps, skew 54.9 ps
   clock pins: 12468, worst slew 48.2 ps at u_intake/head_data[90]$_DFF_P_/CLK
   clock figures at the typical corner, /work/release8/build/flow/results/asap7/danube_duc/leakage/6_final.odb
   clk: 12358 registers, mean insertion 244.3 ps, earliest 225.7 ps, latest 266.5 ps, skew 40.8 ps
   clock pins: 12468, worst slew 38.8 ps at u_intake/head_data[90]$_DFF_P_/CLK
   clock figures at the fast corner, /work/release8/build/flow/results/asap7/danube_duc/leakage/6_final.odb
   clk: 12358 registers, mean insertion 204.6 ps, earliest 190.5 ps, latest 223.2 ps, skew 32.7 ps
   clock pins: 12468, worst slew 35.1 ps at u_intake/head_data[90]$_DFF_P_/CLK

Sign-off's ``power`` check at SS and FF (``signoff run
studies/leakage_power/ss.toml --only power -j 4`` and the same with
``ff.toml``, each with its own ``--out``) ran on R8's build afterwards. It
gave V4's figures: total power 93.39 mW at SS and 108.49 mW at FF, and
standard-cell leakage (``leakage_power_mw`` less the SRAM models' 1.289 mW)
612.0 uW at SS and 41.9 uW at FF. These runs check ``power`` alone and end
``SIGNOFF PARTIAL``, as a run with ``--only`` does.

Run R9 (commit 87608c1), release 1.4, failed
--------------------------------------------

R9 was to be the release run of release 1.4: ``make signoff
SIGNOFF_FLAGS=--record``, run once in a fresh clone of 87608c1 with an
empty build folder and the locked folder beside it, on eight threads, from
22:41 UTC. It built release 1.1, the interval ECO, the threshold swaps and
the reset ECO with its recovery stage, and signed off the first three
configurations with every own check passing:

.. code-block:: text

   SIGNOFF PASS danube_duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS danube_duc_interval: 30 passed; not applicable: antenna, levels, faults, record
   leakage stage: final database from round_3, floor met in both modes at every corner.
   SIGNOFF PASS danube_duc_leakage: 30 passed; not applicable: antenna, levels, faults, record

The reset ECO repeated D1 and D2 line for line: the route ended with no
violation and the same count of relaid nets, and the recovery stage made
the same swaps with the same figures:

.. code-block:: text

   [INFO FLW-1124] ECO route: 0 router violations, 0 antenna nets, every net routed: 1.
   [INFO FLW-1305] Cells rewired: 8. Nets rerouted: 22065.
   [INFO FLW-1314] Setup at the slow corner 4.99 ps; 276 paths below 21.0 ps pass 277 RVT data-path cells.
   [INFO FLW-1318] Swapped 275 candidates RVT to LVT, kept 2 for hold; setup at the slow corner 4.99 ps before, 21.37 ps after; standard-cell leakage at the slow corner 623.773 uW before, 626.061 uW after.
   recovery stage: final database from round_1, floor met in both modes at every corner.

The sign-off of ``danube_duc_resets`` then could not run its checks of the
design's files, because ``make signoff`` never built release 1.4's patched
sources or their synthesis. No step of the ECO reads them, and D1 and D2
had built them by hand (``make resets-sources``, ``make resets-synth``):

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/resets/tb/duc_tb_pkg.sv
   ERROR equiv        0 of 1 items passed, 67 s
           error run: files.synth: there is no file build/flow/results/asap7/danube_duc/resets/1_2_yosys.v

The other 18 checks passed on R9's layout of release 1.4, ``frozen``,
``rebuilt``, ``slack`` (setup at SS +21.366 ps, hold +4.736 ps), ``drc``
and ``lvs`` among them, and its figures equal D2's:

.. code-block:: text

   SIGNOFF FAIL danube_duc_resets (not signed off): 18 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals; not applicable: antenna, levels, faults, record

The views that R9 rebuilt equal those kept in ``views/resets/`` byte for
byte (``rebuilt``). R9's rows of the first three configurations in
runs/signoff.csv equal R8's, and its 11 rows of ``danube_duc_resets``,
written by a failed run, were not kept. The run was stopped in the own
checks of release 1.4, before ``make leakage-figures``, to end the session.

0f54002 makes the ECO's edit step wait for the synthesis of the patched
sources, which applies the patches first, and makes ``signoff-resets``
depend on it. Release 1.4 needs a new release run at that commit or later.

Run R10 (commit 4e09cd2), release 1.4, stopped
----------------------------------------------

R10 was to be the release run of the mended release 1.4 by the ECO chain:
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a fresh clone of
4e09cd2 with an empty build folder and the locked folder beside it, from
09:30 UTC. It was stopped at about 11:14, in release 1.1's detailed route,
and wrote no report. This machine ran the same steps more slowly than R9's:
synthesis took 1:56 (1:46 in R9), placement reached detailed placement 14
minutes 50 seconds after the start (12 minutes 23 seconds in R9), the clock
tree stage ended 27 minutes 35 seconds after it (23 minutes 28 seconds), and
the detailed route had not ended its third optimization pass after 67
minutes, where the dev build's took 51 minutes in all. At that rate the four
layouts of the chain and their sign-offs would have needed about 7 h 45 min,
more than a working session gives a run, and R9 had needed about 5 h 45 min
on its faster machine. The chain builds four layouts one after another,
three of them with a full detailed route, so no setting of the run shortens
it without changing the layouts that releases 1.1 to 1.3 released.
Release 1.4 is therefore laid out again from its own RTL in one flow
(runs/resets.rst, development run D4), and ``make signoff`` builds and signs
off that layout alone.
