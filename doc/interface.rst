Interface
=========

``danube_duc`` behaves at its ports and registers as stated here, fully
enough for a testbench written from this page alone to check the block.
Times are counted in rising edges of ``clk`` unless ``aclk`` is named.
"Sampled at edge t" means the value that a register clocked by that edge
takes in.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.0 GHz
   * - ``aclk``
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, ``clk`` divided by two outside the block, rising
       edges aligned with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Reset of the ``clk`` domain, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - south
     - Reset of the ``aclk`` domain, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan test, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 1 during scan shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - both
     - south
     - Scan chains. Chains 0 to 6 hold ``clk`` registers, chain 7 the
       ``aclk`` registers
   * - ``cb_valid``, ``cb_ready``
     - in, out
     - 1
     - ``clk``
     - west
     - Carrier bus handshake
   * - ``cb_data``
     - in
     - 256
     - ``clk``
     - west
     - Eight bins. Slot ``j`` is ``cb_data[32j+31:32j]``, I in the low 16
       bits and Q in the high 16 bits
   * - ``cb_carrier``
     - in
     - 4
     - ``clk``
     - west
     - Carrier of the beat
   * - ``cb_block``
     - in
     - 4
     - ``clk``
     - west
     - Block tag of the beat
   * - ``ifft_rd_req``, ``ifft_rd_path``, ``ifft_rd_addr``
     - in
     - 1, 1, 9
     - ``clk``
     - east
     - Read request for word ``ifft_rd_addr`` of path ``ifft_rd_path``
   * - ``ifft_rd_data``, ``ifft_rd_data_valid``
     - out
     - 64, 1
     - ``clk``
     - east
     - Read response
   * - ``ifft_block_ready``
     - out
     - 2
     - ``clk``
     - east
     - Bit P is high while the read buffer of path P may be read
   * - ``ifft_smp_valid``, ``ifft_smp_path``, ``ifft_smp_first``, ``ifft_smp_data``
     - in
     - 1, 1, 1, 64
     - ``clk``
     - east
     - Time samples returned by the IFFT engine, two a beat
   * - ``smp_valid``, ``smp_path``, ``smp_first``, ``smp_data``
     - out
     - 1, 1, 1, 64
     - ``clk``
     - north
     - Time samples to the crest-reduction block, two a beat
   * - ``axi_*``
     - both
     -
     - ``aclk``
     - south
     - AXI4-Lite slave, 13-bit addresses, 32-bit data, no PROT signals
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - south
     - Interrupt, active high, level

A sample or bin is a pair of 16-bit two's complement numbers, I in bits 15:0
and Q in bits 31:16. On the 64-bit buses the earlier sample, or the bin at
the even position, is in bits 31:0.

Carrier bus
-----------

A beat is transferred at each rising edge of ``clk`` at which ``cb_valid``
and ``cb_ready`` are both high. ``cb_ready`` comes from a register and never
depends on ``cb_valid`` in the same cycle. While ``cb_valid`` is high and
``cb_ready`` low, the source must hold the beat. The block can take two beats
on consecutive cycles, and at most one beat every ``ceil(8/LANES)`` cycles
(three with the three lanes built) when sustained. A beat that puts
two bins in one bank, and a full bank queue, slow the sustained rate.

A beat carries eight bins of carrier ``cb_carrier`` in the bit-reversed order
in which the FFT emits them. Beat ``b`` of an N-point carrier holds, in slot
``j``, the bin ``k = bitrev(8b + j)`` reversed over ``log2(N)`` bits. For
N = 128, beat 0 holds bins 0, 64, 32, 96, 16, 80, 48 and 112 in slots 0 to 7.
Each carrier's beats arrive in beat order, 0 to N/8 - 1.

Block order
~~~~~~~~~~~

