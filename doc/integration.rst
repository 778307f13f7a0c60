Integration notes
=================

Danube-duc is delivered as a flat ASAP7 hard macro, closed at 1.0 GHz at the
SS corner (0.63 V, 100 C). Its signals use M1 to M7, its supply pins are M7
straps, and M8 and M9 are left to your power grid and your routing. The chip
places eight instances, one for each pair of transmit chains.

The figures on this page come from R6, the release run of release 1.1.
R6 is a single ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit a7df04d, and it ended in ``SIGNOFF PASS`` with the project's own
checks passing, ``make views-check`` among them. Its sign-off figures are
recorded in ``runs/signoff.csv``, the run in runs/release.rst, its clock
figures in runs/clock_balance.rst and the check of its timing models in
runs/views_check.rst. The rest are read from its sign-off report
(``build/signoff/danube_duc/report.json`` in its clone) and the timing
reports beside it, from its flow logs, from ``make clock-report`` and
``make worst-paths`` on its final layout, and from its views, which equal
those kept in ``views/``. Each table names its source. Figures that rest on
the SRAM model, whose Liberty is typical only, are estimates.
runs/release.rst also records the release runs before R6.

Outline and pins
----------------

.. list-table:: Outline (R6, sign-off report)
   :header-rows: 1

   * - Item
     - Value
   * - Outline (LEF ``SIZE``)
     - 229.392 um x 166.320 um, 38,152.5 um2
   * - Core
     - 225.072 um x 162.000 um, 2.16 um inside the outline on every side
   * - Cells, without fill, decap and tap cells
     - 65,006, 9,995 um2
   * - Utilization of the core
     - 47.1% (cells, taps and the ten SRAMs)

The outline was fixed at RTL freeze and will not grow. The specification
limits it to 38,153 um2.

Every signal pin lies on the edge of its interface. West and east pins are
on M4, north and south pins on M5. Each is 0.024 um wide, reaches 0.24 um
into the outline and sits on a routing track.

.. list-table:: Pins by edge (``views/danube_duc_pin_order.txt``, equal to
   the build of R6)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Span along the edge
     - Closest pitch
   * - West
     - M4
     - ``cb_valid``, ``cb_ready``, ``cb_data``, ``cb_carrier``,
       ``cb_block``, north to south
     - 266
     - 6.444 um to 159.852 um
     - 0.576 um
   * - East
     - M4
     - ``ifft_smp_valid``, ``ifft_smp_path``, ``ifft_smp_first``,
       ``ifft_smp_data``, ``ifft_block_ready``, ``ifft_rd_data_valid``,
       ``ifft_rd_data``, ``ifft_rd_req``, ``ifft_rd_path``,
       ``ifft_rd_addr``, north to south
     - 145
     - 6.684 um to 159.612 um
     - 1.056 um
   * - North
     - M5
     - ``smp_valid``, ``smp_path``, ``smp_first``, ``smp_data``, west to
       east, over the north-east corner
     - 67
     - 198.012 um to 225.180 um
     - 0.384 um
   * - South
     - M5
     - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``rst_n``,
       ``aresetn``, the ``axi_`` channels (AW, W, B, AR, R), ``irq``,
       ``aclk``, ``clk``, west to east, under the south-west corner
     - 131
     - 4.332 um to 88.140 um
     - 0.624 um

Bus bits follow in ascending order in the direction given.

Pin order file
~~~~~~~~~~~~~~

Use ``views/danube_duc_pin_order.txt`` as the pin order at the top. After a
title line it holds one line a pin: edge, layer, position and port name. The
position is the centre of the pin in um from the block's south-west corner,
measured along the edge (y on the west and east edges, x on the north and
south edges).

.. code-block:: text

   # edge layer position_um port
   west M4 159.852 cb_valid
   west M4 159.276 cb_ready
   west M4 158.700 cb_data[0]

The floorplan step writes the file, ``make views`` copies it into
``build/views`` with the other views, and sign-off's ``rebuilt`` check holds
the kept copy equal to a fresh build.

Keep-outs and routing over the block
------------------------------------

