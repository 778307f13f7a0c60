SRAM clock branches
===================

The release layout clocks each of the ten SRAMs from a leaf driver of its
own (``clkbuf_sram_0`` to ``clkbuf_sram_9``), a copy of the nearest
ungated leaf buffer that hangs on that leaf's parent net and stands beside
the SRAM's clock pin. The worst hold slack of the layout, +0.4 ps at the
fast corner, is bank 3's write data into its SRAM. This study measures the
SRAM clocks of that layout, finds why they arrive late, and estimates a
change to the tree for the next release. The change was run through the
clock-tree stage only. No file of the flow was changed.

Every figure below comes from a script in ``studies/clock_next/`` run on
scratch copies of the release layout of run R2, which are its final database
(``eco/6_final.odb``) with its extracted parasitics (``danube_duc_fast.spef``
and ``danube_duc_slow.spef``, one extraction), and the placed database
(``base/3_place.odb``) for the clock-tree stage. Each session loads one
corner and reads ``constraints/func.sdc`` after the parasitics. A clock
arrival is taken midway between the early and the late arrival, as sign-off
measures it. ``run_study.sh`` runs ``sram_paths.tcl``, ``sram_shift.tcl``
and ``sram_rehook.tcl`` on the final database, and ``run_experiment.sh``
runs the clock-tree stage with and without ``sram_branch.patch``, each on
four threads. The SRAM model is typical only, so every SRAM figure is an
estimate.

SRAM clocks on the release layout
---------------------------------

The launching registers are those whose paths end at the SRAM's write data,
address and enable pins. Each bank has 167 of them (the write queue, the
update queue, clears, the reset sweep and the readout request) and each mask
SRAM 92. The capturing registers take the read data. Figures are from
``sram_paths.tcl`` on the final database.

.. list-table:: Clock arrival in ps
   :header-rows: 1

   * - SRAM
     - SRAM, SS
     - Launching, mean, SS
     - Capturing, mean, SS
     - SRAM, FF
     - Launching, earliest, FF
     - Launching, mean, FF
     - Capturing, mean, FF
   * - Bank 0
     - 337.2
     - 308.0
     - 316.9
     - 229.7
     - 185.8
     - 203.5
     - 212.7
   * - Bank 1
     - 336.7
     - 312.5
     - 316.4
     - 229.2
     - 198.0
     - 204.8
     - 211.2
   * - Bank 2
     - 335.9
     - 308.5
     - 315.7
     - 229.5
     - 187.7
     - 204.6
     - 210.8
   * - Bank 3
     - 331.9
     - 306.8
     - 315.4
     - 225.4
     - 196.6
     - 202.5
     - 210.1
   * - Bank 4
     - 318.3
     - 307.3
     - 303.5
     - 211.7
     - 191.7
     - 202.2
     - 200.9
   * - Bank 5
     - 307.4
     - 309.9
     - 304.1
     - 202.6
     - 196.7
     - 202.3
     - 201.0
   * - Bank 6
     - 321.8
     - 311.6
     - 314.6
     - 214.2
     - 194.6
     - 203.2
     - 209.6
   * - Bank 7
     - 311.3
     - 308.8
     - 311.3
     - 202.7
     - 197.8
     - 204.3
     - 205.9
   * - Mask 0
     - 320.0
     - 308.0
     - 275.6
     - 215.3
     - 198.6
     - 205.4
     - 179.7
   * - Mask 1
     - 319.8
     - 308.0
     - 274.3
     - 215.1
     - 198.6
     - 205.4
     - 178.3

At the fast corner the SRAM clock comes up to 26.2 ps after the mean of its
launching registers (bank 7 comes 1.6 ps before it), and up to 43.9 ps after
the earliest one (bank 0). The 36 to 56 ps that the worst-path report gives
as skew on these paths is the late SRAM clock against the early register
clock, so it also holds the 5% derates.

