Hold buffers on scan links
==========================

The clock-tree stage of the clean rebuild (runs/signoff_clean.rst, run 3,
base layout of commit 3f7edc9) inserted 10,498 hold buffers, and the final
layout held 11,320 of 74,984 cells. ``flow/hold_census.tcl`` sorts them by
what they feed. On the tree stage's database, 5,945 fed only scan inputs,
3,536 only functional pins and 1,017 both. Nearly every scan cell takes its
``SI`` from the ``QN`` of a functional register, so each of these buffers
toggles in operation.

Cause
-----

The paths were read at the fast corner on the tree stage's database, with
the flow's estimated parasitics and ``constraints/func.sdc``. A typical scan
link launches from a register behind a clock gate and captures at a register
of the ungated register tree (``clk_regs``).

.. code-block:: text

   Startpoint: gen_lane[0].u_lane/operand_q[11]$_DFF_P_
   Endpoint: gen_lane[0].u_lane/carry_q[18]$_DFF_P_
                                 clknet_leaf_1_clk (net)
             7.9    1.1  129.4 ^ gen_lane[0].u_lane/u_operand_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
                                 clknet_2_0__leaf_gen_lane[0].u_lane/operand_clk (net)
            13.1    2.8  179.1 ^ gen_lane[0].u_lane/operand_q[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      1.3   14.3   29.3  208.4 v gen_lane[0].u_lane/operand_q[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.8    5.6   14.7  223.1 v hold14678/Y (BUFx2_ASAP7_75t_R)
      0.9    5.5   12.0  247.2 v hold14679/Y (BUFx2_ASAP7_75t_R)
             5.5    0.1  247.3 v gen_lane[0].u_lane/carry_q[18]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 clknet_leaf_59_clk_regs (net)
            12.3    1.0  219.8 ^ gen_lane[0].u_lane/carry_q[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   10.0  229.8   clock uncertainty
                    0.0  229.8   clock reconvergence pessimism
                    5.3  235.1   library hold time
                          12.2   slack (MET)

The launch clock arrives at 179.1 ps and the capture clock at 219.8 ps, so
the link starts 40.7 ps behind, and three buffers (38.8 ps) mend it. The two
clock paths part at the ``clk`` pin, so no reconvergence credit comes back
from the 5% derates either. Six more sampled links showed the same pattern,
with launch arrivals of 169 to 189 ps on gated leaves against 218 to 226 ps
on register leaves, and three or four buffers each.

A link whose two cells share a leaf has clock-to-Q (29 ps), less the hold
time (5.3 ps) and the hold uncertainty (10 ps), to spare, which covers the
8 ps repair margin with a few ps left. A scratch reading of the rebuild's
tree-stage database (a script that traced each ``SI`` back through its hold
buffers, not kept in the repository) found no buffer on any of the 3,327
links inside one leaf, and one or more on 4,941 of the 8,982 links across
leaves. The chains had been stitched by position at
global placement, before the tree existed, so seven links in ten crossed
leaves.

Fix
---

``flow/scan_order.tcl`` runs in the clock-tree stage after the tree is built
and before hold repair. Each chain keeps its cells, its clock and its length,
so the chains stay balanced (1,745 or 1,746 cells for chains 0 to 6 and 96
for chain 7). The chain is taken a leaf at a time, from the leaf nearest its
scan input to the leaf nearest its scan output. Inside a leaf the cells are
walked nearest first. Between leaves the walk takes the nearest leaf, but it
weighs the hold slack that a link would lose, 20 um of wire for each ps over
3 ps. A link loses the arrival difference when its capture leaf is the later
one, plus the 5% derates on the clock paths below the point where the two
leaves' paths part. The script then stitches the chain again and removes the
buffers that only drove the old links.

.. code-block:: text

   [INFO FLW-0915] Scan chain 0: 1745 cells on 104 leaves; links across leaves 1390 before, 103 after; losing over 3 ps 1011 before, 60 after; wire 10099 um before, 5079 um after.
   [INFO FLW-0915] Scan chain 6: 1746 cells on 143 leaves; links across leaves 1288 before, 142 after; losing over 3 ps 931 before, 68 after; wire 11929 um before, 5114 um after.
   [INFO FLW-0916] Removed 273 buffers left without a load by the new scan order.
   [INFO FLW-0940] Before repair: hold endpoints under 8 ps 186 at scan inputs, 1665 elsewhere, worst -83.0 ps; hold buffers 0 on scan links, 0 on functional paths, 0 on both; 63401 cells.
   [INFO RSZ-0032] Inserted 4073 hold buffers.
   [INFO FLW-0940] After repair: hold endpoints under 8 ps 0 at scan inputs, 22 elsewhere, worst 5.6 ps; hold buffers 191 on scan links, 3878 on functional paths, 4 on both; 67476 cells.

Over all eight chains the links across leaves fell from 8,982 to 1,160, the
links losing more than 3 ps from 6,815 to 572, and the estimated chain wire
from 55.5 mm to 38.8 mm.