The LEF obstructs M1 to M7 and the threshold-voltage implant layers over the
whole outline. You can place no cell inside it and route nothing over it on
M1 to M7. M8 and M9 are free. In R6 the routing check found no net above M7
and no wire of the block on M8 or M9, so your signals and your supply grid
may cross the block on those two layers.

Pins are reached from outside the outline on their own layer, M4 from the
west and east and M5 from the north and south. Keep your blockages and
macros off the strip in front of each pin group, so that every pin can be
reached straight along its track.

Supply
------

The block's ``VDD`` and ``VSS`` pins are its M7 straps, which run north to
south over the core. Below them the block has M5 and M6 straps at a 5.4 um
pitch and M1 and M2 rails in every row.

.. list-table:: Supply pins (``views/danube_duc.lef``, equal to the build of R6)
   :header-rows: 1

   * - Net
     - Straps
     - Centres (x)
     - Width
     - Extent (y)
   * - ``VSS``
     - 21
     - 4.860 um, then every 10.8 um to 220.860 um
     - 0.544 um
     - 2.151 um to 164.169 um
   * - ``VDD``
     - 21
     - 5.948 um, then every 10.8 um to 221.948 um
     - 0.544 um
     - 2.151 um to 164.169 um

You feed the block with horizontal M8 straps, with a via stack at every
crossing with an M7 strap of the same net. The IR figure below holds for one
``VDD`` and one ``VSS`` strap every 21.6 um, centred at these heights above
the block's lower edge and at least 0.544 um wide.

.. list-table:: M8 straps assumed by the IR analysis
   (``signoff/ir_sources.toml``, as read in R6)
   :header-rows: 1

   * - Net
     - Rows
     - Centres (y)
     - Feed points
   * - ``VDD``
     - 8
     - 7.56 um, then every 21.6 um to 158.76 um
     - 168
   * - ``VSS``
     - 7
     - 18.36 um, then every 21.6 um to 147.96 um
     - 147

``scripts/ir_sources.py`` writes these crossings from the layout into
``signoff/ir_sources.toml``, which the sign-off configuration includes, and
the analysis feeds each net there as an ideal supply. Further M8 rows
between these can only lower the block's drop. A larger pitch, or rows at
other heights, is not covered by the figure.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail for the chip as a
whole, and the drops of the levels add. The block's share was taken at the
typical corner with the power of the sustained workload, in which every SRAM
carries the specification's 4 mW on top of the power of its own model.

.. list-table:: Static IR drop (R6, sign-off report)
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst place
     - Left for the chip's grid
   * - ``VDD``
     - 1.04%, 7.29 mV of 0.70 V
     - Bank 0 SRAM, (98.824, 143.328)
     - 1.96%, 13.71 mV
   * - ``VSS``
     - 1.10%, 7.67 mV of 0.70 V
     - Clock driver of mask SRAM 0 (``clkbuf_sram_8``), (59.832, 163.620)
     - 1.90%, 13.33 mV

Your grid must therefore keep every crossing within 13.3 mV of the supply on
either rail, from the bumps to the M8 straps.

Power
-----

The power below is that of the testbench's sustained workload on the final
netlist (``test=workload``, 25.8 us with ``clk`` at 1.0 GHz and ``aclk`` at
500 MHz), at the typical corner with extracted parasitics. The activity
covers every pin, and glitches are not counted. In R6 the workload keeps real
time with 1,156.7 cycles a block against 1,562.5, on the RTL and on the final
netlist alike.

.. list-table:: Power on the sustained workload (R6, sign-off report)
   :header-rows: 1

   * - Part
     - Power
   * - Clock network
     - 9.5 mW
   * - Registers
     - 12.1 mW
   * - Combinational logic
     - 9.6 mW
   * - Ten SRAMs, 2.8 mW each from the model plus the 4 mW above
     - 68.3 mW (estimate)
   * - Total, of which 1.5 mW is leakage
     - 99.5 mW
   * - Supply current at 0.70 V
     - 142.2 mA

Clocks
------

``clk`` runs at 1.0 GHz and ``aclk`` at 500 MHz. You make ``aclk`` by
dividing ``clk`` by two outside the block, with every rising edge of
``aclk`` aligned with a rising edge of ``clk`` at the pins. The block times
the two clocks as one synchronous system, and every path between them gets
one ``clk`` period.