The source sends every beat of block ``t``, for both paths, before any beat of
block ``t+1``. Within a block the beats of different carriers may interleave
freely. The tag ``cb_block`` is the same on every beat of a block and differs
from the tags of the two blocks before it, which a count modulo 16 satisfies.
Its value has no other meaning. With only two tags in turn, a block that
follows an incomplete one would be judged late.

The intake keeps two tags: that of the open block, if one is open, and that
of the block that ended last. Both are empty after reset. Each transferred
beat is judged in transfer order, two cycles after its transfer if the intake
is not held back, and otherwise once the beats ahead of it have moved on. The
first rule in this table that applies decides.

.. list-table:: Tag rules
   :header-rows: 1

   * - Rule
     - Condition
     - Outcome
   * - 1
     - No block is open and no tag is held (after a reset)
     - The beat opens a block with its tag
   * - 2
     - The beat has the tag of the last block, while another block is open
       or while no block is open
     - The beat is late. It is dropped and counted in ``LATE``
   * - 3
     - No block is open and the tag differs from the last one
     - The beat opens a block
   * - 4
     - A block is open and the tag differs from the open block's
     - The open block is closed as it stands and counted in
       ``EARLY_CLOSE``, and the beat opens the next block
   * - 5
     - Any other beat
     - The beat belongs to the open block

When a block opens, every carrier whose ``ENABLE`` bit is set becomes active
for that block, and every other carrier inactive. Within the block a beat of
an inactive carrier is dropped and counted in ``INACTIVE``, and a beat beyond
a carrier's N/8 is dropped and counted in ``BEYOND``. The other beats are
accepted. When every active carrier has delivered its N/8 beats, the block is
complete and ends, and no block is open until the next beat with a new tag.
A tag older than the last block's is not recognised, so such a beat opens a
block by rule 3 or 4. A block with no active carrier never completes. It ends
when the next block opens, in which case it counts in ``EARLY_CLOSE`` like
any block that ends before it is complete, or when software writes
``CONTROL.CLOSE``.

A beat that opens a block waits inside the block until the previous block has
been handed to the IFFT engine (swapped). ``cb_ready`` falls while it waits.
This holds even when the beat itself is dropped, so that every block, empty
or not, reaches the engine exactly once.

Accumulation
~~~~~~~~~~~~

Each accepted beat is masked and added into the fill buffer of its carrier's
path. For slot ``j`` of beat ``b``:

* The coefficient ``c`` is 16-bit Q1.15, taken from mask word
  ``(MASK_BASE + b) mod 256``. Slots 0 to 3 use mask memory 0, bits
  ``16j+15:16j``. Slots 4 to 7 use mask memory 1, bits ``16(j-4)+15:16(j-4)``.
* I and Q are each multiplied by ``c``. The product ``(x*c + 2^14) >> 15``
  (arithmetic shift) is saturated to -32768 to 32767.
* The bin index ``k`` is as above, its signed frequency ``ks`` is ``k`` for
  ``k < N/2`` and ``k - N`` otherwise, and its position is
  ``p = (4*OFFSET + ks) mod 1024``.
* The masked bin is added to position ``p`` of the path's fill buffer, I and Q
  separately, each sum saturated to -32768 to 32767.

Updates to one position take effect in the order in which their beats were
transferred on the bus. Because sums saturate, this order can matter. Two
carriers may cover the same positions, and their bins then add.

IFFT link
---------

Readout
~~~~~~~

Each path has a read buffer of 512 words. Word ``w`` holds position ``2w`` in
bits 31:0 and position ``2w+1`` in bits 63:32. The engine reads with
``ifft_rd_req``, ``ifft_rd_path`` and ``ifft_rd_addr``, at most one request a
cycle, with no handshake. A request sampled at edge ``t`` is answered by
``ifft_rd_data_valid`` and ``ifft_rd_data``, sampled by the engine at edge
``t+5``. This latency is exact, whatever the other traffic, and the responses
come in request order.

