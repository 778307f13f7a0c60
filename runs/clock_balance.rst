Clock tree balancing
====================

Release 1.1 keeps the RTL (frozen at 25ba9f5), the outline and the limits
of release 1.0 and changes the clock tree. The tree builder still lays out
the branches, and ``flow/clock_balance.tcl`` then balances them with the
STA's own arrivals at both corners. doc/floorplan.rst describes the
structure and derives its figures. This record gives the reasons, the
ideas that were judged at the clock-tree stage, and the release run.

Cause
-----

In the release 1.0 layout the registers behind the 98 clock gates were
clocked about 20 ps before the ungated register tree, and the SRAM clocks
about 10 ps after their write registers, against an SRAM hold time of
50 ps. runs/hold_classes.rst reads the 4,209 functional hold buffers of
that layout by class: 1,347 sit on register to SRAM paths, 870 on inputs
into gated registers, 547 between gated registers, 492 on inputs into
ungated registers and 451 from gated to ungated registers.

The tree builder puts the clock gates on a tree of their own, clustered by
position, and balances it against the register tree with its own delay
model. Its latency balancing added 12 delay buffers in all. The clock-tree
stage estimated 78.6 ps of ``clk`` skew at SS (routed: 64.8 ps). Per
register, the routed arrival was 0.92 times the estimated one plus 7.9 ps,
with 3.6 ps of scatter, so the estimate reads the spread a little wide.

Ideas judged at the clock-tree stage
------------------------------------

Each idea was run through the clock-tree stage on the placed database of
release 1.0. Runs marked "snapshot" start from the database that the stage
saves after the tree build (``CTS_SNAPSHOTS=1``) and run
``flow/post_cts.tcl`` in a session of their own. That session did not apply
the flow's list of cells not to use, so its hold repair could use the
``HB1xp67`` to ``HB4xp67`` hold buffers, which the flow then barred. Runs
marked "make cts" are the flow's own stage. Skew figures are the flip-flops'
at the end of balancing, with estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Tree
     - Run
     - Delay cells
     - ``clk`` skew, SS / FF
     - Functional hold buffers
     - Placed cells
   * - Release 1.0
     - make cts (R2)
     - 12
     - 78.6 ps / not read
     - 3,878
     - 67,476
   * - Balanced at SS, parents of late leaves split
     - snapshot
     - 153
     - 25.8 / 25.1 ps
     - 2,369
     - 66,104
   * - The same without the tree builder's dummy loads
     - snapshot
     - 222
     - 31.5 / 24.8 ps
     - 2,338
     - 65,703
   * - Balanced on the mean of SS and FF
     - snapshot
     - 302
     - 31.5 / 20.0 ps
     - 2,245
     - 66,144
   * - Balanced at FF
     - snapshot
     - 378
     - 37.0 / 17.5 ps
     - 2,245
     - 66,214
   * - Mean of SS and FF, each unit's gates on one branch, SRAMs 40 ps ahead
     - snapshot
     - 182
     - 29.6 / 17.9 ps
     - 1,866
     - 65,642
   * - The same, in the flow
     - make cts
     - 182
     - 29.6 / 17.9 ps
     - 4,439
     - 68,223
   * - SRAM drivers at their pins, HB cells for hold repair
     - make cts
     - 196
     - 35.0 / 18.1 ps
     - 1,094
     - 64,885
   * - Leaf buffers sized for 50 ps of slew at SS
     - make cts
     - 206
     - 37.1 / 19.5 ps
     - 1,129
     - 64,926
   * - Late leaves in SLVT (release 1.1)
     - make cts
     - 206
     - 33.8 / 17.6 ps
     - 1,116
     - 64,911

Three earlier attempts failed and are not in the table. Late leaves hung
one level up the tree loaded the upper nets, so their other leaves became
late and the passes swung between early and late (skew 82 to 113 ps). Leaf
sizes chosen inside the balancing loop were all undone by a slew check
that read the slew in the wrong unit. Balanced at SS alone with each unit's
gates on one branch, the handshake pairs lay 30.2 ps apart and the stage
stopped.

The table shows what each change did:

- Balancing alone took the skew from 78.6 to about 26 ps at SS, but left
  the intake's chain of gated registers (port, head, judged) 15 ps apart at
  FF, because cell delays shrink from SS to FF and wire delays don't. The
  mean of the two corners' offsets kept both corners near 18 to 30 ps.
- Each unit's gates on one branch gave the registers behind them a longer
  common clock path, so the 5% derates cost those paths less.
- The first SRAM drivers stood beside their write registers and drove the
  wire to the pin at the top of the macro. The SRAM clock pins saw 120 to
  140 ps of slew at FF, and the SRAMs came 45 ps late. Standing at the pin,
  one level above the write registers' net, they come out on time.
- The snapshot runs' low counts came from the HB cells. In the flow, with
  them barred, the same tree needed 4,439 functional hold buffers, more
  than release 1.0. With the HB cells free for hold repair only, it needed
  1,094.