Keep the ``aclk`` pin within 20 ps of the ``clk`` pin, either way, at every
corner. The constraints enter this limit as source latency on ``aclk``
(-20 ps early, +20 ps late), so a larger difference is not covered by the
block's timing sign-off.

Trees inside the block
~~~~~~~~~~~~~~~~~~~~~~

The block builds its own trees behind the two pins, from
``BUFx24_ASAP7_75t_L`` buffers at the root and trunk, ``BUFx12f`` leaf
buffers, balancing delay cells and the kit's clock gates. The ``clk`` pin
drives only one ``BUFx24_ASAP7_75t_L`` (``clk_pin_buffer5927``), placed
just inside the pin at the east end of the south pin strip. That buffer
drives the long wire to the root of the tree, so your driver sees only its
input and a short wire. Each of the ten SRAMs takes its clock from a driver
of its own (``clkbuf_sram_0`` to ``clkbuf_sram_9``), placed beside the
SRAM's clock pin and hung one level above the clock net of the SRAM's own
write registers, so that the SRAM is clocked ahead of them.

The ``aclk`` tree is much smaller than the ``clk`` tree, and the AXI slave
hands its requests to the register file as ordinary paths between the two
clocks. Eleven ``BUFx4_ASAP7_75t_L`` in a row at the ``aclk`` pin therefore
delay the ``aclk`` tree to the mean insertion of the ``clk`` tree. The
clock-tree stage adds them while the handshake skew shrinks, and it stops
the build if a pair of handshake registers on the two clocks lies more than
30 ps apart at the slow or the fast corner. In R6 the worst pair there was
20.8 ps at the slow corner, with placement parasitics (``FLW-0936`` of
``4_1_cts.log``). On the final layout the pairs lie up to 36.6 ps apart at
SS, as the table below gives, and every path between them meets sign-off's
setup and hold limits.

Insertion delay in the table is the mean arrival at the flip-flops, midway
between the early and the late arrival with the constraints' 5% OCV, so the
20 ps either way on ``aclk`` cancels out of it. Skew is the spread of that
arrival over the flip-flops of one clock. The port budgets count from the
mean arrival, so a neighbour whose registers are clocked at the pin time plus
the insertion delay gets exactly its budget. The slew limit of 60 ps holds at
the typical corner, and the clock pins of every register and SRAM are
measured.

.. list-table:: Clock trees (R6: ``make clock-report`` on its final layout,
   its sign-off report and timing reports, and its views)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, 12,251 flip-flops
     - 313.9 ps
     - 244.0 ps
     - 204.4 ps
   * - ``aclk`` insertion delay, 100 flip-flops
     - 338.2 ps
     - 252.0 ps
     - 200.9 ps
   * - ``clk`` skew
     - 42.7 ps
     - 28.1 ps
     - 25.1 ps
   * - ``aclk`` skew
     - 9.4 ps
     - 9.1 ps
     - 9.3 ps
   * - Port register furthest from the mean, ``clk`` (limit 50 ps)
     - 26.2 ps
     - 18.0 ps
     - 13.5 ps
   * - Port register furthest from the mean, ``aclk`` (limit 100 ps)
     - 5.4 ps
     - 5.3 ps
     - 5.4 ps
   * - Worst handshake pair between the trees, 709 pairs
     - 36.6 ps
     - 16.9 ps
     - 8.6 ps
   * - Worst transition at a clock pin, 12,361 pins of registers and SRAMs
       (limit 60 ps at TT)
     - 47.9 ps
     - 38.5 ps
     - 34.8 ps
   * - Transition at the ``clk`` pin from the sign-off driver
     - 16.4 ps
     - 11.5 ps
     - 9.1 ps
   * - Transition at the ``aclk`` pin from the sign-off driver
     - 11.8 ps
     - 8.1 ps
     - 6.3 ps
   * - Pin capacitance in the Liberty views, ``clk`` and ``aclk``
     - 2.57 fF, 0.83 fF
     -
     - 3.03 fF, 0.91 fF
   * - Clock-tree path arcs in the Liberty views, ``clk``, rising edge
     - 224.8 ps to 329.7 ps
     -
     - 152.2 ps to 216.8 ps
   * - Clock-tree path arcs in the Liberty views, ``aclk``, rising edge
     - 324.0 ps to 342.5 ps
     -
     - 191.1 ps to 205.0 ps