* The first read of a word returns its sum and marks it for clearing. The
  block writes zero to it in a later free cycle.
* Every later read of that word before the next swap returns zero.
* A word that the engine does not read keeps its sum, and the buffer is
  filled on top of it two blocks later.
* A request to path P sampled while ``ifft_block_ready[P]`` is low (sampled at
  the same edge) is answered like any other, with ``ifft_rd_data_valid`` high
  and zero data, touches no word and is counted in ``RD_ERROR``.

Block ready and swap
~~~~~~~~~~~~~~~~~~~~

After reset both bits of ``ifft_block_ready`` are low. At a swap the fill and
read buffers of both paths exchange, and both bits go high at the same edge.
Bit P goes low at the edge that samples the 512th request to path P since the
swap, so it reads low from the next edge on. It stays low until the next swap,
which comes at least one cycle later.

A swap takes place when all of these hold:

* the block in the fill buffer has ended (complete, closed by the next block,
  or closed by ``CONTROL.CLOSE``),
* every update of that block has been written,
* each path has had 512 requests since the last swap, the last of them has
  reached its bank, and every word that they marked has been cleared.

After reset both buffers are empty and count as read, so the first block
swaps as soon as it has ended and its updates are written. The engine must
read both paths every block.

Returned samples
~~~~~~~~~~~~~~~~

The engine returns 1,024 samples for each block and path as 512 beats of two
samples, at most one beat a cycle, with ``ifft_smp_first`` high on the first
beat of a block of that path. There is no handshake. The beats of the two
paths may interleave.

Sample output
-------------

The discard gate counts the beats of each path from ``ifft_smp_first``. It
drops beats 0 to 127 (samples 0 to 255) and passes beats 128 to 511 (samples
256 to 1,023) to the ``smp_`` port, unchanged and in order, two cycles later
(a beat sampled at edge ``t`` appears sampled at edge ``t+2``). ``smp_first`` is
high on beat 128. Beats after beat 511 without a new ``ifft_smp_first``, and
beats before the first ``ifft_smp_first`` after reset, are dropped. There is
no handshake.

AXI4-Lite
---------

