Danube-duc specification
========================

Danube-duc combines up to sixteen frequency-domain carriers into two
1,024-bin spectra, one for each transmit path, and hands each spectrum to an
outside IFFT engine once per block. It is a flat hard macro, ``danube_duc``,
closed in ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C). The behaviour
at the ports and registers is specified in :doc:`interface`. The floorplan,
clock trees and power grid are described in :doc:`floorplan`, and the notes
for the chip's integrator are in :doc:`integration`.

Data flow
---------

A beat from the carrier bus passes the intake, which looks up its carrier and
judges its tag. Accepted beats are issued to the mask lanes, which multiply
each bin by its coefficient from the mask memories, while the bin mapper
computes where each bin goes. The bank scheduler collects the masked beat and
hands each bin to the queue of its accumulation bank. Each bank adds the bin
into its word by read-modify-write. Buffer control swaps the fill and read
buffers once a block is complete and read. The readout serves the engine's
read requests from the read buffers, and the discard gate passes the
engine's time samples on to the north port.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Cycles
   * - Intake
     - ``duc_intake``
     - West port registers, skid buffer, carrier table lookup, beat counter
       per carrier, block tag check, issue of beats in lane groups
     - 3
   * - Mask memory
     - ``duc_mask_memory``
     - Two mask SRAMs, coefficient fetch, mask writes
     - 2
   * - Mask lane (x ``LANES``)
     - ``duc_mask_lane``
     - Bin times coefficient, rounding and saturation, I and Q
     - 3
   * - Bin mapper
     - ``duc_bin_mapper``
     - Bin index, signed frequency, position, word, bank and row of each slot
     - 3, beside the lanes
   * - Bank scheduler
     - ``duc_bank_scheduler``
     - Beat assembly, block boundaries, one bin per bank per cycle in beat order
     - 1 to 2
   * - Accumulation bank (x8)
     - ``duc_accumulation_bank``
     - Update queue, read-modify-write with forwarding, readout priority,
       pending-clear map, clears
     - 3
   * - Buffer control
     - ``duc_buffer_control``
     - Fill state, release of both paths, swap, reset clear
     -
   * - Readout
     - ``duc_readout``
     - East request registers, block ready, read data convergence, east output registers
     - 5
   * - Discard gate
     - ``duc_discard_gate``
     - Drops the first 256 samples of each block and path
     - 2
   * - AXI slave
     - ``duc_axi_slave``
     - AXI4-Lite protocol on ``aclk``
     -
   * - Registers
     - ``duc_registers``
     - Register file, carrier table, counters, mask write staging, on ``clk``
     -
   * - Wrappers
     - ``duc_sram_256x64``, ``duc_clock_gate``, ``duc_reset_sync``,
       ``duc_reset_level_sync``
     - SRAM, integrated clock gate, reset synchronizers that assert at once
       or at an edge
     -

``LANES`` sets the size. It may be 2, 3 or 4. A beat is issued in
``GROUPS = ceil(8/LANES)`` lane groups on consecutive cycles, group ``g``
holding slots ``g*LANES`` to ``g*LANES + LANES - 1`` (slots past 7 are
empty). The built design has ``LANES = 3``. The first synthesis with four
lanes counted 74,044 cells, above the planned 50,000, and two lanes would
have come nearest, but they take four cycles a beat and missed real time on
the sustained workload (1,728 cycles a block). Three lanes are the fewest
that keep it (runs/lanes.rst). The design is therefore planned at about
66,000 synthesized and 62,000 placed cells.

Number formats
--------------

A bin or sample is 16-bit I and 16-bit Q in two's complement, I in the low
half. A coefficient is Q1.15. The masked value of ``x`` is
``(x*c + 2^14) >> 15``, an arithmetic shift, saturated to 16 bits. The only
product that saturates is -32768 times -32768. Sums in the banks are 16-bit
saturating adds on I and Q separately.

Placement of bins
-----------------

