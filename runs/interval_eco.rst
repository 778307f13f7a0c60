Interval monitor ECO
====================

Release 1.2 adds the block interval monitor of doc/interface.rst to the
routed block of release 1.1 as a functional ECO. The committed ``rtl/``,
``tb/`` and ``model/`` stay those of release 1.1. The change is kept as
patches in ``eco/interval/``, which ``make interval-sources`` applies to
copies in ``build/interval/``, and the ECO itself is ``flow/eco_interval.tcl``,
run by the targets of ``eco/interval/eco.mk`` on the block of release 1.1
after its timing ECO (``build/flow/results/asap7/danube_duc/eco/6_final.odb``).

Run I1 was the first full ECO, ``make interval-finish`` with
``NUM_CORES=8`` in the main checkout, with the ECO script of commit ea27628
and the route step of commit 4530627, on the 1.1 block of release run R6.
Its repair was then reworked, and run I2 took the reworked chain to the end
in the same build folder: route, views, sign-off and the project's own
checks. Each section says which run its figures come from. The release run
of release 1.2 is recorded in runs/release.rst.

Patch
-----

``eco/interval/duc_interval_patch.sv`` holds the logic that the ECO adds.
Its inputs are nets of the 1.1 block and its outputs replace the nets on the
D pins of ``u_registers/response_data[15:0]`` and ``response_error`` and the
``irq_level`` net. The old read-data bits are ORs of select terms, so each
new term is ORed in. Bit 0 loses the identifier's term, because ``ID``
changes from 0x4455_4301 to 0x4455_4302, and it is rebuilt from the other
terms where ``ID`` is selected. Sign-off's equivalence proof compares
next-state functions from matching register states, so every formula holds
for all register states and not only for the one-hot selects that the
design reaches.

``make interval-splice`` compares the patched register file with that of
release 1.1 with the patch spliced in, on 400,000 random cycles from three
seeds, with no mismatch. A patch that judges ``SLOW`` one cycle late gives
51 mismatches. ``eco/interval/patch_synth.tcl`` synthesises the patch
alone (612 cells, 107 of them flip-flops) and names each new flip-flop as
the synthesis of the patched RTL names it, so that the proof matches
registers by name.

Edit, clock and scan
--------------------

The edit step taps 111 input bits. Where a flip-flop has only ``QN`` it uses
the inverter that release 1.1 already has on it (52 bits), and adds an
inverter where there is none (14). No net of release 1.1 gains more than one
new load: a net that the patch needs at several pins gets one tap buffer
(30 in all). The long taps are ``cb_ready`` (203 um) and ``cb_valid``
(71 um). The edit step of run I1 logged:

.. code-block:: text

   [INFO FLW-0963] Added 612 patch cells (107 flip-flops), 44 tap cells, a leaf buffer and a scan enable buffer.
   [INFO FLW-0967] Removed 756 filler and decap cells that new cells overlap.
   [INFO FLW-0965] Nearest ungated leaf clkbuf_leaf_369_clk_regs (BUFx12f_ASAP7_75t_L), 1.9 um from the anchor, on parent net clkdelay_net6075 driven by clkdelay6078.
   [INFO FLW-0966] Stitched 107 flip-flops into chain 1 between u_registers/error_count\[3\]\[6\]$_SDFFCE_PN0P_ and u_registers/error_count\[3\]\[5\]$_SDFFCE_PN0P_, 0.3 um from their centre.

In run I1 the new flip-flops hung on one leaf buffer of their own,
``u_registers/interval_leaf`` (``BUFx24``), on the parent net of the
register file's nearest ungated leaf, so that no leaf of release 1.1 gained
load. Its routed clock-pin slew was 64.8 ps at TT, so the reworked edit step
splits them between two leaves on the same parent net (see Repair).

Chain 1 grows from 1,746 to 1,853 cells. The edit step logs all eight
lengths as ``FLW-0961``, and ``make signoff`` gives that log to the scan
flush of the ECO layout.

Repair
------