The slave takes one transfer at a time. It takes a write's address and data
at the same edge. A write address that was already waiting at the previous
edge, with or without its data, goes ahead of a waiting read address. After
``rst_n``, a read and a write that wait together for the slave to accept
again are taken in either order. Each
response, read or write, sets both ``axi_bresp`` and ``axi_rresp`` to its
code and ``axi_rdata`` to its read data (zero for a write), and they hold
these values until the next response (zero after ``aresetn``). A write with
``axi_wstrb`` other than ``4'b1111`` changes nothing and returns SLVERR. An
address outside the map returns SLVERR.
Responses return in a few ``aclk`` cycles, and a write's effect is visible
to a read that follows its response.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4455_4302
     - Fixed identifier, the same in releases 1.2 to 1.4. Release 1.1
       reads 0x4455_4301
   * - 0x004
     - ``CONTROL``
     - W
     - 0
     - [0] ``CLOSE``: writing 1 ends the open block as it stands. Reads as 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``READY`` (the bank clear after ``rst_n`` is done), [1] ``OPEN``
       (a block is open at the intake), [3:2] ``FILL`` (fill buffer 0 empty,
       1 filling, 2 ended and waiting for the swap), [4] ``SELECT`` (buffer
       set being filled), [6:5] ``BLOCK_READY`` (as ``ifft_block_ready``),
       [7] ``CLOSE_PENDING``, [11:8] ``TAG`` (tag of the open or last block)
   * - 0x00C
     - ``ENABLE``
     - RW
     - 0
     - [15:0] carrier enables, taken when a block opens
   * - 0x010
     - ``ACTIVE``
     - RO
     - 0
     - [15:0] carriers active in the open block, 0 when no block is open
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``SWAP``: a swap took place. [1] ``ERROR``: an error counter
       counted. [2] ``SLOW``: an interval passed ``BLOCK_LIMIT`` (added in
       release 1.2)
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0] enables for ``IRQ_STATUS`` ([2] added in release 1.2). ``irq``
       is high while an enabled status bit is set
   * - 0x020
     - ``INACTIVE``
     - RO, write clears
     - 0
     - [15:0] beats of inactive carriers, saturating
   * - 0x024
     - ``BEYOND``
     - RO, write clears
     - 0
     - [15:0] beats beyond a carrier's N/8, saturating
   * - 0x028
     - ``LATE``
     - RO, write clears
     - 0
     - [15:0] late beats, saturating
   * - 0x02C
     - ``EARLY_CLOSE``
     - RO, write clears
     - 0
     - [15:0] blocks closed by the next block before they were complete,
       saturating
   * - 0x030
     - ``RD_ERROR``
     - RO, write clears
     - 0
     - [15:0] read requests to a path that was not ready, saturating
   * - 0x034
     - ``SWAPS``
     - RO
     - 0
     - [15:0] swaps since reset, wrapping
   * - 0x038
     - ``BLOCK_CYCLES``
     - RO
     - 0
     - [15:0] ``clk`` cycles between the last two swaps, saturating (added
       in release 1.2)
   * - 0x03C
     - ``BLOCK_CYCLES_MAX``
     - RO, write clears
     - 0
     - [15:0] largest ``BLOCK_CYCLES`` since ``rst_n`` or the last clear
       (added in release 1.2)
   * - 0x040
     - ``BLOCK_LIMIT``
     - RW
     - 1,563
     - [15:0] interval length above which ``IRQ_STATUS.SLOW`` is set (added
       in release 1.2)
   * - 0x044
     - ``STALL_CYCLES``
     - RO
     - 0
     - [15:0] cycles between the last two swaps in which the bus was held
       back, saturating (added in release 1.2)
   * - 0x100 + 4c
     - ``CARRIER[c]``
     - RW
     - 0
     - [0] ``PATH``, [5:4] ``SIZE`` (N = 128, 256, 512, 1,024 for 0 to 3),
       [15:8] ``OFFSET`` in units of four bins, [23:16] ``MASK_BASE``
   * - 0x1000 + 0x800s + 8w
     - ``MASK[s][w]`` low
     - W
     -
     - Staged low half of mask word ``w`` of memory ``s``
   * - 0x1004 + 0x800s + 8w
     - ``MASK[s][w]`` high
     - W
     -
     - High half. Writes the 64-bit word ``{high, staged low}``

Register rules:

* Reserved bits read as zero and ignore writes. A write to a read-only
  register (``ID``, ``STATUS``, ``ACTIVE``, ``SWAPS``, ``BLOCK_CYCLES``,
  ``STALL_CYCLES``) returns OKAY and changes nothing. ``CONTROL`` reads as zero.
* An address that is not a multiple of four returns SLVERR, and a write
  there changes nothing.
* A read answered with SLVERR returns zero.
* A write to ``CARRIER[c]`` while ``ENABLE[c]`` or ``ACTIVE[c]`` is set
  returns SLVERR and changes nothing.
* There is one staging register for both mask memories. A write to a high
  half commits whatever it holds. Write the low half first, then the high
  half of the same word.
* A mask word is written in a cycle in which the lanes do not read the mask
  memories, so a beat in flight uses the old or the new word of each memory.
  The order between a mask write and the beats around it is free. The write
  response is sent once the word is written.
* The mask memories are write-only. A read of the mask space returns SLVERR.
* Writing ``CLOSE`` while no block is open has no effect. While a close is
  pending, a further one has no effect. A pending close is judged in the next
  free judging cycle, ahead of beats already waiting in the intake, and those
  beats then count as late. A pending close is dropped when its block ends
  by completion or by a new tag first, so it never ends the next block.
* The carrier table is read when a beat is judged, and ``ENABLE`` when the
  judged beat opens a block.
