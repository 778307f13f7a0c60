Protocol models
===============

The block's memory protocol is the set of rules that decide which buffer a
bin, a read or a clear may touch, and when the buffers swap: the block
markers and fill state of the bank scheduler, the release and swap of buffer
control, and the readout, pending-clear map and clears of each accumulation
bank (:doc:`plan`, sections Bank scheduler, Accumulation bank, and Buffer
control and readout, and :doc:`interface`, sections Block order and IFFT
link). Two Murphi models check these rules at the smallest size at which
requests collide:

* ``protocol/block_messages.m`` holds the messages between the source,
  intake, scheduler, banks, buffer control and the IFFT engine. Each unit
  acts in one step, and a message that its receiver does not expect in its
  present state is an error.
* ``protocol/bank_pipeline.m`` holds one accumulation bank cycle by cycle,
  with its queue, update read, read register, merge, write queue, writeback,
  forwarding, port priority, pending-clear map and clears, together with the
  registered ``busy`` and ``pending`` flags and the release and swap rules
  that read them. It has only the stalls and bypasses that the
  specification states.

Running the models
------------------

You run both models with ``make model``. It needs the ``rumur`` package
(``apt-get install rumur``) and a C compiler, and it is not part of CI. For
each model the target copies the model to ``build/protocol``, generates the
verifier with rumur (four threads), compiles it with ``cc -O2 -mcx16`` and
runs it for at most 300 s. The verifier's full output, with the trace of any
error, is in ``build/protocol/NAME.log``. The target fails when rumur is
missing, when a model does not compile, when the verifier reports an error,
when a cover is never reached, when the summary line cannot be read, and
when a run passes 300 s.

Every option and size is a constant at the top of its model. You change one
for a run with ``NAME=VALUE`` pairs, and an unknown name fails the run::

    make model BLOCK_OPTIONS="TAG_COUNT=2" BANK_OPTIONS="DONE_CYCLES=1"

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Bank model
   * - Ownership
     - An update reaches the buffer that was filling when its bin was
       queued. A read reaches the buffer that was the read buffer when it
       was requested. No swap while an update is queued, a read is on its
       way or a word is marked. Block ready has fallen before the swap
       raises it again
     - Every update read, merge and writeback uses the buffer that was
       filling when the bin was queued. A clear never hits a word with an
       update in the queue, the pipeline or the write queue. No swap while
       an update or a read is on its way or a word is marked
   * - Data
     - The first read of a word in a block returns the sum of the block's
       updates to it plus any sum that a skipped read left. A repeated
       read returns zero. An idle fill buffer holds its expected sums
     - Every merge equals the word's reference sum, taken in queue order
       with saturation, so forwarding never misses an update. A readout
       read returns the reference sum, or zero for a marked word. An idle
       bank holds the reference sums. The write queue never overflows
   * - Order
     - A block opens only on the first beat of a source block, every
       accepted beat joins its own block at its own beat index, and a beat
       is judged late only when its own block has ended. The fill state
       takes a start, a bin or an end marker only in the states that the
       specification allows, and credits are conserved
     - Updates of one word leave the bank in queue order
   * - Progress
     - Swaps go on for ever from every reachable state (a rumur liveness
       property in both directions of ``fill_select``). A swap needs an
       ended block and both paths released, so the source and the engine
       progress too
     - Once the block has ended and the last request is in, the swap
       follows within ``SWAP_BOUND`` = 14 cycles, and a cover shows that
       13 cycles of waiting are reached, so the bound is exact. The
       scheduler and the engine can always end a block and finish their
       requests, so swaps go on

Both models also run rumur's own deadlock check, and each has covers for the
cases that it must reach (early close of an empty block and of a short one,
a late beat, a close, ``cb_ready`` low, a start beat waiting for the swap, a
repeated read, a skipped word carried into the next fill, both forwarding
paths, a read taking the port from a writeback, a clear taking it from an
update, saturation and a full write queue). A cover that is never reached
fails the run, so a model cut down until a case vanishes does not pass.

Data in the message model is checked with one tracked bin at a time. The
chosen bin adds one to its word and every other bin adds zero. The model has
no saturation, so a sum is right for every choice of tracked bin exactly
when every sum is right. Saturation and the order of updates are the bank
model's job.

Size
----

.. list-table:: Message model
   :header-rows: 1

   * - Constant
     - Value
     - Reason
   * - ``CARRIERS``, ``BEATS``
     - 2, 2
     - Two carriers on one path meet in both banks, and a block of two
       beats has a beat after the one that opens it
   * - ``WORDS``
     - 2
     - Bin ``j`` of every beat goes to word ``j``, which lies in bank ``j``,
       so a beat is split over two banks as in the design
   * - ``PATHS``
     - 1
     - See below
   * - ``SKID_DEPTH``, ``CREDITS``
     - 1, 1
     - Enough for a start beat to wait in the beat buffer with the next beat
       held behind it and ``cb_ready`` low
   * - ``QUEUE_DEPTH``
     - 2
     - Bins of both carriers wait together in one bank queue
   * - ``READ_DEPTH``
     - 1
     - One read on its way to a bank, which is all that the release rule
       concerns
   * - ``TAG_COUNT``
     - 3
     - The fewest tags that the source rule below allows

