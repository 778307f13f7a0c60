Liberty models against the port budgets
=======================================

Each corner has two hand-off timing models. ``danube_duc_slow.lib`` (SS)
and ``danube_duc_fast.lib`` (FF) are the models of ``write_timing_model``,
whose clock-to-output arcs come from the latest launch and serve setup, and
whose input setup and hold arcs are measured with the sign-off derates
since release 1.1.
``danube_duc_slow_early.lib`` and ``danube_duc_fast_early.lib`` are the
same with each clock-to-output arc from the earliest launch, and serve hold.
``make views-check`` reads all four against the port budgets of
``constraints/func.sdc`` and against the routed slack of the same layout, on
every one of the 601 timed ports, and is one of the project's own checks in
``make signoff``.

The figures of the sections up to Release 1.0 come from ``make views-check``
on commit 2691c60, with the views that ``make views`` wrote from the ECO
database of release run R2 (runs/release.rst). The section Input arcs with
the derates gives the change of release 1.1 and its figures.

How the check counts
--------------------

The models are written with the SPEF read back and the clocks propagated,
so every arc counts from the edge at the clock pin and holds the clock
tree. ``scripts/liberty_budgets.tcl`` reports the worst setup and hold path
through every timed port at each corner, in a session that reads the
constraints as ``flow/views.tcl`` does, without the clock ports' driving
cell. ``scripts/liberty_budgets.py`` then works out a margin from the
models for each port, check and corner, and compares it with the routed
slack.

For an input, the budget counts from the mean clock arrival ``L`` of the
port's clock at the registers:

.. list-table::
   :header-rows: 1

   * - Check
     - Margin from the model
   * - Input setup
     - period - ``L`` - max delay - setup arc - setup uncertainty
   * - Input hold
     - ``L`` + min delay - hold arc - hold uncertainty

For an output, the margin counts from sign-off's own required time at the
port, which holds the SDC's reference register as OpenSTA clocks it, the
output delay and the derates. The launch adds the clock's source latency,
which the arcs leave out (20 ps either way on ``aclk``, none on ``clk``).

.. list-table::
   :header-rows: 1

   * - Check
     - Margin from the model
   * - Output setup
     - required - latest clock-to-output (setup model) - late source latency
   * - Output hold
     - earliest clock-to-output (early model) + early source latency - required

The clock-to-output figures are read at the port's load in the SDC. The
output margins then differ from the routed slack by the arcs alone. At 1.0
the outputs counted from ``L`` as the inputs do, which put the margins 11 to
15 ps below the routed slack on output hold, because OpenSTA clocks the
reference register earlier than its mean for a hold check.

A port fails on a negative model margin, a negative routed slack, or a
margin more than 60 ps from the routed slack. The bound dates from the
models of 1.0.1, whose input arcs carried no OCV, where the 5% derates
could move a margin by about 52 ps on the longest port path at SS. An output also fails where the early model's hold margin exceeds the
routed hold slack by more than 0.01 ps, the resolution of the routed
report. The mean arrival ``L`` must lie between the model's own
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the early
model must equal the setup model in every pin and arc but the
clock-to-output arcs.

The early arcs
--------------

``flow/views.tcl`` measures each output's earliest arrival after it writes
the tool's model. It takes the clock's source latency out, keeps the
sign-off derates, and sets every output to each load that the tables index,
to each load midway between two of them and to its own SDC load in turn.
``scripts/liberty_views.py`` writes those arrivals into the early model's
``cell_rise`` and ``cell_fall`` tables, rounded down. Where a straight line
between two table loads passes above the arrival midway or at the SDC load,
both ends come down by the difference. On ``ifft_rd_data[16]`` at SS, whose
falling arrival stays at 407.3 ps up to 20 fF and then rises, the 11.52 and
23.04 fF points came down by 3.4 ps, so that the table reads 407.3 ps at the
port's SDC load of 20 fF.

