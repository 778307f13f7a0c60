Liberty models against the port budgets
=======================================

The hand-off timing models ``danube_duc_slow.lib`` (SS) and
``danube_duc_fast.lib`` (FF) are read against the port budgets of
``constraints/func.sdc`` and against the routed slack of the same layout.

The figures here come from the layout of run 3 in ``runs/signoff_clean.rst``,
the ECO database ``eco/6_final.odb`` of the clean-checkout build at commit
590e9bd (the ECO of 16bf632). The "before" figures use the views of that
build, which equal the copies in ``views/``. The "after" figures use views
written from the same database by the current ``flow/views.tcl``, which reads
the extracted SPEF back, reads the constraints with the tree built and
propagates the clocks before it writes the models. The final layout will be
rebuilt, and the check must then be repeated on its own build.

How the check counts
--------------------

With propagated clocks every arc counts from the edge at the clock pin and
holds the clock tree, while the budgets count from the mean clock arrival at
the registers. ``scripts/liberty_budgets.py`` therefore moves the outside
edge by the mean arrival ``L`` of the port's clock at that corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Setup margin
     - Hold margin
   * - Input
     - period - ``L`` - max delay - setup arc - setup uncertainty
     - ``L`` + min delay - hold arc - hold uncertainty
   * - Output
     - period + ``L`` - max delay - clock-to-output - setup uncertainty
     - clock-to-output + min delay - ``L`` - hold uncertainty

On ``aclk`` both uncertainties grow by the 40 ps spread of its source
latency. ``L`` is measured by ``scripts/liberty_budgets.tcl`` with the same
procedure that the SDC uses for ``at_mean_arrival``, and it must lie between
the model's own ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
That session reads the constraints as ``flow/views.tcl`` does, without the
clock ports' driving cell, so that its times count from the pin edge like the
model's. It reports the worst setup and hold slack of all 601 timed ports at
each corner, and every one of them is judged, while the tables print a sample
of 31 (the two ends, the middle and the tightest port of each interface and
direction).

Each margin is compared with the routed slack of the same check and corner.
The models carry no OCV, and the longest path through a port, from the
launching register's clock arrival to the capturing register's, is about
1,030 ps at SS (``axi_rvalid``), so the 5% derates of sign-off can move a
margin by about 52 ps. The tolerance is therefore 60 ps either way, at both
corners. A port fails on a negative model margin, a negative routed slack,
or a difference beyond the tolerance.

Commands
--------

.. code-block:: text

   python3 scripts/liberty_budgets.py --views $VIEWS --ports-out $OUT/ports.txt
   make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$OUT/flow NUM_CORES=4 \
     FLOW_VARIANT=views run RUN_SCRIPT=$PWD/scripts/liberty_budgets.tcl \
     RUN_LOG_NAME_STEM=liberty_budgets_slow CORNERS=slow DUC_FINAL_ODB=$ECO/6_final.odb \
     DUC_SPEF=$VIEWS/danube_duc_slow.spef DUC_BUDGET_PORTS=$OUT/ports.txt \
     DUC_BUDGET_REPORT=$OUT/port_slack_slow.txt
   (the same with fast)
   python3 scripts/liberty_budgets.py --views $VIEWS \
     --routed slow=$OUT/port_slack_slow.txt --routed fast=$OUT/port_slack_fast.txt

The views were written with the ``views`` rule of the Makefile (four
threads, slow then fast), about a minute for each corner. Each session of
``scripts/liberty_budgets.tcl`` took about two minutes on four threads.

Cause
-----

The kept views were written with ideal clocks and without the SPEF read back,
so OpenSTA reported 76,038 unannotated drivers in that session and no arc
carried wire delay or the register's own clock arrival. Their margins did not
track the routed slack, and they were optimistic by up to 222 ps on inputs.
Reading the SPEF and propagating the clocks puts the tree into every arc, and
the check then has to count from the mean clock arrival, as above.

Results
-------

.. list-table:: Mean clock arrival against the model's clock-tree arcs (ps)
   :header-rows: 1

   * - Clock
     - SS mean
     - SS tree arcs
     - FF mean
     - FF tree arcs
   * - ``clk``
     - 268.6
     - 229.1 to 314.2
     - 179.8
     - 152.3 to 222.7
   * - ``aclk``
     - 316.8
     - 306.7 to 325.4
     - 189.6
     - 181.2 to 196.2

These arrivals count from the pin edge. The insertion delays that sign-off
reports (292 ps for ``clk`` at SS) include the ``BUFx4_ASAP7_75t_L`` that
drives the pin.

