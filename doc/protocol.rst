Protocol models
===============

The block's memory protocol is the set of rules that decide which buffer a
bin, a read or a clear may touch, and when the buffers swap. It is made up
of the block markers and fill state of the bank scheduler, the release and
swap of buffer control, and the readout, pending-clear map and clears of
each accumulation bank (:doc:`plan`, sections Bank scheduler, Accumulation
bank, and Buffer control and readout, and :doc:`interface`, sections Block
order and IFFT link). Two Murphi models check these rules at the smallest
size at which requests collide:

* ``protocol/block_messages.m`` holds the messages between the source,
  intake, scheduler, banks, buffer control and the IFFT engine. Each unit
  acts in one step, and a message that its receiver does not expect in its
  present state is an error.
* ``protocol/bank_pipeline.m`` holds one accumulation bank cycle by cycle,
  with its queue, update read, read register, merge, write queue, writeback,
  forwarding, port priority, pending-clear map, registered clear search and
  clears, together with the registered ``busy`` and ``pending`` flags and
  the release and swap rules that read them. It has only the stalls and
  bypasses that the specification states.

Running the models
------------------

You run both models with ``make model``. It needs the ``rumur`` package
(``apt-get install rumur``) and a C compiler, and it is not part of CI. For
each model the target copies the model to ``build/protocol``, generates the
verifier with rumur (four threads), compiles it with ``cc -O2 -mcx16`` and
runs it for at most 300 s. The verifier's full output, with the trace of any
error, is in ``build/protocol/NAME.log``. The target fails when rumur is
missing, when no model or an unknown one is selected, when a model does not
compile, when the verifier reports an error, when a cover is never reached,
when the summary line cannot be read, and when a run passes 300 s.

Every option and size is a constant at the top of its model. You change one
for a run with ``NAME=VALUE`` pairs, and an unknown name fails the run.
``PROTOCOL_MODELS`` selects the models to run (both by default), and
``PROTOCOL_BUILD`` moves the output folder::

    make model BLOCK_OPTIONS="TAG_COUNT=2" BANK_OPTIONS="DONE_CYCLES=1"
    make model PROTOCOL_MODELS=bank_pipeline BANK_OPTIONS="BUSY_LAGS=true"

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
       bank holds the reference sums. The write queue never overflows, at
       most ``IN_FLIGHT_MAX`` = 3 updates are between their read and their
       write, and the write queue holds at most one entry while an update
       is in the read stage. A clear always finds its word still marked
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
     - Once the block has ended and the last request is in, at most
       ``SWAP_BOUND`` = 14 cycles pass without a swap, and a cover shows
       that all 14 are reached, so the bound is exact. The scheduler and
       the engine can always end a block and finish their requests, so
       swaps go on

Both models also run rumur's own deadlock check. Each has covers for the
cases that it must reach, and a cover that is never reached fails the run,
so a model cut down until a case vanishes does not pass. The covers are:

* early close of an empty block and of a short one
* a late beat, a close, ``cb_ready`` low and a start beat waiting for the
  swap
* a repeated read, and a skipped word carried into the next fill
* both forwarding paths
* a read taking the port from a writeback, a writeback holding back a
  waiting clear, a clear taking the port from an update, and an update read
  between two clears
* three updates between read and write
* the last bin of a block entering a bank that has been idle for two cycles
  after the release
* saturation and a full write queue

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
(``SPLIT_PATHS=true``). Neither is part of ``make model``. The second is at
the five-minute limit and ran past it on a loaded machine (see Results).

The message model also leaves out:

* the timing of every message. The four cycles of the release are reduced
  to "the last read has reached its bank" and the two idle cycles of the
  swap to "no bin is queued". The bank model checks both rules at the cycle.
* deeper buffers (a skid buffer of two, four credits, queues of eight, five
  reads in the readout pipeline)
* read requests while block ready is low, the reset and its sweep, mask
  memory and lanes, carrier table writes, bin placement for the four FFT
  sizes, and the second bin of a word