The FFT emits bins in bit-reversed order. Slot ``j`` of beat ``b`` of an
N-point carrier holds ``k = k0 + bitrev3(j)*N/8``, where ``k0`` is ``b``
reversed over ``log2(N/8)`` bits. The signed frequency is ``ks = k`` for
``k < N/2`` and ``k - N`` otherwise, and the position is
``p = (4*OFFSET + ks) mod 1024``. The word is ``w = p >> 1``, and ``p[0]``
selects the half.

The eight positions of a beat are ``base + s*N/8`` for ``s = -4 .. 3``, all
of one parity, so the eight words form a progression of stride ``N/16``
(8, 16, 32 or 64 words). A plain ``w mod 8`` bank puts the whole beat in one
bank. The bank is therefore

``bank = w[2:0] ^ w[5:3] ^ w[8:6]``, ``row = w[8:3]``.

The reference model enumerates every size, offset and beat (every case there
is) and counts the bins of a beat in each bank (see Bank conflicts below).
The result is at most two bins per bank for N = 128 to 512 and one for
N = 1,024. The scheduler therefore needs at most two cycles per beat.

Pipeline
--------

Intake
~~~~~~

The west port register takes ``cb_data``, ``cb_carrier`` and ``cb_block``
at every transfer. ``cb_ready`` comes from a register and is high while the
two-entry skid buffer behind the port register has room for every beat that
may still arrive. In the second stage the intake reads the carrier table,
judges the tag as :doc:`interface` states, counts the carrier's beat and
marks the beat with ``keep`` (accepted), ``start`` (opens a block) and
``end`` (completes a block, or carries a close). A dropped beat goes no
further unless it opens a block, in which case it goes on with ``keep`` low
so that the boundary reaches the scheduler. A ``CONTROL.CLOSE`` becomes a
beat with ``keep`` low and ``end`` high, judged in the next free judging
cycle and issued in an issue slot of its own. Every field that later stages
need (path, size, offset, beat index, mask address) travels with the beat,
so the table may change as soon as the last beat of a carrier has passed the
second stage.

The third stage issues beats. It holds a credit count, one for each beat that
the scheduler's beat buffer can still take, and issues a beat only with a
credit. A returned credit can be spent in the cycle in which it arrives. An
issue is a mask fetch (``fetch_valid``) in cycle ``c`` followed by the lane
groups in cycles ``c+2`` to ``c+1+GROUPS``, with the tags on group 0. The
next fetch comes no earlier than ``c+GROUPS``, so the lanes never stall.

Mask memory and lanes
~~~~~~~~~~~~~~~~~~~~~

The fetch presents the mask address to both SRAMs in cycle ``c``. The read
data is registered at the end of ``c+1`` in the coefficient register, which
lies in the channel between the two mask SRAMs, and holds the beat's eight
coefficients for its groups. A mask write takes the SRAM port in a cycle with
no fetch.

Each lane registers its bin and coefficient, multiplies, and registers the
rounded and saturated result: three cycles from group input to
``masked_bins``. The coefficient is Booth-recoded ahead of the operand
register, and the product register holds the partial-product sum in
carry-save form, so the final add joins the rounding and saturation in the
last stage. A plain multiplier between two registers missed the period by
about 540 ps at the slow corner. The mapper takes the same three cycles for
the tags and presents, with the last group of each beat, the bank, row and
half of all eight slots.

Bank scheduler
~~~~~~~~~~~~~~

The scheduler collects the groups of a beat into its beat buffer, which has
four entries (the credits). Three of them are waiting entries, and the fourth
is the head register that the bins are handed out from. All tags are taken
from the last group. From the head beat it hands at most one bin to each
bank per cycle. The first cycle takes the lowest slot for each bank, and the
second cycle the rest. A bin waits while its bank's queue is full. Beats
leave the buffer in order.

The scheduler also carries the block boundaries to buffer control, whose
fill state is ``EMPTY``, ``OPEN`` or ``ENDED``:

* A head beat with ``start`` waits while the state is ``ENDED``. In ``OPEN``
  it ends the open block (state ``ENDED``) and waits. In ``EMPTY`` it opens
  the block (state ``OPEN``) and its bins go to the queues.
* After the last bin of a beat with ``end`` has been queued, the state becomes
  ``ENDED``. A close beat (``keep`` low) does this at once.

