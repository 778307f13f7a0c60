Hold buffers by class
=====================

The release 1.0 layout of run R2 carries 4,431 hold buffers, and
``flow/hold_census.tcl`` counts 4,203 of them on functional paths and 6 on
both functional paths and scan links. This record sorts those 4,209 buffers
by the clocks and units at the two ends of their paths, as a reference for
the next change to the clock tree.

What was read
-------------

``scripts/hold_classes.tcl`` was run on the final database
``flow/results/asap7/danube_duc/eco/6_final.odb`` with its extracted
parasitics ``flow/results/asap7/danube_duc/eco/6_final_fast.spef``, at the
fast corner in ``func`` mode, on four threads. It loads the layout as
``scripts/read_final.tcl`` does, through the flow's ``run`` target with
``FLOW_VARIANT=eco`` and ``CORNERS=fast``, and writes
``7_hold_classes.txt`` to the report folder named by ``DUC_REPORT``. The
run takes about 95 seconds.

.. code-block:: text

   [INFO FLW-0983] 4431 hold buffers in 6_final.odb at the fast corner.
   [INFO FLW-0984] 4209 functional hold buffers in 2975 chains.
   [INFO FLW-0985] Classed 6398 points by structure and 786 by their earliest hold path.
   total 4209 hold buffers in 2975 chains, census 4203 functional and 6 on both

How a buffer is classed
-----------------------

A hold buffer is an instance named ``hold<N>`` or ``<path>/hold<N>``, and a
buffer counts as functional by the census rule: some pin that it reaches
through other hold buffers is not a scan input. A chain is a run of hold
buffers that drive one another. Its launch point is found from the driver of
the first buffer's input. When every startpoint in the fan-in of that input
has the same kind and unit, that is the launch. Otherwise the startpoint of
the earliest hold path through the input decides, because that is the path
the buffer was added for. The capture point of each buffer is found the same
way from the endpoints in its fan-out, leaving out scan inputs where it
reaches other pins. The script stops with an error on a point that is no
register, SRAM, clock gate or port, on a clock pin that it cannot trace to a
clock port or a clock gate, and when its total differs from the census.

.. list-table:: Clock kinds
   :header-rows: 1

   * - Kind
     - Meaning
   * - ungated
     - A register whose clock pin traces back through buffers to the ``clk``
       port (the ``clk_regs`` tree)
   * - gated
     - A register whose clock pin traces back through buffers to an ICG
       output
   * - aclk
     - A register of the ``aclk`` tree
   * - SRAM
     - A ``fakeram_256x64`` clock pin
   * - port
     - An input or output port

A clock arrival is taken midway between the early and the late arrival, as
sign-off measures the clock trees. A port's delay is referenced to the
register nearest the mean arrival of its clock, so a port is given that mean
(198.5 ps for ``clk`` and 191.9 ps for ``aclk``). The unit is the top-level
instance, with array indices folded.

Results
-------

.. list-table:: Functional hold buffers by clock kinds
   :header-rows: 1

   * - Launch
     - Capture
     - Buffers
     - Chains
     - Launch clock (ps)
     - Capture clock (ps)
   * - ungated
     - SRAM
     - 1,347
     - 1,038
     - 207.9
     - 217.5
   * - port
     - gated
     - 870
     - 530
     - 198.5
     - 185.7
   * - gated
     - gated
     - 547
     - 547
     - 180.8
     - 181.4
   * - port
     - ungated
     - 492
     - 162
     - 198.5
     - 217.7
   * - gated
     - ungated
     - 451
     - 370
     - 183.1
     - 203.7
   * - port
     - aclk
     - 381
     - 221
     - 191.9
     - 194.0
   * - aclk
     - ungated
     - 67
     - 53
     - 193.5
     - 203.1
   * - ungated
     - gated
     - 28
     - 28
     - 204.2
     - 192.9
   * - ungated
     - ungated
     - 19
     - 19
     - 209.8
     - 215.4
   * - aclk
     - port
     - 5
     - 5
     - 186.6
     - 191.9
   * - gated
     - SRAM
     - 2
     - 2
     - 186.7
     - 229.7