The bank model has one bank and one path. Buffer control sees only that
bank's flags, and the engine's requests per block are reduced from 512 to
two, all to this bank, so the clear search runs over two words instead of
128. It leaves out the sweep, the convergence and east output stages after
the read register, and requests while block ready is low. Three details of
the design are simplified:

* The design chooses the forwarding source a cycle early, while the update
  is in the read stage, from the update then merging, the oldest
  write-queue entry and that cycle's writeback. The model chooses at the
  merge from the whole write queue and the last writeback. The two agree
  because the write queue holds at most one entry during an update's read
  stage, which the model checks.
* The design's ``swap`` pulse reaches the readout a cycle after the buffers
  exchange, so block ready rises and the request count restarts a cycle
  later than in the model. The model's engine may stay idle in that cycle,
  so the design's timing is among the cases searched.
* A dropped beat that both opens and ends a block takes the design's fill
  state from ``EMPTY`` to ``ENDED`` in one cycle, while the model passes
  through ``OPEN`` for a cycle. Such a block has no bin, so only the cycle
  in which an idle bank swaps differs.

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
       cycles leave two cycles of margin. With two cycles the last read's
       clear can fall in the cycle of the swap, which is safe because it
       still writes the buffer that is being given up
   * - Two idle cycles before the swap
     - Counted at any time, with ``busy`` loaded from the queue's next
       state, as the design does. A ``busy`` that lags the queue fails
       (fourth counterexample)
   * - Waiting clear
     - A clear is waiting from the cycle after the clear search, which
       reads the registered map, has found a marked word, until that word
       is cleared. In the cycle after a clear, and in the cycle after a
       read marks a word of an empty map, no clear is waiting, so an update
       read can take the port while a word is marked
   * - Updates between read and write
     - An update read needs only an empty write queue, so three reads can
       follow each other before the first merged word enters the queue.
       Three updates are then between read and write, not two as the
       specification says (fifth counterexample)
   * - Clear order
     - The lowest word marked when the search result is registered. A read
       of a lower word while that clear waits does not change it. The
       order does not matter to any check

Counterexamples
---------------

Each counterexample stays runnable through its option. The first two need
a change to the specification, the third is a weakness of the specification
as written, the fourth is removed by the design's ``busy`` flag, and the
fifth is an error in the specification's text. The bench tests named are
runs of the top-level testbench.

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
   * - ``BUSY_LAGS=true`` (bank)
     - ``busy`` is loaded from the queue as it stands, a cycle behind it,
       and the idle cycles are counted at any time. The bank is idle and
       both paths are released, and the edge that queues the last bin also
       sets ``ENDED``. In the next cycle both ``busy`` values still show
       the idle cycles before, the swap is taken, and the bin is read from
       the buffer that has just become the read buffer
     - Load ``busy`` from the queue's next state, as the design does. With
       a lagging ``busy``, counting the idle cycles only in ``ENDED``
       (``IDLE_ONLY_IN_ENDED=true``) also passes
     - ``blocks``: the engine finishes reading early, then the last beat of
       the block arrives after a gap with a bin for an idle bank. The bin's
       sum must appear in that block and not two blocks later
   * - ``IN_FLIGHT_MAX=2`` (bank)
     - Three bins enter the queue of an idle bank on consecutive cycles,
       and each is read in the cycle after it is queued. The first merged
       word enters the write queue only at the end of the third read's
       cycle, so three updates are between their read and their write
     - The specification should say three updates, and that with readout
       idle they run as three reads and three writes, two port cycles an
       update. The design and its three-entry write queue need no change
     - Every bench run, through the bank's own assertion that at most
       three updates are between read and write. The sums are the same
       either way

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

Bank model and the bank as built
--------------------------------

The bank model follows the bank as built, which differs from the first
version of the model in three rules:

* An update read needs an empty write queue and no waiting clear. The
  earlier limit of three updates in flight never bound, because a writeback
  already outranked an update read, so only the clear part changes the
  schedule.
* The clear search reads the registered pending-clear map, and its result
  is registered. A read's clear comes two cycles after the read at the
  earliest, a bank clears at most every other cycle, and an update read can
  take the cycle between two clears.