The first repair read the extracted wires of release 1.1 and estimated only
the new nets, but the resizer refuses estimates on top of a SPEF (EST-0104),
so the new nets carried no wire at all. The repair therefore saw no
electrical miss and +172 ps of setup at SS, while sign-off of the routed
result found 214 slew misses and one capacitance miss, setup at -306 ps and
hold at -0.9 ps at FF, and 64.8 ps of clock-pin slew at TT on 15 sinks of
the single ``BUFx24`` leaf. The patch comes from Yosys and ABC with no
fanout limit, so x1 cells drive nets of up to 49 pins.

.. code-block:: text

   u_registers/interval__1048_/B           0.320000    0.666159   -0.346159 (VIOLATED)

Every estimate read the new nets short against sign-off:

.. list-table:: Estimates against sign-off, first routed result
   :header-rows: 1

   * - Figure
     - Sign-off
     - Placement estimate
     - Global-route estimate
     - Extracted 1.1 with estimated new nets
   * - Slew at ``interval__1048_/B``, SS (ps)
     - 666
     - 567
     - 612
     - 567
   * - Setup at ``block_cycles_max[15]/D``, SS (ps)
     - -306
     - -166
     - -207
     - -166
   * - Hold at ``access_select[16]/D``, FF (ps)
     - -0.9
     - -50.7
     - +45.4
     - +6.3

The repair now estimates every net from its placement, and works as follows:

#. The edit step splits the new flip-flops by location into two groups of 54
   and 53, each on a ``BUFx24`` leaf of its own (``interval_leaf_0`` and
   ``interval_leaf_1``) at the group's centre. Both hang on the parent net
   ``clkdelay_net6075``, which goes from one load to three. No leaf of
   release 1.1 gains load. Timed with estimated wires at SS, two ``BUFx24``
   leaves give 36.1 ps of clock-pin slew, against 41.0 ps for ``BUFx16f``
   and 48.6 ps for ``BUFx12f``, at the same insertion within 2 ps.
#. The edit step also builds scan enable as a tree. One ``BUFx4f`` taps the
   scan enable net of release 1.1 as its single new load and drives eight
   ``BUFx4f``, one for each group of 13 or 14 SE pins. The resizer never
   buffers this net, because ``scan_en`` is held constant in both modes.
#. ``repair_design`` buffers the new nets with 20% slew and capacitance
   margins, with every cell and net of release 1.1 and the new leaves held.
   Patch cells that it resizes are put back. Its buffers are renamed
   ``u_registers/interval_buffer_N`` and legalised beside their loads.
#. A scan input above 100 ps gets a ``BUFx2`` of its own
   (``interval_buffer_scan_N``), because the resizer holds those nets only to
   the library's 320 ps.
#. Setup is repaired by flavour swaps of every new cell on the worst path to
   each endpoint under 60 ps at SS. A swap drops the estimates of its nets,
   which then read as pin loads alone, so the nets are estimated again after
   each round. Without that, the loop stopped at -49 ps believing it had met
   the margin.
#. Hold is repaired with ``BUFx2`` buffers on new nets to 15 ps at FF and SS.

You check the result with ``make interval-precheck``. It times the repaired
database with the repair's estimates at SS, TT and FF in both modes, and fails
on any slew, capacitance or fanout miss in the block, on touched setup under
60 ps or on touched hold under 15 ps. Run on the edit database, it fails as
it should:

.. code-block:: text

   [INFO FLW-1131] Checked with estimate parasitics, slow corner, func mode: 48 slew, 0 capacitance and 0 fanout misses; touched setup -124.4 ps, hold 23.3 ps.
   [ERROR FLW-1131] The ECO misses an electrical limit or a slack margin at the slow corner in func mode.

The figures below come from the edit step and the four repair sessions run
with ``NUM_CORES=4`` on the 1.1 block of release run R6, not from run I1.

.. list-table:: Repair at SS and FF with estimated wires, first run against this one
   :header-rows: 1

   * - Figure
     - Single leaf, resizer only
     - Two leaves, scan enable tree
   * - Electrical misses in the block, SS
     - 108
     - 0
   * - Worst SE pin slew, SS (ps)
     - 435
     - 66.4
   * - Worst SI pin slew, SS (ps)
     -
     - 96.4
   * - Worst clock-pin slew on the new leaves, SS (ps)
     - 62.0
     - 36.3
   * - New leaf insertion against the leaf beside it, SS (ps)
     - 403.9 / 380.3
     - 401.0 / 386.1
   * - New leaf insertion against the leaf beside it, FF (ps)
     -
     - 276.4 / 265.5
   * - Touched setup, SS func (ps)
     - -138.2 before repair
     - 62.4
   * - Touched hold, FF func (ps)
     -
     - 15.1

