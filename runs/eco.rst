ECO runs
========

First ECO run
-------------

The ECO stage (flow/eco.tcl) was started on the routed layout that the first
sign-off judged, with a hold margin of 10 ps in a session that loads the
slow, fast and typical corners:

.. code-block:: text

   [INFO FLW-0950] Routed block, slow corner: setup wns 7.8 ps tns 0.0 ps, hold wns -5.6 ps tns -15.1 ps.
   [INFO FLW-0950] Routed block, fast corner: setup wns 178.3 ps tns 0.0 ps, hold wns -13.5 ps tns -130.7 ps.
   [INFO FLW-0950] Routed block, typical corner: setup wns 137.1 ps tns 0.0 ps, hold wns -5.9 ps tns -37.0 ps.
   [INFO FLW-0951] Routed block: 0 slew, 0 capacitance and 0 fanout violations.
   [INFO FLW-0953] u_mask_memory/gen_memory[0].u_sram/u_ram clk slew 60.7 ps at the typical corner, given a buffer.
   [INFO RSZ-0046] Found 1395 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1445 hold buffers.
   [INFO FLW-0952] 1446 new or changed cells on 2865 nets.

It inserted 1,445 hold buffers where sign-off, timing one corner at a time,
had found 20 endpoints that miss, and its incremental detailed route had to
reroute 2,865 nets. The run was stopped in the router's first iteration,
after about 12 minutes, because it could not end in time for a sign-off of
its result, and no ECO database exists yet.

The margin and the corner mix made the repair far larger than the misses
need. The next run takes the endpoints from sign-off's own report
(``build/signoff/base-full/timing``), repairs hold at a margin of a few
picoseconds against one corner at a time, and keeps the buffers next to the
20 ``u_axi_slave/axi_rdata`` registers, so that only their nets are rerouted.

Second ECO run, threshold swaps at the fast corner
--------------------------------------------------

The misses were first reproduced outside the flow. A session with only the
fast libraries, sign-off's fast-corner SPEF and func.sdc gave exactly the
figure of sign-off (hold -6.3 ps, 20 endpoints), so the corner mix, not the
margin alone, had made the first run's 1,395 endpoints. The ECO stage now
loads the fast corner alone.

Its first try (margin 5 ps) found 85 endpoints and inserted 45 buffers on
168 nets. The incremental detailed route reported 852,271 violations at 30%
of its first iteration and 30 GB of memory, and was stopped. That session had
extracted the wires itself, so extraction now runs in a session of its own
(``6_base_fast.spef``), and the ECO reads the SPEF.

The 20 misses sit on short paths: the register-file response flops through an
inverter and an ``AO32x1`` mux into ``axi_rdata``, the scan input buffers,
and the write data of bank 4 into its SRAM. Most cells on them are SLVT or
LVT, so the stage now swaps them to RVT first. A flavour swap keeps the
footprint and the pins, so no wire moves. From each endpoint under the margin
(2 ps) the cell nearest the endpoint that is not yet RVT and has at least
300 ps of setup slack at the fast corner is swapped, and the paths are timed
again. A second try swapped 40 cells and left one endpoint at -1.9 ps (a scan
input through two buffers that were already RVT). Its one hold buffer then
stopped the detailed router after seven minutes on an untouched net:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_bank\[5\].u_bank/pending_map\[113\]$_SDFF_PN0_/SE does not have access point

An RVT flop needs less hold time than an LVT one (5.6 ps against 2.9 ps at
the fast corner for ``SDFHx1``), so the capturing flop is now the last
candidate on each path. With it the swaps clear every miss and nothing is
rerouted. Buffering and rerouting stay in the script for what the swaps
cannot reach, and were not run to the end.

A slow-corner report of that result showed hold misses at input ports that
sign-off did not. The SDC places the port budgets at the register nearest
the mean clock arrival, which it finds as it is read, and the report had read
the SDC before the parasitics. Both the ECO and the reports now read the SDC
after the SPEF, and the ECO's starting figures then equal sign-off's.

.. code-block:: text

   [INFO FLW-0950] Routed block, fast corner: setup wns 175.2 ps tns 0.0 ps, hold wns -6.3 ps tns -52.0 ps, 20 hold endpoints below 0.
   [INFO FLW-0953] Round 1: 31 endpoints below 2.0 ps, 31 cells swapped, hold wns -1.6 ps.
   [INFO FLW-0953] Round 2: 9 endpoints below 2.0 ps, 9 cells swapped, hold wns 2.0 ps.
   [INFO FLW-0953] Round 3: 1 endpoints below 2.0 ps, 0 cells swapped, hold wns 2.0 ps.
   [INFO FLW-0950] After the swaps, fast corner: setup wns 175.2 ps tns 0.0 ps, hold wns 2.0 ps tns 0.0 ps, 0 hold endpoints below 0.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Fast-corner hold after
     - Rerouted nets
   * - First (three corners, 10 ps)
     - 1,445 buffers
     - not reached
     - 2,865, stopped
   * - Fast corner, 5 ps
     - 45 buffers
     - not reached
     - 168, stopped at 852,271 violations
   * - Swaps, then buffers
     - 40 swaps, 1 buffer
     - not reached
     - 2, stopped on DRT-1231
   * - Swaps with the capturing flop
     - 40 swaps (17 ``AO32x1``, 16 ``SDFHx1``, 7 others)
     - +2.0 ps
     - none

