Clock tree and routing
======================

The first clock tree on the placed design (commit b880ccd) was built with the
stock settings: both trees from their pins, the SRAMs on a macro tree of
their own, and hold repaired at a 15 ps margin. The flow's report read
-8.2 ps of setup and -23.6 ps of hold after 5,200 hold buffers.

The next run stopped in hold repair:

.. code-block:: text

   [ERROR RSZ-0060] Max buffer count reached.

after 13,835 buffers. Most hold endpoints were scan links, where one scan
cell's output runs into the next cell's scan input across two clock leaves,
so the margin multiplied across about 12,000 links. The margin was lowered to
8 ps and the buffer limit raised to 30% of the instances.

The handshake between ``aclk`` and ``clk`` registers then failed the
stage's own check at 32.3 ps. The ``clk`` tree measured 37 ps longer under
``constraints/func.sdc`` than under the constraints that the flow writes for
the stage, because the ``clk`` pin drives a 112 um unbuffered wire to the
tree root, and the driving cell on the port is only in the committed file.
The stage now reads ``func.sdc`` before it balances the ``aclk`` root:

.. code-block:: text

   [INFO FLW-0934] aclk root delay 10 buffers, mean clk 310.3 ps, aclk 323.0 ps at the slow corner, handshake skew 24.0 ps.
   [INFO FLW-0936] Handshake: 709 register pairs, worst skew 24.0 ps

.. list-table::
   :header-rows: 1

   * - Stage (commit b43d8e0)
     - Setup slow (ps)
     - Hold (ps)
     - Notes
   * - Clock tree, fresh session per corner
     - +32.5
     - slow +10.6, fast -1.4
     - 10,316 hold buffers
   * - Global route with repair
     - +1.2
     - +7.5
     - overflow 0 on every layer
   * - Detailed route, extracted
     - +7.8
     - slow -5.6, fast -13.5, typical -5.9
     - 0 violations after 3,662 s

The hold misses left after routing are the AXI read-data registers against
the register file at the slow corner (-4 to -5 ps) and scan links beside
``u_registers`` and ``gen_bank[6]`` at the fast corner. At the typical
corner the two mask SRAM clock pins read 60.7 and about 64 ps of slew, over
the 60 ps limit. These are the work of the ECO stage, which was written but
not run on this database. The routed figures come from the flow's own
report, not from the ``signoff`` command.

The release layout (runs/release.rst) changes the tree in three ways: a
buffer at the ``clk`` pin drives the wire to the root, each SRAM clock pin
has a leaf driver of its own, and the scan chains are ordered by leaf before
hold repair (runs/hold_buffers.rst). Its clock-pin slew is 32.0 ps at the
typical corner without the ECO's SLVT swap, and the tree stage adds 4,073
hold buffers where it added 10,498.