* ``ENABLE`` can be written at any time. It acts when the next block opens.
* A counter and ``IRQ_STATUS.ERROR`` count a cycle after the beat or request
  is judged. Writing any value to a counter clears it, and a count in the
  same cycle is lost. ``ERROR`` is set by every error, also when the counter
  is saturated or the count is lost. An event sets its ``IRQ_STATUS`` bit even
  in the cycle of a write that clears it.

Block interval monitor
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``BLOCK_CYCLES``, ``BLOCK_CYCLES_MAX``, ``BLOCK_LIMIT``,
``STALL_CYCLES`` and ``IRQ_STATUS.SLOW``, so that software can see whether
the block keeps real time. In release 1.1 the addresses 0x038 to 0x044 are
unmapped and return SLVERR and zero.

Swap ``k`` after ``rst_n`` takes place at edge ``t(k)``, the edge at which
both bits of ``ifft_block_ready`` rise and ``SWAPS`` counts. The monitor
updates its registers at these edges:

.. list-table::
   :header-rows: 1

   * - Register
     - Value from edge ``t(k)`` on
   * - ``BLOCK_CYCLES``
     - ``t(k) - t(k-1)``, saturated at 0xFFFF. It stays 0 at the first
       swap and changes first at the second
   * - ``STALL_CYCLES``
     - The number of edges ``t`` with ``t(k-1) <= t < t(k)`` at which
       ``cb_valid`` is high and ``cb_ready`` low, saturated at 0xFFFF.
       It stays 0 at the first swap
   * - ``BLOCK_CYCLES_MAX``
     - The larger of its old value and the new ``BLOCK_CYCLES``

The interval that ends at a swap covers the same edges for both counts, so
``STALL_CYCLES`` never exceeds ``BLOCK_CYCLES``. With the source paced at
real time, swaps come 1,562 or 1,563 cycles apart whatever the block's own
margin, so ``BLOCK_CYCLES`` shows the pace of the source. ``STALL_CYCLES``
shows the margin: the cycles in which the block held the bus back.

``SLOW`` is judged on the running count, so that an engine or a source that
stops is reported even though the next swap never comes. In the interval
that starts at ``t(k)``, for any ``k >= 1``, ``IRQ_STATUS.SLOW`` is set at
the first edge ``t`` with ``t - t(k) > BLOCK_LIMIT``, taking the value that
``BLOCK_LIMIT`` holds before that edge. The edge ``t(k+1)`` itself is
included, so an interval of ``BLOCK_LIMIT + 1`` cycles sets it at its swap
and an interval of exactly ``BLOCK_LIMIT`` cycles does not. ``SLOW`` is set
at most once in each interval. Before the first swap after ``rst_n`` no
interval has started, so a block left idle after reset raises nothing. A
write that lowers ``BLOCK_LIMIT`` to a value that the running count has
already passed sets ``SLOW`` at the next edge, unless it was already set in
that interval. The running count is exact up to 65,536, so ``BLOCK_LIMIT``
= 0xFFFF sets ``SLOW`` after 65,536 cycles.

The counter rules above hold for the new registers. Writing any value to
``BLOCK_CYCLES_MAX`` clears it, and an update in the same cycle is lost.
``SLOW`` is set even in the cycle of a write that clears it. ``BLOCK_LIMIT``
takes bits 15:0 of a write, and bits 31:16 read as zero.

``rst_n`` clears every register of the monitor, sets ``BLOCK_LIMIT`` to
1,563 and forgets the swaps before it, so counting starts again at the
first swap after the reset. ``aresetn`` alone changes nothing in the
monitor, which counts on. The monitor's registers are clocked by ``clk``
on every cycle, with no clock gate.

Resets
------