For sign-off each clock pin is driven by a ``BUFx4_ASAP7_75t_L``, like every
other input. Give the pins edges no slower than the transitions in the
table.

Reading the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views are written from the extracted parasitics of the final
layout with propagated clocks. Every arc counts from the edge at the block's
``clk`` or ``aclk`` pin and contains the block's own tree, the pin buffer and
the ``aclk`` delay buffers included. Time the block at the top with your
clock's arrival at its pins, and add no latency for the trees inside it,
because the setup, hold and clock-to-output arcs already carry them. The
clock-tree path arcs give the earliest and the latest arrival inside the
block for a tree builder or a report that needs them. Balance your tree to
the block's pins, not to these arcs.

The models are written without the sign-off driver on the clock pins,
because a model would count that driver into every arc. The last buffer of
your tree takes its place. The insertion delays in the table count from the
edge at that driver's input, which is at most 4.6 ps earlier than the pin
edge in R6 (``clk`` at SS). Compare the clock latency that your timer reports
for the block's registers with the table on that basis.

Each corner has two models, and your timer needs both. The setup model
(``danube_duc_slow.lib``, ``danube_duc_fast.lib``) gives each output the
clock-to-output time of its latest launching register. The early model
(``danube_duc_slow_early.lib``, ``danube_duc_fast_early.lib``) is the same
but for those arcs, which give the earliest launch, measured on the routed
block with the sign-off derates. Read the setup model for max analysis and
the early model for min analysis at each corner:

.. code-block:: tcl

   read_liberty -corner ss -max views/danube_duc_slow.lib
   read_liberty -corner ss -min views/danube_duc_slow_early.lib
   read_liberty -corner ff -max views/danube_duc_fast.lib
   read_liberty -corner ff -min views/danube_duc_fast_early.lib

The setup model alone reads up to 196 ps (SS) and 108 ps (FF) more output
hold on ``axi_rvalid`` than the block has, because that output is gated by
the ``aclk`` reset synchronizer as well as by its response register
(``make views-check`` on R6's views with each setup model copied over its
early model, runs/views_check.rst). At the SDC loads the early arcs read no more than the
block's earliest arrival, and up to 3.1 ps less. Since release 1.1 each
input's setup and hold arcs are measured on the routed block with the
block's derates (5% on cells and nets, 10% on the SRAMs), so the input
margins read through the models follow the block's own slack. In R6 they
lie 21.3 to 22.3 ps above it at SS and 12.2 to 15.2 ps above it at FF on
every timed input, because the budgets count from the mean clock arrival
while sign-off launches the outside data from a derated reference register.
The resets keep the model writer's arcs.
``runs/views_check.rst`` gives the check of all four models against the
port budgets, which passed on all 601 timed ports in R6.

Port timing
-----------

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers. A budget applies to the maximum delay. The
minimum delay is 0 in both directions, so the block holds its outputs for at
least its own clock-to-output time.