.. list-table:: Slack in ps and hold buffers
   :header-rows: 1

   * - SRAM
     - Write hold, FF
     - Write pins under 8 ps, FF
     - Write setup, SS
     - Read setup, SS
     - Read hold, FF
     - Hold buffers on write paths
   * - Bank 0
     - 5.8
     - 2
     - 124.1
     - 601.6
     - 187.7
     - 239
   * - Bank 1
     - 3.6
     - 7
     - 241.0
     - 609.9
     - 194.1
     - 190
   * - Bank 2
     - 2.8
     - 13
     - 225.8
     - 625.1
     - 185.8
     - 191
   * - Bank 3
     - 0.4
     - 36
     - 165.4
     - 615.5
     - 191.1
     - 130
   * - Bank 4
     - 2.0
     - 13
     - 252.1
     - 636.1
     - 194.6
     - 111
   * - Bank 5
     - 3.6
     - 14
     - 249.0
     - 629.7
     - 171.1
     - 136
   * - Bank 6
     - 3.4
     - 10
     - 246.7
     - 648.1
     - 184.6
     - 163
   * - Bank 7
     - 12.4
     - 0
     - 187.2
     - 619.0
     - 179.4
     - 57
   * - Mask 0
     - 7.7
     - 1
     - 162.7
     - 616.3
     - 188.1
     - 120
   * - Mask 1
     - 6.6
     - 1
     - 161.6
     - 616.6
     - 188.5
     - 117

The hold buffers counted are those in the fan-in of the SRAM's write,
address and enable pins. The 1,454 of them are about a third of the 4,431
hold buffers of the layout. No hold buffer sits on a read path. The read
paths keep more than 600 ps of setup slack at the slow corner, so moving the
SRAM clock earlier costs them nothing. It costs the write paths their setup
slack instead, of which bank 0 keeps the least (124.1 ps).

Why the SRAM clock is late
--------------------------

The clock pin of ``fakeram_256x64`` is 41.7 um up its 42 um side. In the
south row that end faces the middle band, where most of the bank registers
stand. In the north row it is at the core's north edge, far from them. The
nearest ungated leaf to such a pin is a channel leaf whose parent buffer
stands 36 to 39 um further south, so the SRAM driver ends up at the far end
of a long parent net. The table splits each SRAM's clock path at the output
of its parent buffer, at the fast corner on the extracted parasitics.

.. list-table:: SRAM clock path at the fast corner, in ps
   :header-rows: 1

   * - SRAM
     - Parent buffer
     - Parent output
     - Wire to driver
     - Slew at driver
     - Driver
     - Wire to pin
     - SRAM less launching mean
   * - Bank 0
     - ``clkbuf_5_26_0_clk_regs``
     - 184.7
     - 16.8
     - 61.9
     - 25.9
     - 2.4
     - 26.2
   * - Bank 1
     - ``clkbuf_5_26_0_clk_regs``
     - 184.7
     - 16.4
     - 61.0
     - 25.2
     - 3.0
     - 24.4
   * - Bank 2
     - ``clkbuf_5_30_0_clk_regs``
     - 174.2
     - 24.8
     - 87.7
     - 28.1
     - 2.4
     - 24.9
   * - Bank 3
     - ``clkbuf_5_30_0_clk_regs``
     - 174.2
     - 21.5
     - 78.4
     - 26.9
     - 2.8
     - 22.9
   * - Bank 4
     - ``clkbuf_5_7_0_clk_regs``
     - 176.3
     - 8.8
     - 40.4
     - 22.8
     - 3.8
     - 9.5
   * - Bank 5
     - ``clkbuf_5_5_0_clk_regs``
     - 173.9
     - 4.7
     - 28.6
     - 21.3
     - 2.7
     - 0.3
   * - Bank 6
     - ``clkbuf_5_17_0_clk_regs``
     - 177.2
     - 10.7
     - 46.2
     - 23.8
     - 2.5
     - 11.0
   * - Bank 7
     - ``clkbuf_5_17_0_clk_regs``
     - 177.2
     - 1.5
     - 30.2
     - 21.6
     - 2.4
     - -1.6
   * - Mask 0
     - ``clkbuf_5_12_0_clk_regs``
     - 179.3
     - 10.0
     - 40.2
     - 23.6
     - 2.4
     - 9.9
   * - Mask 1
     - ``clkbuf_5_12_0_clk_regs``
     - 179.3
     - 10.1
     - 40.5
     - 23.1
     - 2.6
     - 9.7