.. list-table:: ``make interval-precheck`` on the repaired database, estimated wires
   :header-rows: 1

   * - Corner
     - Mode
     - Slew, capacitance, fanout misses
     - Touched setup (ps)
     - Touched hold (ps)
   * - SS
     - func
     - 0, 0, 0
     - 62.4
     - 37.6
   * - SS
     - shift
     - 0, 0, 0
     - 7,636.5
     - 37.6
   * - TT
     - func
     - 0, 0, 0
     - 283.7
     - 23.7
   * - TT
     - shift
     - 0, 0, 0
     - 7,728.7
     - 23.7
   * - FF
     - func
     - 0, 0, 0
     - 337.0
     - 15.1
   * - FF
     - shift
     - 0, 0, 0
     - 7,781.4
     - 15.1

The ECO adds 727 cells: 107 flip-flops, 505 logic cells, 44 tap cells, two
leaves, nine scan enable buffers, 14 repair buffers, nine scan input buffers
and 37 hold buffers. The hold buffers come as chains of about six ``BUFx2``
on seven endpoints that read -55.8 ps at FF. Sign-off's ``equiv``,
``structure``, ``frozen`` and ``placement`` pass on the repaired database,
and the frozen clock tree admits 109 changes (the flip-flops and two leaves).
The chain built at 8 threads gave the same five databases, byte for byte,
as at 4.

With estimated wires the whole block reads -33.4 ps of hold at FF (TNS
-3,390 ps) on endpoints of release 1.1 that the ECO does not touch. Release
1.1 met hold at sign-off with extracted wires, so this is taken as the
estimate's error on the old clock tree, but it was not checked on the routed
result.

The electrical count of the check step read ``report_check_types`` directly,
which prints and returns nothing, so it gave 0 whatever the block held. The
check now counts a report file, as the repair does.

The counter compare was then shortened. The patch compared
``BLOCK_CYCLES_MAX`` with the length, the count plus one, so the adder lay
in front of the compare on the worst path. It now compares with the count
itself, which gives the same next state in every register state, since the
length is the count plus one below 0xFFFF and either compare loads the
same value at 0xFFFF. Sign-off's ``equiv`` proves it, and ``make
interval-splice`` still finds no mismatch. In the main build, at
``NUM_CORES=8``, the patch synthesises to 591 cells (612 before), the ECO
adds 708 cells, and ``make interval-precheck`` passes:

.. code-block:: text

   [INFO FLW-0969] Cells added: 708 (hold 37 scan_enable 9 leaf 2 buffer 24 tap 45 logic 484 flip-flop 107).
   [INFO FLW-1131] Checked with estimate parasitics, slow corner, func mode: 0 slew, 0 capacitance and 0 fanout misses; touched setup 141.5 ps, hold 45.0 ps.
   [INFO FLW-1131] Checked with estimate parasitics, fast corner, func mode: 0 slew, 0 capacitance and 0 fanout misses; touched setup 336.9 ps, hold 16.2 ps.

Sign-off's ``equiv``, ``structure``, ``frozen`` and ``placement`` pass on
that database.

At this point the reworked chain had not been routed. The slew and
capacitance margins and the hold margin rested on one comparison with
extracted wires (I1), where the estimate read hold at FF 50 ps pessimistic
but setup at SS 140 ps optimistic, so the routed setup of the counter
compare into ``block_cycles_max`` was the main risk before the compare was
shortened. Run I2 then routed and signed off this chain (below).

Route
-----

The route step is that of the routing trial (runs/eco_route.rst): the
changed nets are routed globally, every other net is laid again from its
guides of release 1.1, and the step fails on any violation or unrouted net.

Run I2 routed the reworked ECO (the database of the main build above) with
``make interval-finish`` at ``NUM_CORES=8``, in 53 minutes and 30.8 GB, with no
violation:

.. code-block:: text

   [INFO FLW-1124] ECO route: 0 router violations, 0 antenna nets, every net routed: 1.
   [INFO FLW-0969] Cells added: 708 (flip-flop 107, logic 484, tap buffer 31, tap inverter 14, leaf 2, scan_enable 9, buffer 24, hold 37). Cells of release 1.1 rewired: 19.
   [INFO FLW-0969] Nets rerouted: 22268. Wire length of the nets on the new and rewired cells: 1830 um of release 1.1, 9347 um after the ECO.

Run I1 used this step unchanged.

Result of run I2
----------------

``make views`` with the layout variables of ``eco/interval/interval.mk``
wrote the views of I2's database into ``build/interval/views``, and
``signoff run signoff/danube_duc_interval.toml -j 8`` on that layout passed
29 checks in about 17 minutes. It failed only ``rebuilt``, since no views
of the ECO were kept yet, and ``record``, since runs/signoff.csv had no row
for ``danube_duc_interval``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 109 changes
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/interval/danube_duc.lef
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL danube_duc_interval (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

The five own checks passed on I2's layout and views: the four-state reset
check, the scan flush with the chain lengths that the edit step logged, the
floorplan check, the SLVT share and ``views-check``. Its views were then
kept in ``views/interval/``.

The worst setup path at SS is the input ``ifft_smp_data[59]`` of release
1.1 (+33.0 ps), no longer the monitor. The worst hold path at FF is
``scan_in[3]`` into a bank's scan input (+3.9 ps, +5.0 in R6), a path of
release 1.1 whose wires the route step laid again. The worst slew pin is a
pin of release 1.1 at each corner (296 ps at SS against 320), and the new
``stall_event`` flip-flop is the latest ``clk`` pin of the block.

On the routed netlist, sign-off's ``gatesim`` ran the twelve bench runs at
four seeds each. In every workload run the blocks took 1,156 to 1,158
cycles (the bench's ``monitor: interval`` lines), and the bench compared
``BLOCK_CYCLES`` and ``STALL_CYCLES`` with its own count on every block.

``make interval-clock-report`` on I2's database (``scripts/clock_report.tcl``,
one corner a session, with the routed wires of the views):

.. code-block:: text

   clock figures at the slow corner
   clk: 12358 registers, mean insertion 314.2 ps, earliest 287.4 ps, latest 342.2 ps, skew 54.9 ps
   clock pins: 12468, worst slew 48.2 ps at u_intake/head_data[90]$_DFF_P_/CLK
   clock figures at the typical corner
   clk: 12358 registers, mean insertion 244.3 ps, earliest 225.7 ps, latest 266.5 ps, skew 40.8 ps
   clock pins: 12468, worst slew 38.8 ps at u_intake/head_data[90]$_DFF_P_/CLK
   clock figures at the fast corner
   clk: 12358 registers, mean insertion 204.6 ps, earliest 190.5 ps, latest 223.2 ps, skew 32.7 ps
   clock pins: 12468, worst slew 35.1 ps at u_intake/head_data[90]$_DFF_P_/CLK

The ``clk`` skew at SS grows from 42.7 ps (R6) to 54.9 ps: the earliest
pin is unchanged (287.4 ps) and the latest is now a new flip-flop
(``stall_event``, 342.2 ps, against 330.1 ps in R6). The new leaves hang on the parent
net beside release 1.1's leaf there, but each ``BUFx24`` drives 53 or 54
flip-flops, and the one leaf of 1.1 on that net is a ``BUFx12f`` with 19.
``studies/interval_skew/leaves.tcl`` on I2's database at the slow corner,
with the routed wires, reads the arrivals on that net. They are late
arrivals in ps, with the constraints' 5% late derate; the clock report
above gives the mean of the late and the early arrival, so its figures lie
lower (342.2 ps for ``stall_event``, whose late arrival is 368.1 ps):

.. code-block:: text

   parent net clkdelay_net6075
   u_registers/interval_leaf_1    BUFx24_ASAP7_75t_L   in 319.2 out 359.7 sinks  53 361.3..368.1 slew 36.2
   u_registers/interval_leaf_0    BUFx24_ASAP7_75t_L   in 319.2 out 359.4 sinks  54 361.1..366.4 slew 35.6
   clkbuf_leaf_369_clk_regs       BUFx12f_ASAP7_75t_L  in 318.2 out 346.5 sinks  19 346.9..348.3 slew 20.5

The new leaves take 40 ps from input to output against 28 ps for 1.1's
leaf, so their flip-flops land 14 to 20 ps after that leaf's. The two new
loads also slow the parent net: ``studies/interval_skew/leaf_arrival.tcl``
reads that on release 1.1's routed block (the main build's
``eco/6_final.odb`` with the extracted wires of its views, one load on the
parent) the same leaf's input arrives at 305.7 ps and its sinks at 329.1
to 330.0 ps, late and derated, against 318.2 ps and 346.9 to 348.3 ps
after the ECO.