.. list-table:: The largest classes by unit
   :header-rows: 1

   * - Launch
     - Capture
     - Path
     - Buffers
     - Chains
     - Launch clock (ps)
     - Capture clock (ps)
   * - ungated ``gen_bank[*].u_bank``
     - SRAM ``gen_bank[*].u_bank``
     - internal
     - 1,215
     - 944
     - 207.8
     - 218.1
   * - port ``cb_data``
     - gated ``u_intake``
     - port
     - 843
     - 512
     - 198.5
     - 185.6
   * - gated ``u_intake``
     - gated ``u_intake``
     - internal
     - 453
     - 453
     - 181.0
     - 180.2
   * - port ``ifft_smp_data``
     - ungated ``u_discard_gate``
     - port
     - 434
     - 128
     - 198.5
     - 220.8
   * - gated ``u_intake``
     - ungated ``u_intake``
     - internal
     - 357
     - 279
     - 178.9
     - 203.0
   * - port ``axi_wdata``
     - aclk ``u_axi_slave``
     - port
     - 207
     - 96
     - 191.9
     - 195.6
   * - ungated ``u_registers``
     - SRAM ``u_mask_memory``
     - internal
     - 131
     - 93
     - 209.2
     - 215.2
   * - gated ``u_scheduler``
     - gated ``u_scheduler``
     - internal
     - 94
     - 94
     - 179.6
     - 187.9
   * - gated ``gen_bank[*].u_bank``
     - ungated ``gen_bank[*].u_bank``
     - internal
     - 86
     - 83
     - 192.4
     - 207.6
   * - aclk ``u_axi_slave``
     - ungated ``u_registers``
     - internal
     - 67
     - 53
     - 193.5
     - 203.1
   * - port ``axi_awaddr``
     - aclk ``u_axi_slave``
     - port
     - 65
     - 39
     - 191.9
     - 190.9
   * - port ``axi_araddr``
     - aclk ``u_axi_slave``
     - port
     - 51
     - 51
     - 191.9
     - 190.9
   * - port ``ifft_rd_addr``
     - ungated ``u_readout``
     - port
     - 28
     - 18
     - 198.5
     - 203.2
   * - ungated ``u_intake``
     - gated ``gen_lane[*].u_lane``
     - internal
     - 28
     - 28
     - 204.2
     - 192.9
   * - 29 further classes
     -
     -
     - 150
     - 104
     -
     -

Port paths hold 1,739 buffers and internal paths 2,461. Nine more are
classed as scan links (see below). No chain spans two classes.

.. list-table:: Hold buffers from an input bit to its register
   :header-rows: 1

   * - Input
     - Bits
     - Fewest
     - Most
   * - ``cb_data``
     - 256
     - 2
     - 4
   * - ``cb_carrier``, ``cb_block``
     - 4 each
     - 3
     - 3
   * - ``cb_valid``
     - 1
     - 0
     - 0
   * - ``ifft_smp_data``
     - 64
     - 5
     - 8
   * - ``ifft_smp_valid``, ``ifft_smp_first``, ``ifft_smp_path``
     - 1 each
     - 7
     - 7
   * - ``ifft_rd_addr``
     - 9
     - 2
     - 4
   * - ``ifft_rd_req``, ``ifft_rd_path``
     - 1 each
     - 1
     - 3
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_araddr``
     - 32, 4, 13
     - 6
     - 7
   * - ``axi_awaddr``
     - 13
     - 5
     - 5
   * - ``axi_*valid``, ``axi_*ready``
     - 1 each
     - 3
     - 7

``rst_n``, ``aresetn`` and ``test_mode`` reach their registers through at
most two hold buffers, and ``scan_en`` through none.

What the table shows
--------------------

Three groups hold 4,086 of the 4,209 buffers. SRAM inputs take 1,349, of
which 1,215 run from each bank's registers into its own SRAM and 131 from the
register file into the mask SRAMs. There the SRAM clock arrives 9.6 ps after
the launching registers on average, and the SRAM model asks for 50 ps of
hold time. The model is typical only, so these figures are estimates. Port
paths take 1,739, and registers behind clock gates launch 998 into other
registers.