Accumulation bank
~~~~~~~~~~~~~~~~~

Each bank holds one ``fakeram_256x64`` with the address
``{path, buffer, row[5:0]}``, the buffer being ``fill_select`` for updates and
its inverse for readout and clears. Every port cycle is one of, in this
priority:

#. ``sweep``: the reset clear, a write of zero to ``sweep_address``.
#. ``read``: a readout read from the east request register.
#. ``writeback``: the oldest merged update in the write queue.
#. ``clear``: a write of zero to the lowest marked word of the read buffer.
#. ``update read``: the head of the update queue, if the write queue is empty
   and no clear is waiting.

An update is read in cycle ``e``. The SRAM data is registered at ``e+1``
(the bank's read register, shared with readout, since each cycle has at most
one read). In the cycle after ``e+1`` the merge adds the bin into its half and
the result enters the three-entry write queue at ``e+2``. It is written at the
first writeback cycle from ``e+3`` on. An update read waits for an empty
write queue, but a merged word enters the queue only two cycles after its
read, so with readout idle updates run as three reads and three writes, two
port cycles an update, with at most three between read and write. The
forwarding choice is made when the read register loads, so the merge itself
has no address compare, and the bin is shifted into its half before the add.

Forwarding: the merge takes, in place of the read register, the youngest
write-queue entry for the same word, or else the word written by a writeback
at ``e+1``. Every update that was read before ``e`` and written after ``e`` is
one of these, so the merge always sees the latest value. No other stall or
bypass exists. The bins of one beat never share a word, and updates of one
word leave the bank in queue order, which is beat order.

A readout read of word ``(path, row)`` sets that word's bit in the bank's
pending-clear map, 64 rows for each path. If the bit was already set, the
read register takes zero instead of the SRAM data. A clear writes zero to the
lowest marked word and resets its bit. The next clear is found from the
registered map, so a bank clears at most every other cycle, and after 64
reads in a row to one bank its clears take about 128 cycles. No clear is
waiting in the cycle after a clear or after a read that marks a word, so an
update read can take that cycle, and updates go on while words are still
marked. They write only the fill buffer and the clears only the read buffer,
so the data does not depend on that order. ``busy`` is high while the queue or
the pipeline holds an update, and ``pending[P]`` while a bit of path P is
set. Both come from registers, and ``busy`` is loaded from the queue's next
state, so it includes a bin queued in the same cycle.

Buffer control and readout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The east request register (stage 1) takes every request. The readout decodes
the bank and row, and in stage 2 the bank reads the SRAM. Stage 3 is the
bank's read register, stage 4 the convergence register that selects one of
the eight banks (zero for a request that was not served), and stage 5 the
east output register. A request sampled at edge ``t`` is therefore sampled by
the engine at ``t+5``.

The readout counts requests of each path since the swap. ``ifft_block_ready``
comes from east registers, and bit P is cleared directly by the 512th request
of path P (the compare with 511 is prepared a cycle ahead). ``path_done[P]``
rises with it.

Buffer control releases path P when ``path_done[P]`` has been high for four
cycles and no bank reports ``pending[P]``. The four cycles cover the 512th
read's trip from the request register to its bit in the map and the bank's
registered flags, so that a last read still on its way cannot release the
path early. It swaps when the fill state is ``ENDED``, both paths are
released, and no bank has been ``busy`` for two cycles. ``close_block``
pulses in the cycle in which the last bin is queued, and ``busy`` already
includes that bin at the next edge, so the last bin of a block is always
seen before the swap. (A ``busy`` flag that lagged its queue by a cycle would
need the idle cycles to be counted only in ``ENDED``.) The buffers exchange
at the swap edge, and the ``swap`` pulse to the readout follows a cycle
later. At the swap ``fill_select`` inverts, the fill state becomes
``EMPTY``, the request counts restart and both ``ifft_block_ready`` bits
rise.

After ``rst_n`` buffer control runs the sweep: 256 cycles of zero writes to
every address of all eight banks. Both paths then count as released and the
fill state is ``EMPTY``. ``bank_ready`` rises when the sweep ends, and until
then the intake holds ``cb_ready`` low and the readout ignores requests.