.. list-table:: Functional mode (``constraints/func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load on outputs
   * - ``cb_*``
     - ``clk``
     - 450 ps
     - 450 ps
     - 10 fF
   * - ``ifft_*``
     - ``clk``
     - 650 ps
     - 650 ps
     - 20 fF
   * - ``smp_*``
     - ``clk``
     -
     - 400 ps
     - 10 fF
   * - ``axi_*``, ``irq``
     - ``aclk``
     - 1.0 ns
     - 1.0 ns
     - 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 500 ps
     - 500 ps
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``aclk``
     - 1.0 ns
     - 1.0 ns
     - 10 fF

Every input except the clocks is driven by a ``BUFx4_ASAP7_75t_L``
(``set_driving_cell``), so drive each input from a buffer at least as
strong, close to the pin. The loads (``set_load``) stand for a receiving
buffer and about 50 um of wire on the west, north and south edges, and about
100 um towards the IFFT engine beyond the converter interface. A longer run
needs a buffer near the pin.

The east inputs have the least margin. The worst setup path of R6 starts at
``ifft_smp_data[59]``, with 32.9 ps of slack at SS. The worst hold slack of
R6 is 5.0 ps at FF, on a path inside the block (bank 1's write data into its
SRAM), with ``scan_in[3]`` into bank 4's first scan cell at the same figure.
The worst output hold slack is 5.4 ps at FF, on ``irq``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low, assert asynchronously and are released inside the block
through a two-stage synchronizer on their own clock, and the AXI4-Lite slave
also sees ``rst_n`` through one on ``aclk``. You can drive them from
any source without a timing relation to the clocks, and either may be
asserted alone or with the other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Ready again
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``STATUS.READY`` and ``cb_ready`` rise at most 266 ``clk`` cycles
       after ``rst_n`` is first sampled high, after the banks are cleared
   * - ``aresetn``
     - 4 ``aclk`` cycles (8 ``clk`` cycles)
     - The AXI4-Lite slave is idle once its synchronizer releases

From the assertion of ``rst_n``, the handshake outputs of the ``clk`` domain
are held low. The AXI4-Lite slave sees both resets through synchronizers on
``aclk`` that sample the assertion, so its readies close at the second
rising edge of ``aclk`` at which either reset is low, and its outputs
change only at ``aclk`` edges while ``aresetn`` is high. Its response
valids fall at once with ``aresetn``. A transfer that it accepts after
``rst_n`` asserts and before its readies close is answered with SLVERR. The
register file enters reset three ``clk`` edges after the readies close, so
no transfer is accepted while it is in reset. Your master may drop its
valids and clear its address, data and strobe at the assertion of
``aresetn``, at any phase: the register file then performs the whole
transfer that was offered or nothing.
What each reset clears and keeps is given in :doc:`interface`. The
constraints bound each reset's path from its pin to its synchronizer to one
period of its own clock and check no hold. The testbench's reset tests,
which apply both resets at their minimum lengths alone and together from
random states, pass in R6 on the RTL and on the final netlist.

Block interval monitor
----------------------

Release 1.2 adds four registers and an interrupt that let your software
see in the field whether the block keeps real time. Release 1.1 answers
their addresses with SLVERR, so read ``ID`` first: 0x4455_4302 is release
1.2 or later and 0x4455_4301 is release 1.1. :doc:`interface` defines every edge and
conflict.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - What you read
   * - 0x038
     - ``BLOCK_CYCLES``
     - ``clk`` cycles between the last two swaps, the pace of your source
   * - 0x03C
     - ``BLOCK_CYCLES_MAX``
     - The longest interval since ``rst_n`` or your last write to it
   * - 0x040
     - ``BLOCK_LIMIT``
     - The interval length above which ``IRQ_STATUS.SLOW`` is set, 1,563
       after ``rst_n``
   * - 0x044
     - ``STALL_CYCLES``
     - Cycles of the last interval in which the block held the carrier bus
       back (``cb_valid`` high, ``cb_ready`` low)

With the carrier source paced at real time, a swap comes every 1,562 or
1,563 cycles whatever the block's margin, so ``BLOCK_CYCLES`` tells you the
pace and not the margin. ``STALL_CYCLES`` is the margin. A block that keeps
up with a paced source stalls the bus for only part of each interval, and a
count that grows from block to block towards the interval length means that
the block is falling behind. Both counts read 0 until the second swap after
``rst_n``, and saturate at 0xFFFF.

``SLOW`` is judged on the running count since the last swap, so a source
or an IFFT engine that stops is reported within ``BLOCK_LIMIT`` cycles,
even though the next swap never comes. To use it, set ``IRQ_ENABLE[2]``,
and on each interrupt read ``BLOCK_CYCLES`` and ``STALL_CYCLES`` and clear
``IRQ_STATUS[2]`` by writing 4. ``SLOW`` is set at most once in an interval,
and not before the first swap after ``rst_n``, so a block that is idle after
reset raises nothing. If your source has a slower frame rate, raise
``BLOCK_LIMIT`` to its interval.

The monitor is clocked by ``clk`` on every cycle, and ``aresetn`` alone
leaves it counting.

Scan and test modes
-------------------

``test_mode`` and ``scan_en`` are static. Tie both low in operation.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - SDC
     - Clocks
     - Held
   * - Functional
     - ``constraints/func.sdc``
     - ``clk`` 1.0 ns, ``aclk`` 2.0 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - Scan shift
     - ``constraints/shift.sdc``
     - both 10 ns, rising edges aligned
     - ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1, ``aresetn`` = 1

With ``test_mode`` high the resets bypass their synchronizers and reach the
registers straight from the pins, so keep both high while you shift. The
clock gates take ``scan_en`` as their test enable and pass the clock during
shift. In shift mode every port is timed with a 2 ns window against its own
clock. R6 meets shift hold with 14.9 ps at SS and 5.0 ps at FF.

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]`` on the
south edge, between 4.3 um and 14.0 um. Each scan port has a buffer of its
own next to the pin. The scan cells are ``SDFH`` flip-flops, which have an
inverted output (``QN``) only. Every link of a chain runs from one cell's
``QN`` to the next cell's ``SI``, so a chain inverts the pattern once per
cell, and the polarity at ``scan_out`` follows the chain's length.

