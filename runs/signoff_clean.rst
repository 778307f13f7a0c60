Sign-off from a clean checkout
==============================

A fresh clone of commit 3f7edc9 was built from synthesis to the routed GDS
with ``make NUM_CORES=8 .../base/6_final.gds``. The clone was then brought
forward by fast-forward pulls whose changes touch the ECO stage, the
Makefile's sign-off target, the documents and ``signoff/pending``, none of
them an input of the stages before the ECO, and ``make signoff
SIGNOFF_FLAGS=--record`` ran three times in it. The base layout is therefore
the clean rebuild of the frozen RTL, and each sign-off run covers the ECO,
the views, ``signoff run`` and the project's own checks. The content stamps
of commit e91bc1c came after these runs and change no build output.

Base flow
---------

The rebuild took 92 minutes on eight threads, 54 of them in detailed
routing, which ended with no violation after 22,081 in its first pass. It is
not identical to the earlier build in ``runs/signoff_base.rst``, which was
made stage by stage while the scripts changed. The two differ in detail
(22,081 against 22,522 violations in the router's first pass, 74,974
against 75,265 cells), and the cause was not traced.

.. code-block:: text

   slow setup wns 23.3 ps tns 0.0 ps, hold wns -1.4 ps tns -2.0 ps
   fast setup wns 180.2 ps tns 0.0 ps, hold wns -6.2 ps tns -31.1 ps

(``6_final_corners.rpt``, both corners in one session, so the fast hold
figure is pessimistic.)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ECO
     - Result
   * - 1
     - 6922acf
     - 29 RVT swaps at the fast corner
     - SIGNOFF FAIL: ``clocks`` slew at the typical corner 60.495 ps at
       ``u_registers/access_data[30]$_DFFE_PP_/CLK`` (limit 60 ps), and
       ``sdc`` open
   * - 2
     - 2d47640
     - clock step added, which also swapped three upper clock buffers that
       it judged by their buffer loads
     - SIGNOFF OPEN, ``sdc`` only
   * - 3
     - 16bf632
     - clock step judges flip-flop clock pins only: one leaf buffer to
       SLVT, then 29 RVT swaps
     - SIGNOFF OPEN, ``sdc`` only, own checks pass

The slew miss of run 1 sits on the leaf that also clocks both mask SRAMs
(25 fF each), about 20 um away. Its driver, ``clkbuf_leaf_71_clk_regs``
(``BUFx24_ASAP7_75t_L``), is now swapped to its SLVT flavour, which keeps
the footprint:

.. code-block:: text

   [INFO FLW-0972] Clock net clknet_leaf_71_clk_regs: 60.5 ps at its flip-flops, 58.6 ps with clkbuf_leaf_71_clk_regs as BUFx24_ASAP7_75t_SL.
   [INFO FLW-0973] 1 of 1206 clock nets had a flip-flop over 58.0 ps at the typical corner.
   [INFO FLW-0950] Routed block, fast corner: setup wns 178.1 ps tns 0.0 ps, hold wns -6.2 ps tns -31.1 ps, 16 hold endpoints below 0.
   [INFO FLW-0953] Round 1: 23 endpoints below 2.0 ps, 23 cells swapped, hold wns -2.0 ps.
   [INFO FLW-0953] Round 2: 6 endpoints below 2.0 ps, 6 cells swapped, hold wns 2.0 ps.
   [INFO FLW-0950] After the ECO, fast corner: setup wns 178.1 ps tns 0.0 ps, hold wns 2.0 ps tns 0.0 ps, 0 hold endpoints below 0.

The 29 swaps are 14 ``AO32x1`` muxes in front of ``axi_rdata``, 12 scan
flops and three buffers. Nothing was rerouted.

Sign-off of run 3
-----------------

.. code-block:: text

   PASS  placement, size, structure, grid, design, macros, equiv, crossings, bench
   PASS  parasitics, electrical, slack (42 of 42), corners, lvs, power, coverage
   PASS  constrained, exceptions, clocks (16 of 16), routing, ir, gatesim, rtl, drc, mutants, goals
   OPEN  sdc          20 of 21 items passed
     fail unmatched: [[timing.clock]] axi_clk matches no clock [open: ...]
   N/A   lock (no lock folder beside the clone), rebuilt (views not yet kept), frozen, antenna, levels, faults, record
   SIGNOFF OPEN danube_duc (not signed off): 26 passed; open: sdc
   PASS  own-xcheck
   PASS  own-flush
   PASS  own-floorplan
   PASS  own-slvt

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - Run 3
   * - Setup slack, func, SS / TT / FF
     - +23.3 / - / +180.2 ps (flow's report)
     - +19.0 / +130.9 / +178.1 ps
   * - Hold slack, func, SS / TT / FF
     - -1.4 / - / -6.2 ps (flow's report)
     - +8.9 / +4.8 / +2.0 ps
   * - Hold slack, shift, SS / FF
     -
     - +10.0 / +2.1 ps
   * - Clock-pin slew at typical
     - 60.5 ps (run 1)
     - 58.6 ps, limit 60 ps
   * - Clock latency, skew, port skew (SS)
     -
     - 321 ps, 64.0 ps, 32.6 ps (limit 50 ps)
   * - Cells, cell area, utilization
     - 74,974, 10,809 um2, 49.3%
     - unchanged
   * - Power on the sustained workload
     -
     - 101.9 mW, 68.3 mW of it in the SRAMs (estimate, typical-only model)
   * - Static IR drop
     -
     - 1.04% on VDD, 1.08% on VSS (7.6 mV), limit 3%
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - SLVT share
     - 
     - 16.1% of 74,974 cells

The sustained workload prints ``FIGURE block_cycles 1156.7`` on the RTL and
on the routed netlist, against 1,562.5. Coverage is 99.7% of lines and
99.6% of branches, and mutants are caught at 93% (28 of 30) and 95% (19 of
20), with the survivors of ``runs/mutants.rst``.

After run 3 the views of ``build/views`` were kept in ``views/``. A whole
``signoff run`` in the clone at commit 590e9bd, on the same layout, then
gave ``SIGNOFF OPEN`` with 28 checks passed: the 26 above, ``rebuilt`` (4 of
4 items) and ``record`` (16 of 16 figures within 2% of runs/signoff.csv).
``sdc`` stayed the only open item.

Open at the time, and closed since
----------------------------------

The limits were later corrected to name the clock ``aclk``, and
``signoff run --only sdc,goals,placement,bench`` on this run-3 layout then
passed all four (commit c6bb888, runs/index.rst). The ECO's buffering branch
was taken out (runs/eco.rst), and the release layout gives the SRAMs leaf
drivers of their own (runs/release.rst). The list as it stood after run 3:


* ``sdc``: the locked limits name the AXI4-Lite clock ``axi_clk``, which is
  not a clock of the design. It stands in ``signoff/pending``.
* The ECO's buffering branch (for a miss that swaps cannot reach) has not
  been run to the end. Its last try stopped on DRT-1231 (``runs/eco.rst``).
* The clock-pin slew has 1.4 ps of margin at the mask SRAMs' shared leaf.