The arrival gap behind the gated classes is about 20 ps at the midway
arrival. Gated registers are clocked at 183.1 ps and the ungated registers
that they feed at 203.7 ps, and inside ``u_intake`` the gap is 24.1 ps.
Between registers behind different gates (547 buffers, one per chain) the
mean arrivals agree, and the buffer covers the spread between the early and
the late arrival of two clock paths that part above the gates. In this path
from ``u_intake/head_data[164]`` to ``u_intake/judged_data[164]`` the launch
clock is taken early at 165.7 ps and the capture clock late at 194.7 ps, and
10.5 ps of the difference comes back as reconvergence credit:

.. code-block:: text

     0.5  165.7 ^ u_intake/head_data[164]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    31.6  197.3 ^ u_intake/head_data[164]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    14.3  211.5 ^ u_intake/hold10041/Y (BUFx2_ASAP7_75t_R)
     4.7  216.2 v u_intake/_3739_/Y (INVx1_ASAP7_75t_R)
     4.7  194.7 ^ u_intake/judged_data[164]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    10.0  204.7   clock uncertainty
   -10.5  194.2   clock reconvergence pessimism
     6.6  200.8   library hold time
          15.5   slack (MET)

The port classes follow the input budgets. Every input launches at the mean
``clk`` or ``aclk`` arrival with a minimum delay of zero. The
``ifft_smp_*`` inputs are captured by ``u_discard_gate`` at 220.8 to
230.6 ps, 22 to 32 ps after the mean, and need five to eight buffers a bit.
The ``cb_data`` port register is behind a clock gate and clocked 12.9 ps
before the mean, yet still needs two to four buffers. Its input delay counts
from the early arrival of the reference register (184.1 ps in the path
below) and the capture from the late one (205.5 ps). The two clock paths
part right after the buffer at the ``clk`` pin, so no reconvergence credit
comes back. Note that a later gated tree would add to the hold need of these
inputs unless the mean arrival moves with it.

.. code-block:: text

     0.3  184.1 ^ u_intake/tag_beat[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  184.1 v input external delay
     2.4  186.5 v cb_data[5] (in)
    14.6  201.2 v hold9899/Y (BUFx2_ASAP7_75t_R)
    16.7  217.9 v hold7031/Y (BUFx2_ASAP7_75t_R)
    13.2  231.0 v input355/Y (BUFx2_ASAP7_75t_L)
    11.4  242.5 v hold7032/Y (BUFx2_ASAP7_75t_R)
     3.3  205.5 ^ u_intake/port_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    10.0  215.5   clock uncertainty
     0.0  215.5   clock reconvergence pessimism
     6.1  221.6   library hold time
          20.8   slack (MET)

Limits of this reading
----------------------

* Nine buffers in five chains from the ``scan_in`` ports reach only a plain
  buffer (``scan_input_<N>``) that drives the first scan input of a chain.
  The census counts them as functional because that buffer's input is not
  ``SI``. They are classed here with path ``scan``, so the functional count
  is really 4,200.
* 786 of the 7,184 launch and capture points were decided by the earliest
  hold path, not by structure. Such a buffer counts in one class, though it
  may also serve paths of another.
* The input buffer of a port can split its hold buffers into two chains,
  as on the ``cb_data`` bits (512 chains for 256 bits).
* Midway arrivals show the skew but not the early and late spread, which is
  about 30 ps at a leaf at this corner.
* The script does not check that the SPEF belongs to the database.
  ``read_spef`` only warns on names it cannot find.
* The walk from the inputs follows every combinational cell, including
  paths that case analysis on ``test_mode`` and ``scan_en`` stops.
* Only the fast corner was read, where hold repair places the buffers.

The error path was seen once. On the placed database
``flow/results/asap7/danube_duc/base/3_place.odb``, which has no hold
buffers, with the same SPEF, the run stopped with exit status 2:

.. code-block:: text

   [ERROR FLW-0990] No hold buffers in 3_place.odb.
   Error: hold_classes.tcl, 155 FLW-0990
