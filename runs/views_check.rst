Liberty models against the port budgets
=======================================

The hand-off timing models ``danube_duc_slow.lib`` (SS) and
``danube_duc_fast.lib`` (FF) are read against the port budgets of
``constraints/func.sdc`` and against the routed slack of the same layout.

The figures here come from the release layout, run R1 of
``runs/release.rst``, which was built from a clean checkout of commit
d55bd83. The views are those of that build, written by ``flow/views.tcl``
from its ECO database ``eco/6_final.odb``. They equal the copies in
``views/`` byte for byte (both models, the LEF and the pin order).

How the check counts
--------------------

The models are written with the SPEF read back and the clocks propagated,
so every arc counts from the edge at the clock pin and holds the clock
tree. The budgets count from the mean clock arrival at the registers, so
``scripts/liberty_budgets.py`` moves the outside edge by the mean arrival
``L`` of the port's clock at that corner:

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
latency. ``L`` is measured by ``scripts/liberty_budgets.tcl`` with the
procedure that the SDC uses for ``at_mean_arrival``, and it must lie between
the model's own ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
That session reads the constraints as ``flow/views.tcl`` does, without the
clock ports' driving cell, so that its times count from the pin edge like
the model's. It reports the worst setup and hold slack of all 601 timed
ports at each corner, and every one of them is judged.

Each margin is compared with the routed slack of the same check and corner.
The models carry no OCV, and the 5% derates of sign-off can move a margin
by about 52 ps on the longest port path at SS, so the tolerance is 60 ps
either way at both corners. A port fails on a negative model margin, a
negative routed slack, or a difference beyond the tolerance.

Commands
--------

``make views-check`` runs these steps on ``build/views``. For the release
build they were run by hand from the repository, with ``VIEWS`` set to that
build's views folder, ``ECO`` to its ECO results and ``OUT`` to a folder of
its own:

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

The ``make`` line also took the Makefile's ``DONT_USE_CELLS`` list. Each
session of ``scripts/liberty_budgets.tcl`` took just under two minutes on
four threads.

Cause and fix
-------------

The views first kept from run 3 were written with ideal clocks and without
the SPEF read back. OpenSTA reported 76,038 unannotated drivers in that
session, and no arc carried wire delay or the register's own clock arrival.
Their margins did not track the routed slack. They were optimistic by up to
222 ps on inputs, and ``scan_in[4]`` missed its FF hold budget by 0.1 ps.

``flow/views.tcl`` now extracts the routed wires, reads the SPEF back,
reads the constraints with the tree built and propagates the clocks before
it writes the models. The check then counts from the mean clock arrival, as
above. The release build wrote its views with this script.

.. list-table:: Sampled ports, run 3 with ideal clocks and the release layout (ps)
   :header-rows: 1

   * - Port
     - Setup SS, run 3, model / routed
     - Setup SS, release, model / routed
     - Hold FF, run 3, model / routed
     - Hold FF, release, model / routed
   * - ``cb_valid``
     - 345.9 / 129.2
     - 163.1 / 127.4
     - 30.1 / 59.4
     - 87.7 / 58.2
   * - ``ifft_smp_valid``
     - 63.3 / 24.4
     - 76.1 / 26.5
     - 92.3 / 28.6
     - 57.5 / 26.4
   * - ``scan_in[4]``
     - 419.6 / 290.2
     - 314.8 / 272.0
     - -0.1 / 6.7
     - 46.8 / 18.9
   * - ``cb_ready``
     - 320.5 / 191.3
     - 174.8 / 192.1
     - 90.9 / 138.3
     - 175.6 / 136.2
   * - ``ifft_rd_data[30]``
     - 179.1 / 127.1
     - 104.6 / 154.5
     - 58.2 / 73.9
     - 92.5 / 61.0
   * - ``axi_awready``
     - 722.9 / 648.8
     - 627.2 / 645.1
     - 55.2 / 45.9
     - 98.8 / 46.2

Results
-------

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

Every model margin and every routed slack is positive at both corners. The
least routed slack is 22.5 ps of setup at SS (``ifft_smp_path``) and 4.0 ps
of hold at FF (``scan_in[7]``). The least model margin is 22.4 ps of hold at
FF (``irq``).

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
     - -50.5 to -9.8
     - -23.9 to -4.5
   * - ``aclk`` outputs
     - setup
     - 41
     - -24.4 to -13.7
     - -11.6 to -4.8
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
     - 31.4 to 122.3 (``smp_valid``)
     - 19.1 to 59.9 (``smp_valid``)
   * - ``aclk`` outputs
     - hold
     - 41
     - 35.3 to 183.1 (``axi_rvalid``)
     - 17.8 to 103.4 (``axi_rvalid``)

Inputs and output setup agree with the routed slack within the tolerance.
The check fails on output hold alone, with exit code 1:

.. code-block:: text

   smp_valid            north clk   ...  FAIL (model hold SS +122 ps from routed)
   axi_bvalid           south aclk  FAIL (model hold SS +176 ps from routed, model hold FF +98 ps from routed)
   axi_rvalid           south aclk  FAIL (model hold SS +183 ps from routed, model hold FF +103 ps from routed)
   tolerance 60 ps; 601 timed ports, 555 pass, 46 fail

Every failing port gives the model more hold slack than the routed block.
They fall into two groups.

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

A timer at the top level that uses these models will overstate the hold
slack of all these outputs by the amounts above. Time output hold on the
block's own netlist and SPEF instead.

Fault check
-----------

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
* The input arcs are scalar, written with the SDC's ``BUFx4_ASAP7_75t_L``
  driver in place, so no other input slew can be checked.
* The models were not compared with a model written by another tool.
* The ``shift`` mode, the resets and the combinational arcs were not
  checked. The models hold none of the latter.
* The models give ``VDD`` and ``VSS`` as plain input pins, not as supply
  pins.