- Sized for 50 ps of slew at SS, every leaf took ``BUFx12f_ASAP7_75t_L``
  in place of ``BUFx24_ASAP7_75t_L``, whose intrinsic delay is higher. The
  leaves' power fell from 9.4 to 7.1 mW (see below).

Power at the clock-tree stage
-----------------------------

The figures below are from OpenSTA's ``report_power`` at TT on the
clock-tree-stage databases, with estimated parasitics and an activity of
0.1 on every input, not from sign-off's workload. They compare the two
trees, and the release run gives the sign-off figures.

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.0
     - Leaves sized (1.1 without late SLVT)
   * - Clock tree buffers
     - 9.45 mW (479)
     - 7.13 mW (481)
   * - Balancing delay cells
     - none
     - 1.22 mW (206)
   * - Hold buffers
     - 1.52 mW (4,073)
     - 0.18 mW (1,317)
   * - Flip-flops
     - 25.83 mW
     - 26.15 mW
   * - Other logic
     - 65.76 mW
     - 65.43 mW
   * - Dummy loads, clock gates, root buffers
     - 0.44 mW
     - 0.44 mW
   * - All but the SRAMs
     - 103.0 mW
     - 100.5 mW

Release run R6
--------------

The figures of release 1.1 come from its release run R6 (runs/release.rst)
on its final layout, ``eco/6_final.odb`` with its extracted wires:
sign-off's own figures, ``make clock-report`` for the clock figures,
``flow/hold_census.tcl`` for the hold buffers and ``make hold-classes`` for
the buffers on each input. R6 is the layout of run R4 with one clock leaf
buffer swapped to SLVT by the ECO, and the R4 column gives that run's
figures. Release 1.0 is run R2, and 1.0.1 (run R3) gave the same layout and
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 / 1.0.1
     - R4
     - Release 1.1 (R6)
     - Goal
     - Met
   * - ``clk`` skew over the flip-flops, SS
     - 64.8 ps
     - 38.1 ps
     - 42.7 ps (TT 28.1, FF 25.1)
     - at most 30 ps
     - no
   * - Hold buffers on functional paths
     - 4,203
     - 1,180
     - 1,180
     - at most 2,100
     - yes
   * - Hold buffers on each ``ifft_smp_*`` input
     - 5 to 8
     - 1 or 2
     - 1 or 2
     - at most 2
     - yes
   * - Worst hold slack, FF, after the ECO
     - +0.4 ps
     - +2.8 ps
     - +5.0 ps
     - at least +3 ps
     - yes
   * - Worst clock-pin slew, flip-flops and SRAMs
     - 36.1 ps at SS
     - 47.9 ps at SS
     - 47.9 ps at SS, 38.5 at TT, 34.8 at FF
     - at most 60 ps at every corner
     - yes
   * - Logic and clock power, sustained workload (TT)
     - 33.0 mW (101.4 in all)
     - 31.2 mW (99.528 in all)
     - 31.2 mW (99.530 in all)
     - lower
     - yes
   * - Placed cells
     - 67,847
     - 65,006
     - 65,006
     - lower
     - yes
   * - Setup slack at SS
     - +20.3 ps
     - +30.4 ps
     - +32.9 ps
     - at least 0
     - yes
   * - ``make views-check``
     - all 601 ports (1.0.1 models)
     - 600 of 601 ports
     - all 601 ports
     - all pass
     - yes

The power in all includes 68.3 mW for the SRAMs by the ``macro_mw``
setting, which did not change. Cell area fell from 10,286 to 9,995 um2 and
routed wire from 405.8 to 404.2 mm. The lines below are R6's ``make
clock-report`` at SS.

.. code-block:: text

   clk: 12251 registers, mean insertion 313.9 ps, earliest 287.4 ps, latest 330.1 ps, skew 42.7 ps
   aclk: 100 registers, mean insertion 338.2 ps, earliest 332.8 ps, latest 342.2 ps, skew 9.4 ps
   handshake: 709 register pairs, worst skew 36.6 ps
   clock pins: 12361, worst slew 47.9 ps at u_intake/head_data[90]$_DFF_P_/CLK

Ten worst endpoints (``make worst-paths``):