One Liberty file with both arcs on each output was tried first. OpenSTA
timed the two parallel clock-to-output arcs with the delays of the first,
so a top could not get the early figure from it. With the setup model read
by ``read_liberty -max`` and the early one by ``read_liberty -min``, a small
top in OpenSTA read ``axi_rvalid`` at 378.5 ps for setup and 257.3 ps for
hold at FF and 10 fF.

Results
-------

All 601 ports pass, with exit code 0:

.. code-block:: text

   axi_rdata[14]  south aclk  1000  0  10  454.3/477.1  234.6/234.6  789.5  865.8  64.6  7.0  792.7  7.0  -3.2  -0.0  PASS
   irq            south aclk  1000  0  10  446.3/469.0  232.3/232.3  797.5  868.6  58.2  4.6  801.5  4.6  -4.0  -0.0  PASS
   tolerance 60 ps; 601 timed ports, 601 pass, 0 fail

The mean clock arrivals lie inside the model's tree arcs at both corners:

.. list-table:: Mean clock arrival against the model's clock-tree arcs (ps)
   :header-rows: 1

   * - Clock
     - SS mean
     - SS tree arcs
     - FF mean
     - FF tree arcs
   * - ``clk``
     - 293.4
     - 253.0 to 336.2
     - 194.4
     - 166.0 to 234.3
   * - ``aclk``
     - 316.2
     - 305.8 to 325.5
     - 189.7
     - 181.1 to 197.0

.. list-table:: Model margin less routed slack over all 601 ports (ps)
   :header-rows: 1

   * - Ports
     - Check
     - Count
     - SS
     - FF
   * - ``clk`` inputs
     - setup
     - 350
     - 35.6 to 49.7
     - 22.8 to 30.7
   * - ``aclk`` inputs
     - setup
     - 68
     - 45.7 to 51.6
     - 25.9 to 29.1
   * - ``clk`` outputs
     - setup
     - 142
     - -29.1 to 11.6
     - -10.0 to 9.4
   * - ``aclk`` outputs
     - setup
     - 41
     - -4.1 to 6.7
     - 0.3 to 7.2
   * - ``clk`` inputs
     - hold
     - 350
     - 40.2 to 48.9
     - 25.2 to 31.1
   * - ``aclk`` inputs
     - hold
     - 68
     - 44.7 to 49.7
     - 26.0 to 28.2
   * - ``clk`` outputs
     - hold
     - 142
     - -4.1 to 0.0
     - -3.0 to 0.0
   * - ``aclk`` outputs
     - hold
     - 41
     - -1.4 to 0.0
     - -1.1 to 0.0

No early arc reads more than the routed earliest arrival at the SDC load.
Where the table came down to stay under the arrival between two loads, the
model gives up to 4.1 ps less output hold than the block has. The input
margins stay 23 to 52 ps above the routed slack, for setup and for hold,
because the input arcs carry no derates.

Input arcs with the derates
---------------------------

Run R4, the first release run of release 1.1, ended with ``views-check``
failing on one port of 601: the setup model of ``axi_bready`` read 63 ps
more margin at SS than the routed block has. The input arcs of ``write_timing_model`` leave out the
sign-off derates, and the input margins of R4's models lay 40 to 63 ps above
the routed slack at SS and 24 to 34 ps at FF, varying from port to port.

``flow/views.tcl`` now measures each timed input after it writes the tool's
model, in the same one-corner session: the clock uncertainty set to 0, the
source latency taken out, the input's delay replaced by one of 0 on its own
clock, and the derates kept. For each data edge, setup is the latest
arrival at the worst register check less the capture clock's arrival plus
the setup time, and hold is the capture clock's arrival plus the hold time
less the earliest arrival. Each figure is also worked out from the slack
(the period less the setup slack, and the negative hold slack), and the
session stops with ``FLW-0924`` where the two differ by more than 0.01 ps.
``scripts/liberty_views.py`` writes the figures, rounded up, into both
models of the corner. The resets, whose paths end in a ``set_max_delay``
budget, keep the arcs that the model writer made of that budget. On the R4
layout the 1,672 constraints rose by 14.8 to 41.6 ps at SS and 9.6 to
21.5 ps at FF over the tool's.