.. list-table:: Scan chains (R6: ``FLW-0911`` of its placement log,
   ``FLW-0915`` of its clock-tree log and the ``own-flush`` simulation)
   :header-rows: 1

   * - Chain
     - Clock
     - Cells
     - At ``scan_out``
   * - 0
     - ``clk``
     - 1,745
     - Inverted
   * - 1 to 6
     - ``clk``
     - 1,746 each
     - As shifted in
   * - 7
     - ``aclk``
     - 96
     - As shifted in

A load takes 1,746 shift cycles, 17.5 us at 100 MHz. The 34 flip-flops of the
reset synchronizers are not on the chains. In release 1.4 six of them, the
stages of the three synchronizers that sample the reset, have their reset
pins tied high, and the other 28 keep their asynchronous reset. ``make own-flush`` reads the chain lengths from the
placement log and shifts a pseudo-random pattern through every chain of the
final netlist (``scripts/gate_sim.py``). It passed in R6 with the
polarities above.

The chains are stitched by location after global placement and ordered
again by clock leaf once the tree is built (``runs/hold_buffers.rst``). The
cells and lengths stay the same, but the order does not, so take the order
of the cells in each chain from the final netlist.

Shifting destroys the SRAM contents. After scan test, assert ``rst_n``, wait
for ``STATUS.READY``, and load the mask memories and the carrier table
again.

Eight instances
---------------

The sign-off covers one instance in ``R0``. A mirrored instance is the same
layout reflected, so its timing and supply figures should still hold. Under
``MX`` the M8 rows above fall on the same heights, because they are symmetric
about the block's horizontal centre line. Mirroring does move the interfaces
to the other edges (``MX`` puts ``smp_`` on the south and the control pins on
the north, ``MY`` puts the carrier bus on the east), and the LEF carries no
``SYMMETRY`` statement, which some placers read as ``R0`` only. A quarter turn
is not possible, because the M7 straps would then run parallel to your M8
straps and the pins would leave their layers' direction.

The pin sides suit a column of instances, with every west edge facing the
carrier FFT cluster and every east edge facing the converter interface and
the IFFT engines. Between two instances of the column, the north-east
``smp_`` pins of the lower one and the south-west control, clock and scan
pins of the upper one face the same gap, so the instances must not abut
there. Keep the neighbours' receivers within the wire lengths that the port
loads assume.

Place every instance with its M8 rows at the heights above. With a uniform
M8 grid at a 21.6 um pitch, the lower edges of the instances must differ by
multiples of 21.6 um. A column pitch of 172.8 um (eight grid pitches) leaves
a gap of 6.48 um between instances, and each further 21.6 um widens it by
that much. The x position is free, because every M8 strap crosses all 21 M7
straps of its net.

.. list-table:: Eight instances, from the figures of R6
   :header-rows: 1

   * - Figure
     - One instance
     - Eight instances
   * - Power on the sustained workload
     - 99.5 mW
     - 796 mW
   * - Supply current at 0.70 V
     - 142.2 mA
     - 1.14 A
   * - Block's IR drop, ``VSS`` (worse rail)
     - 1.10%
     - 1.10% in each instance