.. code-block:: text

   max paths at the slow corner
   slack_ps  from_unit                to_unit                    data_ps   skew_ps  cells  startpoint -> endpoint
   data_ps counts from the launching register's clock pin or the port's arrival; skew_ps is the capture less the launch clock arrival.
       32.9  port ifft_smp_data[59]   u_discard_gate               205.5         -      2  ifft_smp_data[59] -> u_discard_gate/input_data[59]$_DFF_P_/D
       36.0  port ifft_smp_data[55]   u_discard_gate               203.4         -      2  ifft_smp_data[55] -> u_discard_gate/input_data[55]$_DFF_P_/D
       40.6  port ifft_rd_req         u_readout                    208.0         -      3  ifft_rd_req -> u_readout/request_valid$_SDFF_PN0_/D
       40.8  port ifft_smp_data[62]   u_discard_gate               199.5         -      2  ifft_smp_data[62] -> u_discard_gate/input_data[62]$_DFF_P_/D
       41.2  port ifft_rd_req         u_readout                    206.3         -      3  ifft_rd_req -> u_readout/request_hit[1]$_SDFF_PN0_/D
       42.2  port ifft_rd_req         u_readout                    205.5         -      3  ifft_rd_req -> u_readout/request_hit[0]$_SDFF_PN0_/D
       44.7  port ifft_smp_data[57]   u_discard_gate               196.6         -      2  ifft_smp_data[57] -> u_discard_gate/input_data[57]$_DFF_P_/D
       47.2  port ifft_smp_data[60]   u_discard_gate               192.8         -      2  ifft_smp_data[60] -> u_discard_gate/input_data[60]$_DFF_P_/D
       47.3  u_readout                gen_bank[*].u_bank           790.7     -86.5     12  u_readout/request_address[6]$_DFF_P_/QN -> gen_bank[0].u_bank/u_sram/u_ram/addr_in[6]
       50.6  port ifft_smp_data[58]   u_discard_gate               190.9         -      2  ifft_smp_data[58] -> u_discard_gate/input_data[58]$_DFF_P_/D
   min paths at the fast corner
   slack_ps  from_unit                to_unit                    data_ps   skew_ps  cells  startpoint -> endpoint
   data_ps counts from the launching register's clock pin or the port's arrival; skew_ps is the capture less the launch clock arrival.
        5.0  gen_bank[*].u_bank       gen_bank[*].u_bank            57.3      -5.3      2  gen_bank[1].u_bank/write_data[0][61]$_DFFE_PP_/QN -> gen_bank[1].u_bank/u_sram/u_ram/wd_in[61]
        5.0  port scan_in[3]          gen_bank[*].u_bank            30.5         -      1  scan_in[3] -> gen_bank[4].u_bank/read_data[0]$_SDFF_PP0_/SI
        5.1  gen_bank[*].u_bank       gen_bank[*].u_bank            57.4      -5.2      2  gen_bank[1].u_bank/write_data[0][60]$_DFFE_PP_/QN -> gen_bank[1].u_bank/u_sram/u_ram/wd_in[60]
        5.2  u_registers              u_axi_slave                   65.0      44.7      3  u_registers/response_data[11]$_SDFFCE_PP0P_/QN -> u_axi_slave/axi_rdata[11]$_SDFFE_PN0P_/D
        5.4  u_axi_slave              port irq                      58.5      43.2      3  u_axi_slave/irq$_SDFF_PN0_/QN -> irq
        5.4  u_intake                 u_intake                      39.2      34.2      2  u_intake/head_data[173]$_DFF_P_/QN -> u_intake/judged_data[173]$_DFF_P_/D
        5.5  u_intake                 u_intake                      38.0      33.6      2  u_intake/head_data[60]$_DFF_P_/QN -> u_intake/judged_data[60]$_DFF_P_/D
        5.5  u_intake                 u_intake                      38.8      34.2      2  u_intake/head_data[62]$_DFF_P_/QN -> u_intake/judged_data[62]$_DFF_P_/D
        5.6  u_intake                 u_intake                      38.3      32.9      2  u_intake/head_data[223]$_DFF_P_/QN -> u_intake/judged_data[223]$_DFF_P_/D
        5.7  u_intake                 u_intake                      42.5      38.0      2  u_intake/head_data[255]$_DFF_P_/QN -> u_intake/judged_data[255]$_DFF_P_/D

.. figure:: ../doc/clock_tree.png

   Clock cells of the R6 layout (the drawing of R4's is the same), drawn
   larger than life: trunk buffers (blue), leaf buffers (green), balancing
   delay cells (orange), the
   branches of the unit gates, SRAM drivers at the SRAM pins and split
   parents (red), and the clock gates (purple). Drawn by
   ``$PYTHON_EXE scripts/placement_picture.py 6_final.def doc/clock_tree.png --clock``
   with the LEFs that ``make layout-picture`` passes.

What stays open
---------------

- The ``clk`` skew at SS is 42.7 ps against 30. The skew step on the routed
  block brought it to 30.6 ps by slowing the leaves of registers that
  capture inputs, and one of them then missed input hold by 1.1 ps (R4).
  Those leaves now stay ahead and set the earliest arrival, the latest
  leaves are already SLVT, and the skew step ends at 38.1 ps. The ECO's
  swap of the capture leaf of ``scan_in[3]`` to SLVT, which brought the
  worst hold at FF from +2.8 to +5.0 ps, made that leaf's flip-flops the
  earliest at SS and the skew 42.7 ps (runs/eco.rst).
- The handshake pairs lie up to 36.6 ps apart at SS on the routed block,
  against 20.8 ps at the clock-tree stage, where the stage checks them
  against 30 ps. Their paths meet sign-off's slack.
- The snapshot runs in the table above were run without the flow's list of
  cells not to use, which is how the HB cells came to be found.