The views committed for release 1.1 (a7df04d) were built from R4's routed
block through the ECO of that commit, and release run R6 rebuilt them
byte for byte (``rebuilt``). ``views-check`` in R6 passes on all 601
ports, and the margin of every input lies a constant distance from its
routed slack for each clock and corner (before: R4's models, after: R6):

.. list-table:: Model margin less routed slack, inputs (ps)
   :header-rows: 1

   * - Ports
     - Check
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``clk`` inputs (350)
     - setup
     - 40.2 to 49.2
     - 22.2
     - 23.8 to 29.2
     - 15.1 to 15.2
   * - ``clk`` inputs
     - hold
     - 42.2 to 49.9
     - 22.2 to 22.3
     - 25.4 to 29.8
     - 15.1 to 15.2
   * - ``aclk`` inputs (68)
     - setup
     - 50.2 to 63.0
     - 21.3 to 21.4
     - 27.8 to 33.8
     - 12.2
   * - ``aclk`` inputs
     - hold
     - 47.5 to 54.8
     - 21.4
     - 27.1 to 30.7
     - 12.3

The distance that remains is the outside edge, not the model. The budget
counts from the mean arrival ``L`` without OCV, while sign-off launches the
outside data from the clock pin of the SDC's reference register, late for
setup and early for hold. On ``cb_data[156]`` at SS on the R4 layout, the
routed reports give that register's clock at 330.4 ps for setup and
280.9 ps for hold, either side of ``L`` = 305.7 ps by 24.7 ps, which is the
distance of every ``clk`` input there. In R6 the distance is 22.2 ps at
SS, 2.5 ps less, and the setup slack of the ``clk`` input paths at SS rose
by the same 2.5 ps (runs/release.rst). The ECO's leaf swap (runs/eco.rst) is
the only change between the two layouts. How it moved the reference
register's clock was not traced. The outputs are unchanged.

The measurement was seen to stop on a bad input. With the setup
uncertainty left in place, on the R4 layout at SS:

.. code-block:: text

   [ERROR FLW-0924] setup of axi_araddr[0] rise at u_axi_slave/request_address[0]$_DFFE_PP_/D: -15.536181778204327 ps from the arrivals, 14.463985622611773 ps from the slack.

``scripts/test_liberty_views.py`` (``make ci-scripts``) gives the generator
an input with figures, an input under ``set_max_delay``, and nine bad
measurements (cut short, of the other corner, a figure missing, a figure
without an arc, a figure twice, an unreadable number, an input both
measured and named under ``set_max_delay``, such an input that the model
lacks, and one left out). It stops with exit code 2 on each.

Fault check
-----------

A copy of the views was made with each setup model copied over its early
model, as the 1.0 views would give. The check failed on all 183 outputs
with arcs, with exit code 1:

.. code-block:: text

   axi_rvalid  south aclk  FAIL (model hold SS +203 ps from routed, early model hold SS +203.43 ps above routed,
                                 model hold FF +115 ps from routed, early model hold FF +115.45 ps above routed)
   tolerance 60 ps; 601 timed ports, 418 pass, 183 fail

The same copy made of R6's views, with R6's routed port slack, failed on
the same 183 outputs, with exit code 1:

.. code-block:: text

   axi_rvalid  south aclk  FAIL (model hold SS +196 ps from routed, early model hold SS +195.70 ps above routed,
                                 model hold FF +108 ps from routed, early model hold FF +108.40 ps above routed)
   tolerance 60 ps; 601 timed ports, 418 pass, 183 fail

Release 1.0
-----------

The 1.0 views had only the setup models, and the check then failed on 46
ports, all on output hold. Every failing port gave the model more hold
slack than the routed block, by the amounts below (counted from ``L`` as
the check did then). The ten handshake outputs are gated by their unit's
reset synchronizer, so each has two launching registers, and the model kept
the later one.

.. list-table:: Failing ports (model hold less routed hold, ps)
   :header-rows: 1

   * - Ports
     - SS
     - FF
     - Latest launch / earliest launch
   * - ``axi_rvalid``
     - 183.1
     - 103.4
     - ``u_aclk_reset`` / ``read_response_valid``
   * - ``axi_bvalid``
     - 176.3
     - 98.1
     - ``u_aclk_reset`` / ``write_response_valid``
   * - ``smp_valid``
     - 122.3
     - 59.9
     - ``u_discard_reset`` / ``u_discard_gate/output_valid``
   * - ``axi_awready``, ``axi_wready``
     - 90.5, 90.4
     - 52.6, 52.5
     - ``u_aclk_reset`` / ``write_ready`` (SS), ``register_ready_sampled`` (FF)
   * - ``axi_arready``
     - 86.5
     - 52.7
     - ``u_aclk_reset`` / ``register_ready_sampled``
   * - ``ifft_rd_data_valid``
     - 84.2
     - 44.8
     - ``u_readout_reset`` / ``u_readout/output_valid``
   * - ``ifft_block_ready[0]``, ``[1]``
     - 74.9, 70.2
     - 41.5, 38.3
     - ``u_readout_reset`` / ``u_readout/block_ready``
   * - ``cb_ready``
     - 60.6
     - 39.4
     - ``u_intake/port_ready`` / ``u_intake_reset``
   * - 36 bits of ``ifft_rd_data``
     - 60.0 to 61.1
     - 32.3 to 33.2
     - the bit's own output register for both

The ten handshake outputs are gated by their unit's reset synchronizer, so
each has two launching registers. A model holds one clock-to-output arc for
each output, the latest, and the hold margin taken from that arc is too
large by the difference between the two paths. ``axi_rvalid`` and
``axi_bvalid`` are the worst, because the ``aclk`` synchronizer path reaches
the port about 160 ps after that of the response register at SS, before
derates.

The ``ifft_rd_data`` bits have one launching register, and they exceed the
tolerance by at most 1.1 ps. On ``ifft_rd_data[63]`` at SS the model's falling
clock-to-output at 20 fF is 519.2 ps. The routed session gives 436.7 ps for
the earliest arrival, and a second session with the derates set to 1.0
gives 459.7 ps, and its output
reference register sees the clock at 272.1 ps against the mean of 293.4 ps.
That adds up to the 61.1 ps of the report. The model's arcs on this bit lie
8 to 27 ps above the latest routed arrival with the 5% late derate
(511.2 ps), which the derates alone do not explain, and the cause was not
traced.

At 1.0 the check was also seen to fail on a bad input:

A copy of the release views was made with the SS setup arc of
``cb_data[0]`` raised from -146.0 ps to 400 ps, past the 226.6 ps that the
budget leaves. The check failed on that port, with exit code 1:

.. code-block:: text

   cb_data[0]  west  clk  450  0  400.0 ...  FAIL (setup SS, model setup SS -506 ps from routed)
   tolerance 60 ps; 601 timed ports, 554 pass, 47 fail

With the FF routed report cut short, the check stopped with exit code 2:

.. code-block:: text

   ERROR: .../port_slack_fast_cut.txt: report is incomplete

Not checked
-----------

* The tolerance is derived at SS. At FF the longest port path is about
  600 ps, so OCV would explain at most about 30 ps, and 60 ps is loose there.
* The early arcs were measured at the table loads, midway between them and
  at the SDC loads. A straight-line reading can pass above the arrival at
  other loads where the arrival bends between two measured loads.
* The early models keep the setup model's output transitions.
* The input arcs are scalar, measured with the SDC's ``BUFx4_ASAP7_75t_L``
  driver in place, so no other input slew can be checked.
* The input arcs are measured to the worst register check of each data
  edge. The resets' arcs are the model writer's, without derates.
* The models were not compared with a model written by another tool.
* The ``shift`` mode, the resets and the combinational arcs were not
  checked. The models hold none of the latter.
* The models give ``VDD`` and ``VSS`` as plain input pins, not as supply
  pins.