* ``busy`` is loaded from the queue's next state, and buffer control counts
  the two idle cycles at any time instead of only in ``ENDED``.

The earlier ``busy`` is kept as ``BUSY_LAGS`` and the earlier count as
``IDLE_ONLY_IN_ENDED``, and together they still pass. The cover of the swap
bound now asks for all 14 cycles of waiting, where it asked for 13. The
message model is unchanged, because its swap rule already waits until no bin
is queued, which is what the new ``busy`` gives at the cycle.

.. list-table::
   :header-rows: 1

   * - Default bank run
     - First model
     - Bank as built
   * - States
     - 20,029,882
     - 21,774,404
   * - Time
     - 95 s
     - 133 s
   * - Cycles without a swap after the end and the last request
     - 14
     - 14
   * - Updates between read and write
     - 3
     - 3
   * - ``BUSY_LAGS=true`` with idle cycles counted at any time
     - Fails (52 states)
     - Fails (52 states)

In the longest wait, the last request is registered while two bins are
queued, the write queue is filling to three merged words and the other read
is in the read register. The last read and the three writebacks take the
port first. The two clears and the two update reads then alternate, because
each clear leaves the next cycle free, and the swap comes once the last
writeback is done and ``busy`` has been low for two cycles.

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
     - 58 s
     - Pass
   * - Bank model, ``make model``
     - 21,774,404
     - 133 s
     - Pass
   * - Message, ``PATHS=2 QUEUE_DEPTH=1 CHECK_LIVENESS=false``
     - 23,726,218
     - 133 s
     - Pass, without liveness
   * - Message, as above with ``SPLIT_PATHS=true``
     - 53,360,000 when stopped
     - 300 s
     - Fails, ran past 300 s twice. It passed earlier with 55,656,320
       states in 287 s
   * - Bank, ``DONE_CYCLES=2``
     - 21,879,804
     - 124 s
     - Pass
   * - Bank, ``IDLE_ONLY_IN_ENDED=true``
     - 21,738,358
     - 128 s
     - Pass
   * - Bank, ``BUSY_LAGS=true IDLE_ONLY_IN_ENDED=true``
     - 21,786,490
     - 129 s
     - Pass
   * - Bank, ``SWAP_BOUND=13``
     - 19,723,150
     - 109 s
     - Fails, no swap within 13 cycles
   * - Bank, ``SWAP_BOUND=15``
     - 21,774,404
     - 139 s
     - Fails, the cover of the whole bound is never reached
   * - Message, ``TAG_COUNT=2``
     - 566
     - 0 s
     - Fails, a beat of a live block is taken as late
   * - Message, ``CLOSE_CANCEL=false``
     - 1,245
     - 0 s
     - Fails, a close ends a block that opened after it was written
   * - Message, ``LATE_ANY_TIME=true``
     - 10,371
     - 0 s
     - Fails, a beat that does not start its block opens one
   * - Message, ``RELEASE_WAITS_FOR_READ=false``
     - 100,196
     - 0 s
     - Fails, swap while a clear is pending
   * - Bank, ``BUSY_LAGS=true``
     - 52
     - 0 s
     - Fails, swap while an update is on its way
   * - Bank, ``IN_FLIGHT_MAX=2``
     - 163
     - 0 s
     - Fails, three updates are between read and write
   * - Bank, ``DONE_CYCLES=1``
     - 4,635
     - 0 s
     - Fails, swap while a clear is pending
   * - Bank, ``FORWARD_QUEUE=false``
     - 2,514
     - 0 s
     - Fails, a merge misses an earlier update
   * - Bank, ``FORWARD_WRITEBACK=false``
     - 4,185
     - 0 s
     - Fails, a merge misses an earlier update
   * - Bank, ``WRITE_DEPTH=2``
     - 423,433
     - 1 s
     - Fails, the write queue overflows

Times are wall-clock times with four threads on a shared machine. A run that
passes searches the same states every time. A run that fails stops at its
first error, so its count depends on the threads and differs from run to
run. The default runs take about three minutes together.
