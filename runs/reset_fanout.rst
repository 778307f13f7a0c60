Reset fan-out at the first placement
====================================

The first placement of the full design (``LANES = 4``, one ``clk`` reset
synchronizer for the whole domain) missed setup at the slow corner:

.. code-block:: text

   stage 3_place, corner slow, mode func, parasitics estimated from placement
   setup wns -130.6 ps
   setup tns -2193.7 ps
   setup violating endpoints 48

``scripts/triage.py`` put every failing path behind ``u_clk_reset``:

.. code-block:: text

   unit                     stage          cause            paths  worst ps from                     example endpoint
   port                     3_place        wire                 4    -130.6 u_clk_reset              ifft_rd_data_valid
   gen_bank[*].u_bank       3_place        fanout              44     -66.9 u_clk_reset              gen_bank[1].u_bank/read_zero$_SDFF_PN0_

The synchronizer stands at the south-west corner with the reset pins. Its
output gated the east handshake outputs (``ifft_rd_data_valid``,
``ifft_block_ready``), 200 um away with 650 ps of output budget, and drove
the synchronous reset of about 12,000 registers through one buffer tree.
Moving the synchronizer to the middle of the block made the east outputs no
better (-130.6 ps), so the cure had to be in the RTL.

Each unit of the ``clk`` domain now takes its reset from a local
``duc_reset_sync`` fed by the central one (commit 05bc0b0). The copy asserts
at once and releases two edges after the central one, the same edge for
every unit, so the handshake gates and the reset fan-out start near the
unit. Two other causes were removed at the same time. The AXI readies are
opened only from ``aclk`` registers, and the flow buffers ``scan_en``, which
the placement repair had skipped under case analysis.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Placed cells
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing endpoints
   * - Before (commit 256db7e with the back-half RTL)
     - 4
     - 65,131
     - -130.6
     - -2,193.7
     - 48
   * - After (commit b880ccd)
     - 3
     - 62,424
     - +104.9
     - 0
     - 0

The run after the change also has three lanes instead of four, so the table
does not separate the effect of the local resets from that of the smaller
design. Hold was not judged at placement, because the clocks are still
ideal there (-14.5 ps with ideal clocks).