Discard gate
~~~~~~~~~~~~

An input register at the east edge and an output register at the north-east
corner, with a beat counter for each path between them.

Registers and AXI slave
~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave runs on ``aclk`` and the register file on ``clk``. Because the
two clocks are synchronous, the hand-off is a toggle handshake between plain
registers, timed as ordinary paths, and neither side needs a synchronizer.
The slave sets the request fields and inverts ``request_toggle``. The
register file sees the change one or two ``clk`` cycles later, does the
access and inverts ``response_toggle`` with the response fields held.

The slave loads the request fields in every ``IDLE`` cycle and holds them
from the edge at which it raises its readies, where AXI has the channel
stable. The handshake edge then samples only the valids. A master may drop
its valids and clear its address, data and strobe at the assertion of
``aresetn``, at any phase, and the registers that sample the valids at that
edge can split. The fields are already whole, so the register file gets
either the transfer that was offered or no request.

Each side tells the other that it is out of reset: ``slave_ready`` from the
slave and ``register_ready`` from the register file (the latter follows
``bank_ready`` one ``clk`` cycle later and is held low while the register
file is in reset). Each side reads
the other's registers in the same cycle as its own next state, so each side
takes its reset at an edge of its own clock, the same edge for all its
registers. A reset that fell between edges would reach some of them before
an edge and others after it. While
``slave_ready`` is low the register file copies the request toggle, so that
a stale toggle is never taken for a request, and holds the response toggle
equal to it. While ``register_ready`` is low the slave accepts nothing, and
a transfer that it is waiting on completes with SLVERR.

Memories
--------

All ten memories are ``fakeram_256x64`` (16.72 um x 42.0 um, pins on one side
on M4). Its Liberty is typical only, so every timing and power figure that
rests on it is an estimate, and sign-off derates it by 10%. Its
clock-to-output is 218 ps, its setup and hold 50 ps.

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Address
     - Content
   * - Accumulation bank
     - 8
     - ``{path, buffer, row[5:0]}``
     - Two bins a word, position ``2w`` in bits 31:0. Each bank holds 64 words
       of each of the four 512-word buffers
   * - Mask
     - 2
     - mask word
     - Four coefficients a word, slot ``4s + i`` of memory ``s`` in bits
       ``16i+15:16i``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - Everything but the AXI slave
   * - ``aclk``
     - ``aclk``
     - 2.0 ns
     - AXI slave

``aclk`` is ``clk`` divided by two outside the block, with rising edges
aligned at the pins. Both are created at their ports and timed together as
one synchronous system, with 30 ps of setup and 10 ps of hold uncertainty and
5% OCV. A path between them has one ``clk`` period, because every rising edge
of ``aclk`` meets one of ``clk``. The skew that the chip may leave between
the two pins is bounded in :doc:`integration` and entered in the constraints
as source latency of ``aclk``.

Clock gates are the kit's ICG behind ``duc_clock_gate``, on wide registers
that load on an enable: the intake's port, head, judged and issued registers,
the coefficient register, the lanes' operand registers, the beat buffer, the
bank queues and the carrier table. Their test enable is ``scan_en``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
asserts asynchronously and is released through a two-stage synchronizer.
All other flip-flops have a synchronous reset from the synchronizer's output,
because no ASAP7 scan flip-flop has an asynchronous reset. Each unit of the
``clk`` domain takes its reset from a local ``duc_reset_sync`` that is fed by
the central one. The local copy asserts with it at once and releases two
edges after it, the same edge for every unit, so the synchronous reset and
the handshake gates are driven from a register near the unit instead of one
register across the die. The datapath's handshake outputs are gated by the
synchronizer output, which falls as soon as the reset asserts, so no port
completes a transfer in the first cycle of a reset.