.. list-table:: Bank model
   :header-rows: 1

   * - Constant
     - Value
     - Reason
   * - ``WORDS``
     - 2
     - Forwarding must pick the entries of its own word
   * - ``QUEUE_DEPTH``
     - 2
     - ``queue_ready`` comes from the registered count, so a queue of one
       cannot feed update reads on consecutive cycles
   * - ``WRITE_DEPTH``
     - 3
     - The specification's write queue
   * - ``SUM_MIN``, ``SUM_MAX``
     - -1, 1
     - Bins are +1 or -1. With saturation at one the order matters: +1, +1,
       -1 gives 0 and -1, +1, +1 gives 1
   * - ``DONE_CYCLES``
     - 4
     - The specification's wait after the last request

Every idle field of a record (an empty queue entry, an idle stage, a free
read slot) is undefined, and words and tags are symmetric (rumur scalarsets)
in the message model. The enables are chosen when a block opens, which is
the only time that ``ENABLE`` is read.

What the models leave out
-------------------------

The message model has one path. With two paths its state space grows about
twentyfold, and rumur's liveness pass, which runs after the search on one
thread, no longer ends within five minutes. The two-path model is checked
without the liveness property and with bank queues of one
(``PATHS=2 QUEUE_DEPTH=1 CHECK_LIVENESS=false``), with both carriers on path
0 so that path 1 is read as zeros, and once with one carrier on each path
(``SPLIT_PATHS=true``). Neither is part of ``make model`` (see Results).

The message model also leaves out:

* the timing of every message. The four cycles of the release are reduced
  to "the last read has reached its bank" and the two idle cycles of the
  swap to "no bin is queued". The bank model checks both rules at the cycle
* deeper buffers (a skid buffer of two, four credits, queues of eight, five
  reads in the readout pipeline)
* read requests while block ready is low, the reset and its sweep, mask
  memory and lanes, carrier table writes, bin placement for the four FFT
  sizes, and the second bin of a word

The bank model has one bank and one path. Buffer control sees only that
bank's flags, and the engine's requests per block are reduced from 512 to
two, all to this bank. It leaves out the sweep, the convergence and east
output stages after the read register, and requests while block ready is
low.

Decisions
---------

The models had to fix these points, which the specification leaves open or
states in a way that admits two readings.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading taken by the models
   * - Tag judging, rule 2
     - "The tag of the last block while another block is open" is the tag
       of the block before the open one, so the intake keeps two tags (open
       and last)
   * - Next block's tag
     - Differs from the tags of the two blocks before it. The rule as
       written fails (first counterexample)
   * - A close that is pending when its block ends
     - It is dropped when its block completes or is closed by the next block.
       Kept, it closes the next block (second counterexample)
   * - Late beats
     - Sent only while the next block is open at the intake (third
       counterexample)
   * - Fill state seen by the scheduler
     - ``open_block`` and ``close_block`` update the fill state at the edge
       that ends their cycle, so the scheduler sees its own boundary in the
       next cycle and never acts twice on one start beat
   * - Buffer of an update
     - Update reads and writebacks address ``fill_select`` at their port
       cycle, as specified. The models carry the buffer of the block only to
       check it
   * - Release count
     - ``path_done`` is counted from the edge that samples the 512th
       request, the first cycle after that edge being cycle 1. The bank
       model releases correctly with two cycles and fails with one, so four
       cycles leave two cycles of margin
   * - Two idle cycles before the swap
     - Counted only while the fill state is ``ENDED`` (fourth
       counterexample)
   * - Three updates between read and write
     - The limit never binds. A writeback always wins the port over an
       update read, so an update is read only when the write queue is
       empty, with at most two updates in the pipeline. The bank model has
       the same 20,029,882 states with the limit set to five
   * - Clear order
     - The lowest marked word first, as specified. The order does not
       matter to any check

Counterexamples
---------------

