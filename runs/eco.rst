First ECO run
=============

The ECO stage (flow/eco.tcl) was started on the routed layout that the first
sign-off judged, with a hold margin of 10 ps in a session that loads the
slow, fast and typical corners:

.. code-block:: text

   [INFO FLW-0950] Routed block, slow corner: setup wns 7.8 ps tns 0.0 ps, hold wns -5.6 ps tns -15.1 ps.
   [INFO FLW-0950] Routed block, fast corner: setup wns 178.3 ps tns 0.0 ps, hold wns -13.5 ps tns -130.7 ps.
   [INFO FLW-0950] Routed block, typical corner: setup wns 137.1 ps tns 0.0 ps, hold wns -5.9 ps tns -37.0 ps.
   [INFO FLW-0951] Routed block: 0 slew, 0 capacitance and 0 fanout violations.
   [INFO FLW-0953] u_mask_memory/gen_memory[0].u_sram/u_ram clk slew 60.7 ps at the typical corner, given a buffer.
   [INFO RSZ-0046] Found 1395 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1445 hold buffers.
   [INFO FLW-0952] 1446 new or changed cells on 2865 nets.

It inserted 1,445 hold buffers where sign-off, timing one corner at a time,
had found 20 endpoints that miss, and its incremental detailed route had to
reroute 2,865 nets. The run was stopped in the router's first iteration,
after about 12 minutes, because it could not end in time for a sign-off of
its result, and no ECO database exists yet.

The margin and the corner mix made the repair far larger than the misses
need. The next run takes the endpoints from sign-off's own report
(``build/signoff/base-full/timing``), repairs hold at a margin of a few
picoseconds against one corner at a time, and keeps the buffers next to the
20 ``u_axi_slave/axi_rdata`` registers, so that only their nets are rerouted.