.. list-table:: Model margin less routed slack (ps)
   :header-rows: 1

   * - Ports
     - Check
     - Before, 30 sampled ports
     - After SS, 601 ports
     - After FF, 601 ports
   * - ``clk`` inputs
     - setup
     - 44 to 222 (SS)
     - 33.3 to 47.2
     - 23.3 to 31.0
   * - ``aclk`` inputs
     - setup
     - 51 to 86 (SS)
     - 45.6 to 51.4
     - 25.8 to 28.9
   * - ``clk`` outputs
     - setup
     - 32 to 127 (SS)
     - -50.3 to -10.5
     - -25.6 to -7.3
   * - ``aclk`` outputs
     - setup
     - 14 to 77 (SS)
     - -24.2 to -13.6
     - -11.4 to -4.8
   * - Inputs
     - hold
     - -60 to 65 (FF, inputs and outputs)
     - 37.7 to 49.7
     - 25.6 to 31.4
   * - ``clk`` outputs
     - hold
     -
     - 33.0 to 123.7
     - 18.0 to 59.6
   * - ``aclk`` outputs
     - hold
     -
     - 34.6 to 192.8
     - 17.6 to 103.7

The "before" figures were taken against routed slack timed with the clock
ports' driver in place. On the sampled ports that driver moves the routed
slack by at most about 5 ps (``cb_valid`` setup at SS 123.5 ps with it,
129.2 ps without).

.. list-table:: Sampled ports, before and after (ps)
   :header-rows: 1

   * - Port
     - Setup SS, before
     - Setup SS, after
     - Routed
     - Hold FF, before
     - Hold FF, after
     - Routed
   * - ``cb_valid``
     - 345.9
     - 162.5
     - 129.2
     - 30.1
     - 89.3
     - 59.4
   * - ``ifft_smp_valid``
     - 63.3
     - 71.6
     - 24.4
     - 92.3
     - 60.1
     - 28.6
   * - ``scan_in[4]``
     - 419.6
     - 329.4
     - 290.2
     - -0.1
     - 34.1
     - 6.7
   * - ``cb_ready``
     - 320.5
     - 174.2
     - 191.3
     - 90.9
     - 173.3
     - 138.3
   * - ``ifft_rd_data[30]``
     - 179.1
     - 78.4
     - 127.1
     - 58.2
     - 103.8
     - 73.9
   * - ``axi_awready``
     - 722.9
     - 631.0
     - 648.8
     - 55.2
     - 95.5
     - 45.9

Every budget margin is positive at both corners, so the budget miss of
``scan_in[4]`` (-0.1 ps of FF hold in the kept views) is gone. Inputs and
output setup now agree with the routed slack within the tolerance. The check
still fails, on output hold alone:

.. code-block:: text

   smp_valid            north clk   ...  FAIL (model hold SS +124 ps from routed)
   axi_bvalid           south aclk  FAIL (model hold SS +193 ps from routed, model hold FF +104 ps from routed)
   axi_rvalid           south aclk  FAIL (model hold SS +156 ps from routed, model hold FF +90 ps from routed)
   tolerance 60 ps; 601 timed ports, 561 pass, 40 fail

A model holds one clock-to-output arc for each output, the latest. Where an
output has launch registers with different clock-to-output times, or rises
and falls at different times, the hold margin taken from that arc is too
large. ``axi_bvalid`` is the worst case: its latest path starts at the reset
synchronizer of ``aclk`` and its earliest at the write response register.
Thirty-three of the 40 failures are ``ifft_rd_data`` bits and
``ifft_block_ready[1]`` at SS, 60 to 67 ps above the routed slack, close to
the tolerance. Only ``axi_bvalid`` and ``axi_rvalid`` fail at FF. A timer at
the top level that uses these models will overstate the hold slack of these
outputs by those amounts, so you should time output hold on the block's own
netlist and SPEF.

Fault check
-----------

A copy of the new views was made with the SS setup arc of ``cb_data[0]``
raised from -123.1 ps to 400 ps, past the 251 ps that the budget leaves.
The check failed on that port, with exit code 1:

.. code-block:: text

   cb_data[0]  west  clk  450  0  400.0 ...  FAIL (setup SS, model setup SS -485 ps from routed)
   tolerance 60 ps; 601 timed ports, 560 pass, 41 fail

With the arc at 100 ps instead, the budget still holds, but the model
disagrees with the routed slack and the port fails on that alone:

.. code-block:: text

   cb_data[0]  west  clk  FAIL (model setup SS -185 ps from routed)

The check stops with exit code 2 when a routed report is missing or cut
short, and it needs the routed reports even for the budget verdicts,
because they give the mean arrivals.

Not checked
-----------

* The tolerance is derived at SS. At FF the longest port path is about
  600 ps, so OCV would explain at most about 30 ps, and 60 ps is loose there.
* The input arcs are scalar, written with the SDC's ``BUFx4_ASAP7_75t_L``
  driver in place, so no other input slew can be checked.
* The SPEF of this run differs from the kept one in its date line only, and
  the LEF and netlist equal the kept ones byte for byte. The models were not
  compared with a model written by another tool.
* The ``shift`` mode, the resets and the combinational arcs were not
  checked. The models hold none of the latter.
* The models give ``VDD`` and ``VSS`` as plain input pins, not as supply
  pins.
* The GDS was not copied into the views folder of this run.