Each counterexample stays runnable through its option. The first two need
a change to the specification, the third is a weakness of the specification
as written, and the fourth settles a reading of it. The bench tests named
are runs of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Option
     - Trace
     - Smallest fix
     - Bench test
   * - ``TAG_COUNT=2`` (message)
     - No carrier is enabled, as after reset. Block A (tag 0) opens, block B
       (tag 1) closes it early, and the first beat of block C (tag 0) is
       judged late because tag 0 is the last block's. Every beat of C is
       dropped, and the next block with tag 1 is taken into B. A legal
       source that alternates two tags fails the same way
       (``SOURCE_FAULTS=false``)
     - The source gives each block a tag that differs from the tags of the
       two blocks before it. A count modulo 16 does
     - ``blocks``: empty and short blocks with tags rotating over three
       values. Every block swaps exactly once, ``EARLY_CLOSE`` counts each
       early close and ``LATE`` stays zero
   * - ``CLOSE_CANCEL=false`` (message)
     - ``CONTROL.CLOSE`` is written while block A is open. Before a free
       cycle lets the close through, the first beat of block B closes A
       early. The pending close then ends B as it stands, and B's later
       beats are dropped as late
     - A pending close is dropped when its block ends by completion or by
       the next block (:doc:`interface`, ``CONTROL`` and the register rules)
     - ``blocks``: ``CLOSE`` written during a gap-free stream that moves on
       to the next block. The next block is complete, ``LATE`` stays zero
       and ``CLOSE_PENDING`` clears
   * - ``LATE_ANY_TIME=true`` (message)
     - Block B ends (here by a close) while the source is still in it. A
       beat with A's tag then arrives. The intake holds only B's tag, so the
       beat opens a new block, and an extra empty block reaches the engine
     - The intake keeps the tags of the last two blocks and drops a beat
       with either, and a new block's tag differs from the three before.
       Otherwise the specification states that a beat two blocks late opens
       a block
     - ``blocks``: after a block ends, a beat with the tag of the block
       before it. The test checks whichever outcome the specification
       states
   * - ``SWAP_AFTER_END=false`` (bank)
     - "No bank has been busy for two cycles", counted at any time. The
       bank is idle, and the edge that queues the last bin also sets
       ``ENDED``. In the next cycle both ``busy`` values still show the idle
       cycles before, the swap is taken, and the bin is read from the
       buffer that has just become the read buffer
     - Count the two idle cycles only while the fill state is ``ENDED``
       (or register ``busy`` from the queue's next state)
     - ``blocks``: the engine finishes reading early, then the last beat of
       the block arrives after a gap with a bin for an idle bank. The bin's
       sum must appear in that block and not two blocks later

These options break a rule that the specification already has, and show that
the models catch the fault:

.. list-table::
   :header-rows: 1

   * - Option
     - Error
     - Bench test
   * - ``RELEASE_WAITS_FOR_READ=false`` (message)
     - The path is released while the last read is on its way. The swap
       follows, and the read marks a word of the new read buffer
     - ``readout``: the 512th request is the first read of a word with a
       sum, with the fill block already ended, so that the swap comes as
       early as allowed. Two blocks later the word holds only its new sum
   * - ``DONE_CYCLES=1`` (bank)
     - Swap while a clear is pending
     - As above
   * - ``FORWARD_QUEUE=false``, ``FORWARD_WRITEBACK=false`` (bank)
     - A merge misses an earlier update of its word
     - ``tones`` and ``workload``: two carriers on the same bins, with
       readout reads taking the port from writebacks
   * - ``WRITE_DEPTH=2`` (bank)
     - The write queue overflows
     - As above

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Message model, ``make model``
     - 2,536,576
     - 53 s
     - Pass
   * - Bank model, ``make model``
     - 20,029,882
     - 95 s
     - Pass
   * - Message, ``PATHS=2 QUEUE_DEPTH=1 CHECK_LIVENESS=false``
     - 23,726,218
     - 124 s
     - Pass, without liveness
   * - Message, as above with ``SPLIT_PATHS=true``
     - 55,656,320
     - 287 s
     - Pass, without liveness, close to the limit
   * - Bank, ``IN_FLIGHT_LIMIT=5``
     - 20,029,882
     - 95 s
     - Pass, same states
   * - Bank, ``DONE_CYCLES=2``
     - 20,130,574
     - 99 s
     - Pass
   * - Bank, ``SWAP_BOUND=13``
     - 14,810,118
     - 63 s
     - Fails, no swap within 13 cycles
   * - Message, ``TAG_COUNT=2``
     - 984
     - 0 s
     - Fails, a beat of a live block is taken as late
   * - Message, ``CLOSE_CANCEL=false``
     - 3,836
     - 0 s
     - Fails, a close ends a block that opened after it was written
   * - Message, ``LATE_ANY_TIME=true``
     - 13,191
     - 0 s
     - Fails, a beat that does not start its block opens one
   * - Message, ``RELEASE_WAITS_FOR_READ=false``
     - 103,991
     - 0 s
     - Fails, swap while a clear is pending
   * - Bank, ``SWAP_AFTER_END=false``
     - 52
     - 0 s
     - Fails, swap while an update is on its way
   * - Bank, ``DONE_CYCLES=1``
     - 15,617
     - 0 s
     - Fails, swap while a clear is pending
   * - Bank, ``FORWARD_QUEUE=false``
     - 1,609
     - 0 s
     - Fails, a merge misses an earlier update
   * - Bank, ``FORWARD_WRITEBACK=false``
     - 5,619
     - 0 s
     - Fails, a merge misses an earlier update
   * - Bank, ``WRITE_DEPTH=2``
     - 423,309
     - 1 s
     - Fails, the write queue overflows

Times are wall-clock times with four threads. A run that passes searches the
same states every time. A run that fails stops at its first error, so its
count depends on the threads and differs from run to run. The default runs
take about two and a half minutes together.