The register file and the AXI slave are the exception. Their synchronizers
are ``duc_reset_level_sync``, whose two stages sample the reset, so it
asserts and releases at an edge: the slave's views of ``aresetn`` and of
``rst_n`` on ``aclk``, and the register file's copy on ``clk``, which
samples the slave's view of ``rst_n``. The slave's readies close at the
second ``aclk`` edge at which either reset is low. The register file enters
reset at the third ``clk`` edge after that, so no transfer is accepted while
it is in reset, and a transfer accepted at the closing edge reaches it
first. The slave answers SLVERR to every transfer accepted from the first
``aclk`` edge at which ``rst_n`` is low, because ``register_ready`` follows
the datapath's reset. Its response valids fall at once with the ``aresetn``
pin, because AXI wants them low throughout the reset. The register file runs
five or six ``clk`` cycles longer than the datapath after ``rst_n`` asserts,
and leaves reset one or two cycles after it. A register write that it
completes in those cycles is cleared by the reset, and a mask word that it
commits in them stays in the memory.

Minimum lengths. ``rst_n`` must be low for four ``clk`` cycles. That covers
the synchronizer's two stages, two ``aclk`` edges for the slave's view of
it, and the synchronous clear of every register,
and it is more than the one ``clk`` cycle that the register file needs to
see ``slave_ready`` fall. The block then stays in reset for the 256-cycle
sweep, so a reset of the ``clk`` domain lasts at least 264 cycles from the
assertion to ``STATUS.READY``: two for the central synchronizer, two for each
unit's local copy of it, and the sweep. ``STATUS.READY`` and ``cb_ready``
rise at most 266 cycles after ``rst_n`` is first sampled high.

``aresetn`` must be low for four ``aclk`` cycles (eight ``clk`` cycles),
which covers its synchronizer and lets the register file see
``slave_ready`` low.

What each reset alone does, and what is kept, is in :doc:`interface`.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Clocks
     - Held
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk`` 1.0 ns, ``aclk`` 2.0 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - both 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

The flip-flops are mapped to plain cells in synthesis and swapped for
``SDFH`` scan cells after the floorplan. The chains are stitched by location
after global placement: chains 0 to 6 take the ``clk`` registers and chain 7
the ``aclk`` registers, so no chain mixes clocks. The synchronizer stages
are left off the chains.

Real-time budget
----------------

A block lasts 1,562.5 cycles (768 samples at 491.52 Msps). The table counts
a load of 2,048 bins a block, both paths' bands filled by sixteen carriers of
N = 128.

.. list-table::
   :header-rows: 1

   * - Resource
     - Work per block
     - Cycles
     - Share of 1,562.5
   * - Lanes (3)
     - 256 beats, 3 cycles each
     - 768
     - 49%
   * - Each bank port
     - 256 updates x 2, 128 reads, 128 clears
     - 768
     - 49%
   * - East request port
     - 1,024 requests
     - 1,024
     - 66%
   * - Sample return
     - 1,024 beats
     - 1,024
     - 66%

The engine's 1,024 requests at one a cycle set the swap interval, which is
1,032 or 1,033 cycles with the readout pipeline and the release (see Queue
depth). The bank ports alone would allow about 5,200 bins a block.

Sixteen carriers that fill both bands exactly must all be N = 128, so a
workload of mixed sizes needs more bins. The testbench's sustained workload
therefore puts one carrier of 512, one of 256 and six of 128 on each path,
interleaved by beat within each block. The 512 and 256 carriers overlap the
others, which gives 3,072 bins a block, half as much again as the table
above. With three lanes it measures 1,156.7 cycles a block on the RTL. It
prints ``FIGURE block_cycles N``, the mean interval between swaps
over at least eight steady-state blocks, and fails above 1,562.5.

Reference model
---------------

``model/duc_model.py`` models in Python what :doc:`interface` specifies at the
ports and registers: the masked product, the bin order and placement,
saturating sums in bus order, the block order rules and their counters, the
readout with its pending-clear map, the swap and the discard gate. It works on
transactions, so clears and bank writes take no time and a swap comes as soon
as its conditions hold. Values and counts are exact, and cycles are not
modelled.

Run ``make model-check`` after you change the model or the vectors. It checks
the model against cases worked by hand from this specification (bin 64 of an
N = 128 carrier at offset 0 lands at position 960, word 480, bank 3) and fails
if ``tests/cases`` differs from what the model writes.

Test vectors
~~~~~~~~~~~~

