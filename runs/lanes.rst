Trial synthesis and the lane count
==================================

The first synthesis of the full design (commit 256db7e with the back-half
RTL of 05bc0b0, ``LANES = 4``, Yosys with ``-noabc`` and no adder map at the
SS corner) gave 74,044 cells, of which 10 are SRAMs:

.. code-block:: text

       74044 1.65E+04 cells
    Chip area for top module '\danube_duc': 16481.135720
      of which used for sequential elements: 3601.609920 (21.85%)

The largest units were the bank scheduler (8,936 cells), each accumulation
bank (5,330), the intake (4,293) and each mask lane (3,207). The plan
estimated 50,000 cells, and the lanes are the only unit that scales with
``LANES``. Removing two lanes takes off about 6,400 cells, so no choice
reaches 50,000 and two lanes would come nearest.

The sustained workload of the testbench decides between them. Sixteen
carriers of mixed sizes cannot fill both 1,024-bin bands exactly, so the
workload carries 3,456 bins a block (one N = 1,024 and seven N = 128 carriers
on path 0, one 512, one 256 and six 128 on path 1). The lanes take
``ceil(8/LANES)`` cycles a beat.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - block_cycles (RTL, ``+test=workload``)
     - Real time (1,562.5)
   * - 4
     - 74,044
     - 1,126.0
     - met
   * - 3
     - 65,130 in the clean rebuild (runs/signoff.csv)
     - 1,299.9
     - met
   * - 2
     - about 67,600 (four lanes less two)
     - 1,728.0
     - missed

Two lanes give two bins a cycle, at most 3,125 bins a block, which the
workload exceeds. ``LANES = 3`` is therefore the fewest lanes that keep
real time, and the design is built with three. The planned size in the
specification (section Data flow) follows the measured count.

The testbench's workload was later changed to 3,072 bins a block (one 512,
one 256 and six 128 carriers on each path). With it, ``LANES = 3`` measures
1,156.7 cycles on the RTL and on the routed netlist (runs/signoff_clean.rst).
At 3,072 bins, two lanes would need at least 1,536 cycles for the lanes
alone, within 26.5 cycles of the limit, and that case was not rerun.