Smaller leaves were then tried before routing, with
``studies/interval_skew/leaf_study.sh``: the ECO's edit step and its first
repair session (slow corner, func mode, estimated wires) on the main
build's release 1.1 block, with the leaf limit of 55 flip-flops changed in
a copy of ``flow/eco_interval.tcl``. Mean insertion of each leaf's sinks
at SS, in ps, from the repair session's ``FLW-0965`` lines (I2's own repair
log for the first row):

.. list-table::
   :header-rows: 1

   * - New leaves
     - New flip-flops
     - Release 1.1's leaf on the same net
     - Whole block hold at SS, estimated
   * - 2 ``BUFx24``, 53 and 54 sinks (I2)
     - 400.0 and 400.2
     - 386.0
     - +17.9 ps
   * - 4 ``BUFx16f``, 26 and 27 sinks
     - 402.1 to 404.0
     - 396.5
     - +15.2 ps
   * - 4 ``BUFx12f``, 26 and 27 sinks
     - 399.1 to 401.7
     - 395.9
     - +16.1 ps
   * - 8 ``BUFx12f``, 13 and 14 sinks
     - 411.1 to 415.5
     - 412.2
     - -2.9 ps

The parent net is the output of a delay buffer of release 1.1's tree
balancing (``clkdelay6078``), which drove the one leaf before the ECO.
Every load that the ECO adds slows it, so the new flip-flops land at 400 ps
or later in every arrangement: smaller leaves only move release 1.1's
leaf later to meet them, and eight leaves break the block's hold. Bringing
the new flip-flops in earlier needs a parent higher in the tree than the
parent of the nearest ungated leaf, which the ECO's clock rule (finding E4)
names, or a faster driver of that net, which would resize a cell of release
1.1. Neither was done. Release 1.1 missed its skew goal of 30 ps already;
the ECO moves it further away, and the ECO's targets set no skew figure. It
is listed as open (signoff/pending).

Result of run I1
----------------

Run I1 routed the block to the end with no violation in 66 minutes and
30.2 GB, in seven passes of the detailed router:

.. code-block:: text

   [INFO FLW-1122] 817 nets to route, 152 of them nets of the block whose wires were destroyed.
   [INFO FLW-1123] Wires of 65474 more nets destroyed, to be routed again from their guides.
   [INFO DRT-0199]   Number of violations = 22485.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1124] ECO route: 0 router violations, 0 antenna nets, every net routed: 1.
   [INFO FLW-0969] Cells added: 665 (flip-flop 107, logic 505, tap buffer 30, tap inverter 14, leaf 1, scan_enable 1, hold 7). Cells of release 1.1 rewired: 19.

``signoff run signoff/danube_duc_interval.toml`` on that layout, before
its views were kept, passed 26 checks, among them ``equiv`` (12,458
registers), ``rtl``, ``gatesim`` (24 runs on both netlists), ``frozen``
(665 cells added, none moved, removed or resized), ``routing``, ``drc``,
``lvs``, ``power``, ``ir``, ``mutants`` and ``goals``. It failed
``electrical``, ``slack`` and ``clocks`` on the new logic, and ``rebuilt``
and ``record``, which need the kept views and a recorded run:

.. code-block:: text

   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 214 pins over; worst u_registers/interval__1048_/B 0.6662 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_registers/interval__0844_/Y 50.03 fF (at most 46.08)
   FAIL  slack        39 of 42 items passed
           fail setup/func/SS: -0.30579 ns (at least 0), u_registers/interval_count[1]$_SDFF_PP0_/QN to u_registers/block_cycles_max[15]$_SDFFE_PP0P_/D; 16 of 25706 endpoints miss
           fail hold/func/FF: -0.000864 ns (at least 0), u_axi_slave/request_address[11]$_DFFE_PP_/QN to u_registers/access_select[16]$_DFFE_PP_/D
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 64.782 ps (at most 60), u_registers/access_select[16]$_DFFE_PP_/CLK; 15 of 12458 pins over

The repair had seen none of these misses, because its sessions gave the new
nets no wire parasitics (see Repair above). The patch's synthesis sets no
fanout limit, so single-drive cells drive nets of up to 49 pins, and one
leaf buffer drives all 107 new flip-flops.

The project's own checks all passed on I1's layout and views: the
four-state reset check, the scan flush through all eight chains with the
lengths that the edit step logged (chain 1 with 1,853 cells), the floorplan
check, the SLVT share (18.8% of 65,671 cells) and ``views-check`` (601 of
601 ports).

.. list-table:: Release 1.1 (R6) against the ECO of runs I1 and I2
   :header-rows: 1

   * - Figure
     - R6
     - I1
     - I2
   * - Setup slack at SS, TT and FF (ps)
     - +32.9, +125.2, +175.4
     - -305.8, +80.2, +173.8
     - +33.0, +124.6, +173.9
   * - Hold slack at FF, TT and SS (ps)
     - +5.0, +9.2, +13.7
     - -0.9, +8.9, +13.5
     - +3.9, +9.5, +14.5
   * - Placed cells
     - 65,006
     - 65,671
     - 65,714
   * - Cells added, moved, removed
     -
     - 665, 0, 0
     - 708, 0, 0
   * - Nets rerouted (sign-off's count)
     -
     - 29,227
     - 29,449
   * - Wire length (um)
     - 404,165
     - 412,019
     - 411,939
   * - Power, sustained workload at TT (mW)
     - 99.53
     - 99.74
     - 99.75
   * - ``clk`` skew at SS (ps)
     - 42.7
     - not measured
     - 54.9
   * - Worst clock-pin slew (ps)
     - 47.9 (SS)
     - 64.8 (TT)
     - 48.2 (SS), 38.8 (TT), 35.1 (FF)
   * - Static IR drop
     - 1.10%
     - 1.10%
     - 1.10%

The figures of I1 and I2 are sign-off's (``build/signoff/interval-dev`` and
``interval-dev2``, ``report.json``), the skew and the slew at SS and FF
those of the clock report above. R6's setup and hold at TT and FF come from
sign-off's report in R6's build folder (``build/signoff/danube_duc/report.json``),
in which I1 and I2 were built too; its recorded figures equal those of
runs/signoff.csv. The rest of R6's figures come from runs/signoff.csv and
runs/release.rst. I1 and I2 are development runs.

.. figure:: ../doc/layout_interval.png

   Run I2's layout (``make interval-picture``), the 708 cells that the ECO
   added in colour. The cluster at the south-west is the monitor beside the
   register file's response flip-flops. The few cells towards the west edge
   and the north-west are tap cells of ``cb_valid`` and ``cb_ready``.

What failed on the way
----------------------

- Flip-flops declared as one-bit slices (``logic [2:2]``) lost their index
  in synthesis, so the proof could not have matched ``irq_status[2]`` and
  ``irq_enable[2]``. They are declared whole, with bit 2 used.
- Two new select flip-flops came out of the patch's synthesis with another
  type suffix than in the patched RTL's. ``patch_synth.tcl`` now takes every
  name from the patched netlist and stops on a register without a
  counterpart.
- OpenROAD's resizer refuses extracted wires of release 1.1 mixed with
  estimated new wires (EST-0104), so the repair is written out as swaps and
  buffer insertions.
- The first exception list of the frozen clock tree used bracket patterns,
  which sign-off does not read as wildcards, and ``frozen`` failed on the
  new select flip-flops until they were named.