``rst_n`` and ``aresetn`` assert asynchronously and are released through a
two-stage synchronizer in their own domain. Each may be asserted alone or
with the other. The AXI4-Lite slave and the register file read each other's
registers, so they take a reset only at an edge of their own clock. The
slave sees each reset through a two-stage synchronizer on ``aclk`` that also
samples the assertion. The register file takes its reset from the slave's
view of ``rst_n`` through two more stages on ``clk``, so it enters reset
only after the slave's port has closed. While ``aresetn`` is high, every
AXI4-Lite output therefore changes only at a rising edge of ``aclk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Low from the assertion
     - Afterwards
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every ``clk`` register (intake, lanes, banks' queues and pipelines,
       buffer control, readout, discard gate and the register file)
     - ``cb_ready``, ``ifft_rd_data_valid``, ``ifft_block_ready`` and
       ``smp_valid`` at once. The three ``axi_*ready`` from the second
       rising edge of ``aclk`` at which ``rst_n`` is low. The register file
       clears at the third ``clk`` edge after that ``aclk`` edge, so no
       transfer is accepted at an edge at which it is in reset
     - The block writes zero to every word of the banks in 256 cycles, then
       raises ``STATUS.READY``. No block is open and no tag is held. Both
       buffers are empty and count as read. The mask memories keep their
       contents
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - The AXI4-Lite slave, including a transfer in progress
     - ``axi_bvalid`` and ``axi_rvalid`` at once. The three ``axi_*ready``
       from the second rising edge of ``aclk`` at which ``aresetn`` is low
     - The slave is idle. The register file keeps its contents

A reset that falls within the setup window of a synchronizer's first stage
can take one more ``aclk`` edge to close the port.

The ``clk`` domain counts as in reset until ``STATUS.READY`` rises, at most
266 cycles after ``rst_n`` is first sampled high. Until then:

* ``cb_ready`` and ``ifft_block_ready`` stay low, read requests are ignored
  and return nothing, and returned samples are dropped.
* The AXI4-Lite slave accepts no transfer once its readies are low. A
  transfer that it accepted at or after the first ``aclk`` edge at which
  ``rst_n`` is low is answered with SLVERR (and zero data). One that it
  accepted before that edge and had not yet answered is answered with
  SLVERR or normally, and a normal read returns the value before the reset.
  A response already on the bus keeps its value.
* Between the assertion of ``rst_n`` and its own reset, the register file
  runs on while the datapath is in reset, and performs a transfer that the
  slave passed to it. A register write in a transfer answered with SLVERR
  may therefore have taken effect, and the reset then clears it. A mask
  word in such a transfer may already be in its memory, where it stays.
* The register file leaves reset one or two ``clk`` cycles after the
  datapath, well before ``STATUS.READY`` rises.

After ``aresetn`` alone the register file and the datapath run on. A transfer
that the slave had passed to the register file before its readies closed
completes there, but its response is lost. A master that holds a valid
high after the assertion can still have that transfer accepted. The slave
takes a transfer's address, data and strobe at the edge at which it raises
its readies, not at the handshake, so a master that drops its valids and
clears its channel at the assertion of ``aresetn``, at any phase, leaves
either the whole transfer that it offered or none. The register file
performs each transfer at most once, and nothing that was not offered
whole. The first transfer after the reset is served normally.

Releases 1.1 to 1.3 close the slave's port at once with either reset, and
their slave can then take one edge of an assertion partly before and partly
after it (:doc:`design_review`, row T1).

Scan
----

With ``test_mode`` high, both resets reach the registers straight from their
pins. With ``scan_en`` high, every scan register shifts from ``scan_in[i]``
towards ``scan_out[i]`` on its clock, and the clock gates pass the clock. The
flip-flops of the scan cells have only an inverted output, so a chain's
output may be the inverse of the pattern shifted in, depending on the number
of inversions in the chain. Shifting destroys the memory contents. After scan
test, assert ``rst_n``, wait for ``STATUS.READY``, and load the mask memories
and the carrier table again.