``make vectors`` rewrites ``tests/cases``. Every file starts with a comment
line that names the command, followed by one hexadecimal value a line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``tone_n128.hex``, ``tone_n1024.hex``
     - N
     - Bins in bus order, line ``8b + j`` holding slot ``j`` of beat ``b`` as ``{Q, I}``
   * - ``tone_n128_expect.hex``, ``tone_n1024_expect.hex``
     - 512
     - Read buffer words 0 to 511 of path 0 after the block
   * - ``mix_carriers.hex``
     - 17
     - ``CARRIER[0]`` to ``CARRIER[15]``, then ``ENABLE``
   * - ``mix_mask.hex``
     - 512
     - Words 0 to 255 of mask memory 0, then of memory 1
   * - ``mix_beats.hex``
     - 290
     - Beats in bus order as ``{cb_carrier, cb_data}``
   * - ``mix_expect.hex``
     - 1,024
     - Read buffer words 0 to 511 of path 0, then of path 1

A tone block is carrier 0 on path 0 with OFFSET = 32, MASK_BASE = 0 and every
coefficient 0x6000. The tone, at 9.3 cycles a block for N = 128 and -151.4 for
N = 1,024, leaks into every bin, and no product or sum saturates. The mix block
carries six carriers of all four sizes on both paths under one tag. Three of
them overlap on path 0, and at positions 761, 790, 803 and 850 the result
depends on bus order because the sum saturates on the way. Mask addresses and
positions wrap, and one bin is -32768 against a coefficient of -1.0. The block
also holds a beat of the disabled carrier 7 and a 17th beat of carrier 14, so
``INACTIVE`` and ``BEYOND`` read 1 after it and no other counter counts.

Bank conflicts
~~~~~~~~~~~~~~

``make model-banks`` counts the bins that every beat of every size and offset
puts in each bank. It fails above two bins in a bank, or one for N = 1,024.
With ``--bank-function=modulo`` (a plain ``w mod 8``) every beat puts all
eight bins in one bank and the run fails.

.. list-table::
   :header-rows: 1

   * - N
     - Beats
     - One bin a bank
     - Two bins in a bank
     - Most in one bank
   * - 128
     - 4,096
     - 1,408
     - 2,688
     - 2
   * - 256
     - 8,192
     - 3,072
     - 5,120
     - 2
   * - 512
     - 16,384
     - 8,192
     - 8,192
     - 2
   * - 1,024
     - 32,768
     - 32,768
     - 0
     - 1

Queue depth
~~~~~~~~~~~

``make model-queue`` runs a cycle model of the intake's credits, the lane
latency, the scheduler, the eight banks, buffer control and the readout,
written register for register from the RTL. Each bank follows the port
priority above. It reads an update only with an empty write queue and no
clear waiting, finds each clear from the registered pending-clear map, and
counts a bin queued in the same cycle in ``busy``. The load is 16 carriers of
N = 128 (OFFSET 0, 32 to 224 on each path, beats sent round-robin) through
three lanes. The source is never idle, and the engine reads both paths at one
request a cycle, starting in the cycle after it sees ``ifft_block_ready``
rise, as the testbench's engine does. Each engine order runs with the built
queues of eight entries and with no limit, and the run fails if a mean swap
interval exceeds 1,562.5 cycles.

``make model-queue-bench`` runs the same model on the carrier table of the
testbench's sustained workload instead. That is one carrier of 512, one of
256 and six of 128 on each path, 3,072 bins a block, with beats interleaved
at random as the testbench does but in a sequence of the model's own. It
fails on the same limit, and ``make model`` runs it.

.. list-table::
   :header-rows: 1

   * - Load
     - Engine order
     - Swap interval
     - Fill with eight entries
     - Deepest queue without a limit
   * - Band, 2,048 bins
     - Path 0, then path 1
     - 1,032
     - 765
     - 3
   * - Band, 2,048 bins
     - Paths alternating
     - 1,033
     - 765
     - 5
   * - Band, 2,048 bins
     - The 64 words of bank 0 in each path first
     - 1,032
     - 911
     - 58 (bank 0)
   * - Testbench, 3,072 bins
     - Path 0, then path 1
     - 1,156.5
     - 1,148
     - 5
   * - Testbench, 3,072 bins
     - Paths alternating
     - 1,156.5
     - 1,148
     - 6
   * - Testbench, 3,072 bins
     - The 64 words of bank 0 in each path first
     - 1,301.4
     - 1,293
     - 58 (bank 0)