The drops of the instances do not add to each other, but each adds to your
grid's drop at its own crossings. Your grid must keep the crossings of all
eight within 1.90% (13.3 mV) of the supply while it carries the 1.14 A.
Each instance also needs its own ``clk`` and ``aclk`` pins within 20 ps of
each other. The block sets no limit between instances.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Full layout
   * - LEF
     - Outline, pins, M1 to M7 and implant obstructions, M7 supply pins
   * - Liberty
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), written one
       corner a session from the extracted parasitics, with propagated
       clocks. A setup model and an early (hold) model at each corner
   * - Netlist
     - Final Verilog netlist with scan
   * - SPEF
     - Extracted parasitics of the final layout, SS and FF
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - Pin order
     - ``danube_duc_pin_order.txt``

``make views`` writes every view to ``build/views``. The LEF, the four
Liberty files and the pin order are also kept in ``views/``, and sign-off
checks that they equal a fresh build. Two builds from one routed database
give the same files, byte for byte (``runs/views_repeat.rst``).

These are the views of release 1.1. Release 1.2 (the block interval
monitor) has its own: ``make interval-views`` writes them to
``build/interval/views``, and its four Liberty files, LEF and pin order are
kept in ``views/interval/``. Its LEF and pin order equal release 1.1's, so
the floorplan and the pins at the top stay; read the release's own Liberty
files, in the same way as above with ``views/interval/`` in the paths. The
figures of this page are release 1.1's; release 1.2's differ as
``runs/interval_eco.rst`` gives (setup +33.0 ps at SS, hold +3.9 ps at FF,
99.75 mW, ``clk`` skew 54.9 ps at SS).

Release 1.3 (lower leakage) has its views in ``views/leakage/``, written by
``make leakage-views`` to ``build/leakage/views``. It changes only the
threshold flavour of data-path cells on release 1.2's block, so its LEF,
pin order, GDS outline, pins and wiring are release 1.2's, and its logic
equals release 1.2's. Read its own Liberty files: the swapped cells are
slower, and the worst setup slack at SS inside the block is +21.1 ps
(+33.0 in release 1.2). Hold, clock insertion, skew and clock-pin slew are
release 1.2's at every corner.

Release 1.3's power and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the power of the sustained workload at each corner, and the
leakage of the standard cells and of the ten SRAM models. Power at SS and
FF comes from sign-off's power check run at that corner
(``studies/leakage_power/``), on the same workload and parasitics as at TT.
Release 1.3's figures come from its release run R8 (``runs/release.rst``):
TT from that run's sign-off, SS and FF from the power check run on R8's
build afterwards. They equal those of development run V4
(``runs/leakage.rst``). Release 1.2's come from its release run R7.

.. list-table:: Power and leakage, release 1.2 and release 1.3
   :header-rows: 1

   * - Corner
     - Total power, 1.2
     - Total power, 1.3
     - Standard-cell leakage, 1.2
     - Standard-cell leakage, 1.3
     - SRAM leakage, both
   * - SS, 0.63 V, 100 C
     - 95.49 mW
     - 93.39 mW
     - 1,421.8 uW
     - 612.0 uW
     - 1,289.0 uW
   * - TT
     - 99.75 mW
     - 98.72 mW
     - 201.2 uW
     - 70.6 uW
     - 1,289.0 uW
   * - FF
     - 109.84 mW
     - 108.49 mW
     - 124.3 uW
     - 41.9 uW
     - 1,289.0 uW

The SRAM model is typical-only and gives the same 128.9 uW a macro at every
corner. The leakage here is weighted by the workload's signal states; the
project's own report, with default state probabilities, gives 1,295.2 and
623.9 uW at SS for releases 1.2 and 1.3.

What these figures leave out
----------------------------

* Power, IR drop and every path through an SRAM rest on its typical-only
  model and are estimates.
* Mirrored placement was not built or checked.
* Scan capture (``test_mode`` high, ``scan_en`` low) has no constraints of
  its own and was not timed. Only the flush was simulated, and no test
  patterns come with the block.
* The resets' arcs in the timing models carry no derates (see Reading the
  timing models).
* Power was measured at the typical corner only, but for release 1.3's
  table, which also gives SS and FF.