``signoff run --only slack,clocks,electrical`` on the result of commit
6b0860f (41 swaps, with the SDC still read before the SPEF), on the base
layout of commit f698b66, passed every slack item in both modes at the three
corners. Its one failing item was the pending hold row, under which nothing
failed any more.

Capture leaf swaps (release 1.1)
--------------------------------

Release run R4 (runs/release.rst) ended its ECO at +2.8 ps of hold at FF,
against the goal of +3 ps, with the margin at 5 ps. The one endpoint left
below the margin was ``scan_in[3]`` into the first scan cell of bank 4. Its
path is the port, the RVT input buffer ``scan_input_3`` and the RVT
flip-flop, so no data cell is left to swap, while its capture leaf
``clkbuf_leaf_367_clk_regs`` (``BUFx12f_ASAP7_75t_L``) clocks it 17 ps after
the reference register of the port budget at FF, with the derates.

The stage now has a second step for such endpoints. It swaps the leaf
buffer that drives the capturing register's clock pin one flavour faster
(RVT to LVT, LVT to SLVT), which keeps the footprint and the routing, if
every register on that leaf keeps at least 300 ps of setup slack at its data
pins at FF. The registers on the leaf launch earlier too, so the swap is
undone if the worst hold slack drops or more endpoints fall below the
margin. A leaf is tried once.

Run on R4's routed block (``6_clock.odb`` and ``6_base.spef`` of that run,
four threads):

.. code-block:: text

   [INFO FLW-0953] Round 3: 3 endpoints below 5.0 ps, 2 cells swapped, hold wns 2.8 ps.
   [INFO FLW-0953] Round 4: 1 endpoints below 5.0 ps, 0 cells swapped, hold wns 2.8 ps.
   [INFO FLW-0956] Leaf round 1: 1 endpoints below 5.0 ps, 1 capture leaves swapped faster, hold wns 4.9 ps.
   [INFO FLW-0956] Leaf round 2: 1 endpoints below 5.0 ps, 0 capture leaves swapped faster, hold wns 4.9 ps.
   [INFO FLW-0950] After the ECO, fast corner: setup wns 175.2 ps tns 0.0 ps, hold wns 4.9 ps tns 0.0 ps, 0 hold endpoints below 0.

A session that read each mode's constraints in turn on that result, with
R4's fast-corner SPEF, gave the worst hold at FF as below. The next
endpoint, bank 1's write data into its SRAM, sets the new worst.

.. list-table::
   :header-rows: 1

   * - Mode
     - R4 ECO
     - With the leaf swap
   * - func
     - +2.83 ps (``scan_in[3]``)
     - +5.00 ps (``write_data[0][61]`` into the SRAM)
   * - shift
     - +2.88 ps (``scan_in[3]``)
     - +4.97 ps (``scan_in[3]``)

The ECO still times the func constraints only. A leaf swap makes the
registers on that leaf launch earlier in shift mode as well, and only the
session above checked that mode before the release run.

The swap has a cost in skew. ``clkbuf_leaf_367_clk_regs`` clocks the first
bits of bank 4's ``read_data`` about 3 ps before the mean at FF without the
derates, so the faster leaf made them the earliest ``clk`` flip-flops at SS:
a session at SS on that result gave them 287.4 to 287.9 ps, and the next
flip-flop 293.8 ps. ``make clock-report`` on that result gave:

.. list-table::
   :header-rows: 1

   * - ``clk`` flip-flops
     - R4 ECO
     - With the leaf swap
   * - SS earliest, latest, skew
     - 292.0, 330.1, 38.1 ps
     - 287.4, 330.1, 42.7 ps
   * - TT skew
     - 25.7 ps
     - 28.1 ps
   * - FF skew
     - 24.7 ps
     - 25.1 ps

The skew goal of 30 ps at SS was missed before the swap as well. The swap
was kept, since it meets the hold goal and sign-off holds no skew limit; the
step does not weigh skew.

What the ECO stage repairs
--------------------------

Buffering and rerouting were taken out of ``flow/eco.tcl`` at commit
d55bd83, because they had never completed on this design. The stage now
does two things on the routed database, both without moving a wire. At the
typical corner it gives an SLVT driver to any clock net whose flip-flop clock
pins see more than 58 ps of slew, and at the fast corner it swaps cells on
the hold paths under the margin (5 ps since release 1.1) to RVT, as
described above, and then the capture leaves of the endpoints still under
it one flavour faster. If any hold miss is
left after the swaps, the stage stops with ``FLW-0954`` and writes no
database. Such a miss needs more delay than the slowest flavour gives, and
it goes back to the hold margin of the clock-tree and global-route stages.
The stage does not repair setup, slew, capacitance or antenna faults either.
Sign-off found none of those on the routed layouts of
``runs/signoff_clean.rst``.