From its parent's output to the clock pin the SRAM takes 25.5 to 55.3 ps.
The launching registers arrive 23.4 to 30.4 ps on average after the output
of the parent that clocks most of them. The four causes weigh as follows.

* The wire. On the north banks the driver sits 16 to 25 ps of wire from its
  parent buffer (bank 3's parent net has 19 sinks and 68 fF). This is most
  of the lateness.
* The driver's parent net. The slew at the far end of that net is 61 to
  88 ps, and the driver (``BUFx24``) then takes 25 to 28 ps, against 21 to
  22 ps with a sharp input on banks 5 and 7. Which parent net is chosen
  matters less. The parent that clocks most of the launching registers is
  at most 10 ps earlier (bank 1), and for seven of the ten SRAMs it is the
  same net or a later one.
* The driver's size. A ``BUFx12`` in place of the ``BUFx24`` moves the SRAM
  clock by -1.3 to +0.8 ps at the fast corner (``sram_rehook.tcl``, choice
  ``size``, estimated wires). Size is not the cause.
* The SRAM pin's load. The clock pin is 25 fF, twice the 11.6 fF of the
  leaf net that clocks bank 3's worst launching register. It costs a few
  ps, in the driver and in the wire to the pin, which takes 2.4 to 3.8 ps
  where that leaf's wire takes 0.9 ps.

The worst path shows it (``sram_paths.tcl``, fast corner). The launch
clock leaves ``clkbuf_5_29_0_clk_regs`` at 162.2 ps and reaches the register
25.2 ps later through one leaf. The capture clock leaves
``clkbuf_5_30_0_clk_regs`` at 186.4 ps, and the SRAM driver's stage alone
takes 53.4 ps, wire included.

.. code-block:: text

   Startpoint: gen_bank[3].u_bank/write_data[0][31]$_DFFE_PP_
   Fanout    Cap   Slew  Delay   Time   Description
        4   15.9   12.1   22.4  140.1 ^ clkbuf_3_7_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
       15   46.4   24.6   22.1  162.2 ^ clkbuf_5_29_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
       13   11.6   10.9   24.3  186.5 ^ clkbuf_leaf_168_clk_regs/Y (BUFx24_ASAP7_75t_L)
                   11.3    0.9  187.4 ^ gen_bank[3].u_bank/write_data[0][31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   ...
        4   18.2   13.1   25.8  160.7 ^ clkbuf_3_7_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
       19   67.6   29.3   25.7  186.4 ^ clkbuf_5_30_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        1   25.2   18.5   53.4  239.8 ^ clkbuf_sram_3/Y (BUFx24_ASAP7_75t_L)
                   15.2    3.0  242.8 ^ gen_bank[3].u_bank/u_sram/u_ram/clk (fakeram_256x64)
                          10.0  252.8   clock uncertainty
                         -20.6  232.2   clock reconvergence pessimism
                          50.0  282.2   library hold time
                                282.2   data required time
                               -282.6   data arrival time
                                  0.4   slack (MET)

Choices for the hookup
----------------------

``sram_shift.tcl`` moves only the SRAM clocks, by an assigned delay on the
wire from each driver to its SRAM, and times the extracted layout again.
Every 10 ps earlier gives the write paths 10.0 ps of hold slack at the fast
corner and takes 10.0 ps of setup slack from them at the slow corner. The
read paths gain as much setup and lose as much hold. At 10 ps no write pin
is left under 8 ps of hold slack, where 97 are now.

``sram_rehook.tcl`` changes the hookup in a scratch copy of the final
database, estimates the wires from placement before and after, and reports
how much earlier each SRAM clock comes against the mean of its launching
registers (the shift). Nothing is legalized. Before any change the
estimate puts the ``clk`` skew at 69.0 ps at the fast corner and 78.6 ps at
the slow corner.

.. list-table:: Hookups in a scratch copy, estimated wires
   :header-rows: 1

   * - Choice
     - Shift, FF (ps)
     - Shift, SS (ps)
     - ``clk`` skew, FF / SS (ps)
   * - Driver beside its parent buffer (``position``)
     - -19.1 to +1.9
     - -18.6 to +2.0
     - 69.0 / 78.6
   * - Driver on the parent of most launching registers (``parent``)
     - -13.0 to +8.6
     - -16.8 to +8.1
     - 69.0 / 78.6
   * - Both of these (``both``)
     - -25.5 to -11.9
     - -28.7 to -10.7
     - 69.0 / 78.6
   * - ``BUFx12`` driver (``size``)
     - -1.3 to +0.8
     - -4.8 to -2.7
     - 69.0 / 78.6
   * - Driver on the net one level up (``grandparent``)
     - +22.4 to +36.0
     - +35.9 to +52.4
     - 75.8 / 88.3
   * - Branch from one level up (``branch``)
     - +6.9 to +23.6
     - +8.6 to +28.2
     - 70.4 / 80.7

A driver beside its parent buffer makes the clock later, because the
driver then drives the long wire into the 25 fF pin. Hanging the driver on
the parent net of its write registers' leaves helps banks 0 and 1 by 7 to
9 ps, but banks 4, 5 and 7 come later, because their present parent is
nearer to the pin. Hanging the driver on the net one level up gains most,
but its long wire loads a net that clocks an eighth of the block, and the
``clk`` skew grows by 7 to 10 ps. The branch keeps the driver beside the
SRAM pin and feeds it from a new buffer of the same cell, which stands
beside the buffer one level above the parent (``clkbuf_3_*``) and hangs on
its net. That net then carries one more
short wire and a 2.7 fF input. The SRAM clock leaves out the parent stage
and gains a buffer with a sharp input, so it comes close to its registers'
clock.

The branch's shifts were then set on the extracted layout
(``sram_shift.tcl`` with the shift file from ``sram_rehook.tcl``).

.. list-table:: Branch shifts on the extracted release layout, in ps
   :header-rows: 1

   * - SRAM
     - Shift, FF
     - Write hold, FF
     - Shift, SS
     - Write setup, SS
     - Read setup, SS
   * - Bank 0
     - 20.3
     - 5.8 to 26.1
     - 24.2
     - 124.1 to 99.9
     - 601.6 to 625.8
   * - Bank 1
     - 23.6
     - 3.6 to 27.2
     - 28.2
     - 241.0 to 212.8
     - 609.9 to 638.1
   * - Bank 2
     - 21.8
     - 2.8 to 24.6
     - 26.7
     - 225.8 to 199.1
     - 625.1 to 651.8
   * - Bank 3
     - 21.7
     - 0.4 to 22.1
     - 27.5
     - 165.4 to 137.9
     - 615.5 to 643.0
   * - Bank 4
     - 18.5
     - 2.0 to 20.5
     - 25.8
     - 252.1 to 226.3
     - 636.1 to 661.9
   * - Bank 5
     - 11.2
     - 3.6 to 14.8
     - 16.2
     - 249.0 to 232.8
     - 629.7 to 645.9
   * - Bank 6
     - 19.4
     - 3.4 to 22.8
     - 26.2
     - 246.7 to 220.5
     - 648.1 to 674.3
   * - Bank 7
     - 14.6
     - 12.4 to 27.0
     - 21.7
     - 187.2 to 165.5
     - 619.0 to 640.7
   * - Mask 0
     - 6.9
     - 7.7 to 14.6
     - 8.6
     - 162.7 to 154.1
     - 616.3 to 624.9
   * - Mask 1
     - 9.6
     - 6.6 to 16.2
     - 11.6
     - 161.6 to 150.0
     - 616.6 to 628.2

The worst SRAM write hold at the fast corner rises from +0.4 to +14.6 ps,
the worst SRAM write setup at the slow corner falls from 124.1 to 99.9 ps,
and the worst read setup rises from 601.6 to 624.9 ps. The worst read hold
at the fast corner falls from 171.1 to 159.9 ps. These figures keep the
release's hold buffers, so they show the margin that the change buys before
hold repair would remove buffers.

Clock-tree stage with the branch
--------------------------------

``sram_branch.patch`` makes the change in ``flow/post_cts.tcl``. Each SRAM
keeps its nearest-leaf search and its driver beside the clock pin, and the
driver hangs on a ``clknet_sram_branch_N`` net from a ``clkbuf_sram_branch_N``
buffer beside the buffer one level above the leaf's parent.
``run_experiment.sh`` ran the clock-tree stage from the release's placed
database twice, without the patch (control) and with it. The control's
``4_cts.odb`` is identical to the release build's, so four threads give the
same tree as eight. The hold-buffer and repair figures are the stage's own
log lines. The others come from ``sram_paths.tcl`` on each ``4_cts.odb`` in
a fresh session, with wires estimated as the stage estimates them. That
measurement was run again with ``STUDY_MEASURE_ONLY`` set, after
``sram_paths.tcl`` gained its worst-path lines.

.. code-block:: text

   [INFO FLW-0933] gen_bank\[3\].u_bank/u_sram/u_ram clk on clkbuf_sram_3, fed from clkbuf_3_7_0_clk_regs by clkbuf_sram_branch_3, nearest leaf clkbuf_leaf_150_clk_regs 11.9 um away.
   [INFO FLW-0940] Before repair: hold endpoints under 8 ps 183 at scan inputs, 1320 elsewhere, worst -85.2 ps; hold buffers 0 on scan links, 0 on functional paths, 0 on both; 63411 cells.
   [INFO RSZ-0032] Inserted 3085 hold buffers.
   [INFO FLW-0940] After repair: hold endpoints under 8 ps 0 at scan inputs, 7 elsewhere, worst 7.6 ps; hold buffers 186 on scan links, 2894 on functional paths, 5 on both; 66498 cells.

.. list-table:: End of the clock-tree stage, estimated wires
   :header-rows: 1

   * - Figure
     - Release tree
     - Branch
   * - Hold buffers inserted
     - 4,073
     - 3,085
   * - Hold buffers on scan links, functional paths, both
     - 191, 3,878, 4
     - 186, 2,894, 5
   * - Hold buffers on SRAM write paths
     - 1,398
     - 376
   * - Cells after repair
     - 67,476
     - 66,498
   * - Hold endpoints under 8 ps before repair, scan and other
     - 186, 1,665
     - 183, 1,320
   * - Worst hold after repair, and endpoints under 8 ps
     - +5.6 ps, 22
     - +7.6 ps, 7
   * - SRAM less launching mean, FF
     - +1.3 to +26.1 ps
     - -10.2 to +5.7 ps
   * - Slew at the SRAM driver's input, FF
     - 27.4 to 75.2 ps
     - 7.8 to 40.1 ps
   * - Worst SRAM write setup, SS
     - 106.3 ps
     - 95.3 ps
   * - Worst SRAM read setup, SS
     - 600.3 ps
     - 624.2 ps
   * - Mean ``clk`` arrival, SS / FF
     - 317.6 / 209.0 ps
     - 318.0 / 209.2 ps
   * - ``clk`` skew, SS / FF
     - 78.6 / 69.0 ps
     - 80.7 / 70.4 ps
   * - Worst handshake pair
     - 28.1 ps
     - 25.0 ps
   * - Worst setup of the block, SS
     - +23.3 ps (``ifft_rd_path``)
     - +17.4 ps (``ifft_smp_data[19]``)

Hold repair adds 988 fewer buffers, and 1,022 fewer sit on the SRAM write
paths. Only banks 0, 2 and 5 and the two mask SRAMs keep more than 40 of
them.

The worst setup of the block fell by 5.9 ps. Its path is
``ifft_smp_data[19]`` into ``u_discard_gate``, where hold repair now put
eight buffers instead of seven. That register hangs below
``clkbuf_3_7_0_clk_regs``, which also drives the branches of banks 2 and 3,
and its clock at the fast corner came about 1 ps later. The ``ifft_smp_``
inputs already set the release's worst setup (+20.3 ps after routing), so
an extra buffer there is the main risk of the change.

Recommendation
--------------

Apply ``sram_branch.patch`` to ``flow/post_cts.tcl`` for the next release.
On the release's routed timing it moves each SRAM clock 7 to 24 ps earlier
against its launching registers at the fast corner, which lifts the worst
SRAM write hold from +0.4 to +14.6 ps with the buffers that are there now.
It costs 9 to 28 ps of SRAM write setup at the slow corner (99.9 ps left on
bank 0) and 7 to 24 ps of read hold at the fast corner (159.9 ps left), and
it gives the read paths 9 to 28 ps more setup at the slow corner. In a
rebuilt flow, hold repair at the clock-tree stage adds about 1,000 fewer
buffers, nearly all of them on the SRAM write paths. Watch the ``ifft_smp_`` input paths at routing,
because the branches' load on the ``clkbuf_3_*`` nets can add a hold buffer
there, which took 5.9 ps of setup at the tree stage.

If the patch is taken, the clocking section of doc/floorplan.rst and the
last paragraph of runs/clock_tree.rst must describe the branch.

Repeating the study
-------------------

You need copies of the release layout's final database, its SPEFs, its
placed database and its floorplan folder. Both scripts write only below
``STUDY_WORK`` and use four threads. The second takes about 25 minutes and
2.3 GB for each tree.

.. code-block:: text

   STUDY_WORK=/tmp/study STUDY_ODB=COPY/6_final.odb STUDY_SPEF=COPY/danube_duc_CORNER.spef \
     studies/clock_next/run_study.sh
   STUDY_WORK=/tmp/experiment STUDY_PLACED=COPY STUDY_FLOORPLAN=COPY/floorplan \
     studies/clock_next/run_experiment.sh branch control

The scripts were seen to stop on bad input. ``sram_shift.tcl`` with a shift
file that lacks bank 4 ends in ``[ERROR FLW-1088] No shift for
gen_bank[4].u_bank/u_sram/u_ram``, ``sram_paths.tcl`` with a missing SPEF in
``cannot read file /tmp/missing.spef``, ``sram_rehook.tcl`` with an unknown
choice in ``[ERROR FLW-1085]``, and ``run_experiment.sh`` with an unknown
variant in ``unknown variant``, each with a non-zero exit. A second run of
``sram_paths.tcl`` on the same database gave the same table.

Not checked
-----------

* Global and detailed routing, the ECO and sign-off with the branch. The
  routed figures above move only the SRAM clocks on the release's SPEF, and
  the tree-stage figures use estimated wires.
* The typical corner, where sign-off limits clock-pin slew to 60 ps, the
  worst clock-pin slew at any corner after the change, and the ``shift``
  mode.
* A smaller branch buffer (``BUFx12``, half the input load on the
  ``clkbuf_3_*`` nets), which might keep the ``ifft_smp_`` paths as they
  were.
* Clock power of the ten added buffers.
* In the scratch copies the moved and added cells are not legalized, and the
  shift estimates leave out the branches' load on the ``clkbuf_3_*`` nets
  (under 1 ps at their outputs in the tree-stage run).
* The hold-buffer counts take every buffer in the fan-in of an SRAM's write
  pins, so a buffer shared with other endpoints counts too.
