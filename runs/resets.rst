Reset synchronizers of the slave and the register file
======================================================

Releases 1.1 to 1.3 let the AXI slave decide its next state and its response
registers in one ``aclk`` cycle from ``register_ready`` and ``core_reset_n``,
both of which ``rst_n`` clears asynchronously, and let the slave's own
registers take a synchronous reset from a net that ``aresetn`` clears
asynchronously. A reset that falls within the setup window of an edge then
reaches some of those registers before the edge and others after it
(design review row T1). Release 1.4 replaces the three synchronizers on that
boundary (``u_aclk_reset``, ``u_core_reset_aclk`` and
``u_registers_reset``) with ``duc_reset_level_sync``, whose two stages sample
the reset, and gates the two response valids with the ``aresetn`` pin. The
change is a patch in ``eco/resets/`` and a functional ECO on release 1.3's
routed block (``flow/eco_resets.tcl``), signed off as
``signoff/danube_duc_resets.toml``.

The split simulation
--------------------

A zero-delay simulation never splits an edge, so ``tests/resets/split.py``
builds one. Two copies of the block run on the same inputs, one whose reset
falls 1 ps before an ``aclk`` edge A and one whose reset falls 1 ps after it.
Right after A, chosen registers of the slave are copied from the late copy
into the early one, which then goes on alone: the reset is held for its
minimum length and released, and a write and a read-back follow. The sweep
takes each reset alone, a write and a read, edge A at each of 48 edges
around the transfer, and each of the slave's 16 registers late with the rest
early and early with the rest late: 1,584 cases. A monitor at the port
checks five things: one response for each transfer, service after the
reset, at most one register-file access for each request, no OKAY for an
access that was never performed, and, while ``aresetn`` is high, outputs
that change only at ``aclk`` edges.

``make resets-split-fault`` runs it on release 1.3's RTL and passes only if
that fails. ``make resets-split`` runs it on release 1.4's RTL. Both ran in
the main checkout at ed809f3, on one core.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verdict
     - Failing cases
     - Simulations
     - Time
   * - Release 1.3
     - SPLIT FAIL
     - 90 of 1,584 (``rst_n`` 74, ``aresetn`` 16)
     - 324
     - 52 s
   * - Release 1.4
     - SPLIT PASS
     - 0 of 1,584
     - 50
     - 9 s

The failures on release 1.3, by check (a case can fail more than one):
32 extra responses, 8 hangs (stuck in ``ACCEPT_WRITE``, ``ACCEPT_READ`` or
``RESPOND`` with no ready or valid until ``aresetn``), 16 requests performed
twice (every ``aresetn`` case, with ``ready_register`` late and
``request_toggle`` reset), 4 stale OKAY answers, and 66 outputs that changed
between edges.

.. code-block:: text

   hang in rst_n read edge +2, state early and the others late: read under test offered at edge 0 not answered within 250 edges, slave in RESPOND
   rst_n write edge +1, state early and the others late: hang, output-between-edges
   note request-without-handshake: 30 simulations, first: slave passed a write of 000c at edge 1 that the port did not show
   SPLIT FAIL

On release 1.4 no register of the slave differs between the two copies at
any edge A, because no reset reaches them between edges, so every split
case equals its baseline. Two notes remain and are not failures: under
``rst_n`` the port can still take a transfer at the first ``aclk`` edge of
the reset, which is answered with SLVERR (row T2), and under ``aresetn`` a
master that holds its valids high for an edge after the assertion still has
that write passed to the register file (row T5). The runner was seen to fail
on four broken inputs of its own: a read-back compare off by one, a syntax
error in the bench, a garbled result line and a simulation limit of 3 s.

What the split simulation does not cover: one reset offset (1 ps either
side), two fixed transfers, a master that raises its ready one edge after
the valid, the resets one at a time, and splits of the slave's registers
only. Icarus runs it with ``-gsupported-assertions``, so the RTL's
concurrent assertions do not run there.

The patched testbench
---------------------

The testbench of release 1.2, patched by ``eco/resets/tb.patch``, allows the
new bounds and no more: under ``rst_n`` the three readies must be low from
the second ``aclk`` edge that samples it low, a transfer accepted from the
first edge of the reset must be answered with SLVERR, and one accepted
before it with SLVERR or normally (a normal read with the value before the
reset). Under ``aresetn`` both valids must be low at every edge and the
readies from the second edge. ``signoff run signoff/danube_duc_resets.toml
--only lock,design,bench`` passed 16 of 16 bench runs at 970924c. The same
run with coverage and mutants, on the release 1.4 RTL before the valids took
the ``aresetn`` pin, passed coverage and mutants with survivors 22, 23, 103
and 107, which are in units that the patch does not touch.

The testbench of release 1.2 without the patch fails on release 1.4's RTL,
as the new bounds require. Its ``resets`` runs with seeds 1 and 2 (Verilator,
as ``make bench`` builds it) gave these mismatches:

.. list-table::
   :header-rows: 1

   * - Mismatch
     - Seed 1
     - Seed 2
   * - ``AXI ready high during the clk reset``
     - 13
     - 12
   * - ``AXI ready or valid high during aresetn``
     - 18
     - 17
   * - ``transfer accepted before rst_n answered 00, expected SLVERR``
     - 4
     - 5
   * - ``transfer presented during rst_n answered 10, expected OKAY``
     - 5
     - 6

The ECO on a trial block
------------------------

``flow/eco_resets.tcl`` keeps every cell in place. In each synchronizer the
first stage's D pin moves from its tie cell to the reset, its reset pin
takes that tie cell, and the second stage's reset pin joins its set pin on
the tie cell of its own; the set pins stay tied. The two AND2 gates in front
of the output buffers of ``axi_bvalid`` and ``axi_rvalid`` take the
``aresetn`` net behind its input buffer in place of the slave's reset view.
The edit step was run on release 1.2's routed block of the development build
(``interval/6_final.odb``), and sign-off's ``equiv``, ``crossings`` and
``structure`` were run on the edited database against release 1.4's
resynthesised netlist. All three passed. The same ``equiv`` on the unedited
block failed, as it must:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 28 s
   PASS  crossings    3 of 3 items passed, 40 s

   FAIL  equiv        3 of 6 items passed, 57 s
        fail outputs: 2 of 177 outputs differ from the synthesised netlist: axi_bvalid, axi_rvalid
        fail registers: 3 of 12458 registers' next states differ from the synthesised netlist: aclk_reset_n, core_reset_aclk_n, registers_reset_n

Two jobs in ``make signoff``
----------------------------

Four configurations one after the other would take about six and a half
hours on this machine, so ``make signoff`` now signs off each configuration
while the next one is built. To see what that costs, ``make signoff-base``
(release 1.1's views, sign-off and own checks) ran in the development build
while the interval ECO was repaired and routed beside it. It passed, with 30
checks passed and every own check, in 29.5 minutes. The lowest free memory
over both was 7.3 GB of 47 GB, in the first pass of the ECO's detailed route
(27.6 GB) while sign-off ran its checks; sign-off's largest process took
8.9 GB.