With the band load the block fills before the engine's 1,024 requests are
done, so the engine sets the swap interval. The requests, the readout
pipeline, the release and the swap take 1,032 or 1,033 cycles, depending on
how many clears are left in the last bank that was read. Three lanes bring a
bank one bin every three cycles on average, and a bank can update one every
two, so with the engine reading in word order no queue holds more than five
bins and the source keeps its full rate. A block fills in 765 cycles, slightly
under the 768 of 256 beats at three cycles, because the beats that waited in
the beat buffer at the block boundary leave it in consecutive cycles. The
four credits cover the loop from an issue to the head of the beat buffer and
back, about ten cycles, so they never hold the source back.

When the engine reads the 64 words of bank 0 in each path first, bank 0 gives
its port to 128 reads in a row and then to their clears, which come at most
every other cycle. Its queue fills, the head beat waits on it, and the fill
stretches to 911 cycles. That is still within the engine's requests, so the
interval does not change. Without a limit the queue would reach 58 entries.

The testbench's sustained workload measures 1,156.7 cycles a block on the RTL,
but its load is not the band load above. It carries half as many bins again,
and its 384 beats at three cycles (1,152 cycles) make it bound by the lanes
rather than by the engine, so its figure is longer than the 1,032 cycles of
the band load. On its own sequence of that carrier table the model gives
1,156.5 cycles in both word orders. Reading bank 0's words first, which the
sustained workload does not do, raises the interval to 1,301.4 cycles, still
within real time.

To see the limit fail, run ``python3 model/queue_depth.py --slow-bank 6``.
Bank 0 then starts an update read at most once every six cycles, its 256
updates no longer fit beside the readout, and intervals of 1,599 to 1,706
cycles fail the run. The testbench's load fails in the same way with
``make model-queue-bench QUEUE_OPTIONS="--slow-bank 6"``, at intervals of
2,367 to 2,474 cycles.

``make model-queue-rtl`` checks the model against the RTL on the workload's
own beats. It builds the testbench in Verilator under a probe
(``tests/queue_depth/queue_probe.sv``) and runs ``+test=workload``
unchanged. The probe records every accepted beat, the opening and end of each
block, each swap, and the deepest entry count of each bank's update queue in
each block, read by hierarchical reference. ``model/queue_crosscheck.py``
then replays the recorded beats in the model with three lanes, queues of
eight and the paths read alternately, as the workload reads them. Every swap
interval, every fill, every bank's deepest queue in every block and the mean
interval over the workload's steady blocks must agree exactly. The target
also fails if the workload itself fails. It takes about two minutes, nearly
all of it in the Verilator build, so ``make model`` does not run it.

.. list-table:: Model against the RTL, sustained workload, 16 blocks
   :header-rows: 1

   * - Figure
     - RTL
     - Model
   * - Swap interval, blocks 1 to 15
     - 1,156 to 1,158
     - the same, block for block
   * - Mean swap interval, 12 steady blocks
     - 1,156.7
     - 1,156.7
   * - Fill
     - 1,148 to 1,150
     - the same, block for block
   * - Deepest queue
     - 6 (bank 2, block 14)
     - the same, bank for bank and block for block

The check covers only what this workload does. The lanes set its pace, the
paths are read alternately and no queue fills, so a full queue holding the
head beat back, and the bank-burst order that causes it, are shown by the
model alone. To see the check fail, replay the same record in a slowed model
with ``python3 model/queue_crosscheck.py --record FILE --slow-bank 3``, where
``FILE`` is ``model/queue_probe/record.txt`` in the build folder. Every
block then differs.

The model keeps counts rather than words, because no address compare stalls
the bank pipeline. It takes the intake's port and judging stages as always
full, which a source that is never idle ensures, and it measures only after
three blocks, so the start-up after the reset sweep is approximate.
