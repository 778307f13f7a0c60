First sign-off of the routed block
==================================

``signoff run signoff/danube_duc.toml -D stage=base`` judged the routed
layout of the base flow (commit b43d8e0 with the net renaming of f698b66),
before the ECO stage. Every check ran and has a figure. The groups were
first run side by side with ``--only``, and then as one whole run with
``--record`` (build/signoff/base-full).

.. code-block:: text

   PASS  lock, design, bench, coverage, size, structure, equiv, rtl, crossings
   PASS  placement, macros, grid, routing, power, ir, lvs, drc, gatesim
   PASS  corners, parasitics, electrical, clocks, constrained, exceptions
   OPEN  sdc          20 of 21 items passed (the locked axi_clk entry)
   FAIL  slack        36 of 42 items passed
     fail hold/func/FF: -0.006272 ns, u_registers/response_data[11] to u_axi_slave/axi_rdata[11]; 20 of 25489 endpoints miss
     fail hold/func/SS: -0.003031 ns, the same path; 3 endpoints miss

The first side-by-side runs stopped on two faults of the flow, both fixed:

* The aclk root delay buffers and their nets had the same names, so the
  sign-off netlist could not be read (yosys: ``Cannot add cell
  aclk_root_delay5914``) and seven nets had no parasitics. The nets now take
  a suffix (flow/post_cts.tcl), and flow/rename_nets.tcl renames such nets
  on a built database.
* Shift mode timed the resets as data and found removal misses of up to
  87 ps at ``u_aclk_reset``. The tester holds both resets released while it
  shifts, so shift.sdc now holds them by case analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +7.8 / +128.0 / +175.2 ps
   * - Hold slack, func, SS / TT / FF
     - -3.0 / -5.0 / -6.3 ps
   * - Clock latency, skew, port skew
     - 317 ps, 67.9 ps, 23.4 ps (limit 30 ps)
   * - Clock-pin slew at typical
     - 43.3 ps (limit 60 ps)
   * - Power on the sustained workload
     - 101.9 mW, of which 68.3 mW in the SRAMs (an estimate: typical-only model)
   * - Static IR drop
     - 1.22% (8.5 mV), limit 3%
   * - Cells, utilization
     - 75,265 placed cells (10,820 um2), 49.4% of the core
   * - Wire, vias, router violations
     - 424,686 um, 758,884, 0

The gate-level runs of the bench pass on the synthesized and the routed
netlists from three random starts and from all ones, and the sustained
workload prints ``FIGURE block_cycles 1156.7`` on the routed netlist, so
real time holds there with 26% margin.

The project's own checks on the same layout: the four-state reset check
passes on the routed netlist, the scan flush passes through all eight
chains (12,317 cells) and fails on a copy with one scan input tied low
(chain 2: 100 of 200 bits match), the floorplan check passes (utilization
49.4% without fill), and the SLVT share is 16.1%.

The hold misses are on the handshake from the register file to the AXI
slave, where the constraints add 20 ps of ``aclk`` pin skew either way. They
are the work of the ECO stage (flow/eco.tcl), which was started on this
layout but had not finished when these figures were taken.

The hold misses were listed in signoff/pending after the whole run had
started, so that run ends in ``SIGNOFF FAIL``. A rerun of the slack check
alone with the row in place gives ``OPEN  slack  36 of 42 items passed``.
