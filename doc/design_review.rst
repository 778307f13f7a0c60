Design review
=============

The plan was reviewed against the requirements before design work began
(rows R1 to R10) and again from a second reading (rows S1 to S6). Rows M1 to
M4 are faults that the protocol models found. Rows E1 to E5 come from a
review of the release 1.2 plan, which adds the block interval monitor as a
functional ECO. Rows L1 to L3 come from a review of the release 1.3 plan,
which swaps the threshold flavour of data-path cells on release 1.2's routed
block to cut leakage. Row T1 is a fault of releases 1.1 to 1.3 at the
boundary between the AXI slave and the register file, mended in release 1.4,
whose layout is made from its own RTL. Rows T2 to T5 come from a review of
that mend. Each row gives a case that failed on the plan as it stood,
how serious it was, what changed, and the test or run that checks it. Test
names are runs of the testbench (``+test=NAME``) unless another tool is
named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - N = 128, offset 0, beat 0: slot 1 carries bin 64 (position 960, word
       480, bank 3). Reading slot ``j`` as ``k0 + j*N/8`` put it at position
       16 and swapped slots 1 and 4, and 3 and 6, in every beat.
     - High
     - Slot ``j`` holds ``k0 + bitrev3(j)*N/8``, with the N = 128 example in
       :doc:`interface`.
     - ``tones`` (true FFT input, N = 128 and 1,024), ``make model-check``
   * - R2
     - ``rst_n`` mid-block left partial sums in both buffers, and SRAMs that
       start at X or all ones gave X or -1 sums. The first swap needed a
       release that no read could give.
     - High
     - After ``rst_n`` the block writes zero to every bank word in 256 cycles
       with ``cb_ready`` and ``ifft_block_ready`` low. Both buffers start
       empty and released.
     - ``resets`` (reset mid-block, then a checked block), gate simulation
       from all ones in ``signoff run``
   * - R3
     - The engine reads path 0's 64 bank-0 words, then path 1's. A queue of
       clear addresses would hold 128 entries a bank. A repeated read
       returned the sum again, and the 512th read could release the buffer
       with a word not cleared.
     - High
     - A pending-clear map of one bit per read-buffer word. A marked word
       reads zero, clears take free port cycles, and release waits for the
       512th request and an empty map.
     - ``readout`` (64 words of one bank in a row, repeated read, skipped
       word), ``make model`` (bank pipeline model)
   * - R4
     - Path 0 carries one N = 512 carrier and four N = 128 ones, round-robin
       by beat. A small carrier's next-block beat closed the block and cut 47
       beats of the large one. Holding it instead deadlocks the bus.
     - High
     - The source sends all of block ``t`` for both paths before block
       ``t+1``, and carriers interleave freely within a block. Late beats are
       dropped and counted.
     - ``workload`` (mixed sizes interleaved), ``blocks`` (early and late
       tags)
   * - R5
     - After reset all carriers are disabled. Enabling carrier 0 waited for a
       swap that an empty path never makes, or landed mid-block and mapped
       beat 40 as beat 0. With all carriers on path 0, path 1 swapped every
       576 cycles.
     - High
     - Both paths share one block boundary from the bus tag. Enables act when
       a block opens. A block with no active carrier never completes, and an
       empty path reads zeros on the shared swap.
     - ``config`` (enable mid-traffic, enable on an idle block),
       ``layouts`` (all carriers on one path)
   * - R6
     - With fill ahead of readout, the swap came in the cycle of the last
       clear and ``ifft_block_ready`` stayed high, so an engine waiting for a
       rising edge hung.
     - Medium
     - Bit P falls at the 512th request to path P and rises only at the next
       swap.
     - ``readout`` (back-to-back blocks, low cycle and rising edge checked on
       every block)
   * - R7
     - An engine paced at real time gave swap intervals of 1,562 and 1,563,
       and the longest failed the 1,562.5 limit on a design that keeps up.
     - Medium
     - The engine model reads at one request a cycle, the source is never
       idle, and ``block_cycles`` is the mean over eight or more steady-state
       blocks.
     - ``workload`` on RTL and on the routed netlist
   * - R8
     - A ``clk`` tree of about 300 ps insertion against an ``aclk`` tree under
       100 ps left about 200 ps of skew on the register handshake.
     - Medium
     - The ``aclk`` tree is delayed at its root to the mean ``clk``
       insertion, and the clock-tree stage checks that the handshake
       registers on both clocks lie within 30 ps.
     - Clock-tree stage check, fast-corner hold in ``signoff run``
   * - R9
     - Back to back, the east mask SRAM's 138 pins opened into bank 0's
       channel, 276 pins on one 42 um channel, and its coefficients detoured
       35 um.
     - Medium
     - The two mask SRAMs face each other across a channel that holds the
       coefficient register, above the lanes.
     - ``scripts/check_floorplan.py`` (orientation), congestion map at global
       route
   * - R10
     - ``cb_ready`` from a synchronously reset register still read 1 at the
       first edge after ``rst_n`` asserted, so a beat was handed to an intake
       in reset.
     - Medium
     - Every ready and valid output is gated by its domain's synchronizer
       output, which falls with the reset pin.
     - ``resets`` (first cycle of each reset, in mid-transfer)
   * - S1
     - Path 1 released, the next block complete, 511 words of path 0 read and
       cleared. After a pause the 512th request is counted before its read
       reaches the bank, no clear is pending yet, and the buffers swap. The
       read then clears a word of the wrong buffer.
     - High
     - Release waits until the 512th request's read has set its bit and all
       of that path's bits are clear (four cycles after the request, then an
       empty map).
     - ``readout`` (pause before the 512th request), ``make model``
   * - S2
     - The chip leaves 40 ps between the ``clk`` and ``aclk`` pins. A
       ``clk``-to-``aclk`` path closed at zero hold slack with aligned pins
       then fails by 30 ps, and the top's timing model cannot show it.
     - Medium
     - :doc:`integration` bounds the pin skew to 20 ps, and the constraints
       add it as early and late source latency on ``aclk``. On the release
       layout these paths hold with +3.3 ps at the fast corner.
     - Hold in ``func`` at the fast corner in ``signoff run``
       (runs/eco.rst, runs/release.rst)
   * - S3
     - Block ``t`` waits for its swap, all carriers are disabled, and the
       beats of ``t+1`` are dropped before the scheduler. ``cb_ready`` stays
       high, ``t+2`` and ``t+3`` close blocks that no buffer holds, and
       blocks are lost.
     - High
     - A beat that opens a block goes on with its bins dropped and waits in
       the scheduler for the previous swap, so ``cb_ready`` falls. Every
       block reaches the engine once, as zeros if empty.
     - ``blocks`` (all beats dropped while a block waits), ``make model``
   * - S4
     - The source stops after a complete block and software disables the
       carrier. The carrier stays active with no new tag to end it, and its
       table entry can never be written.
     - Medium
     - A complete block ends at once, and no block is open until the next
       tag, so ``ACTIVE`` reads 0. ``CONTROL.CLOSE`` ends an incomplete block
       after the source stops.
     - ``config`` (stop, disable, write the table; close an incomplete
       block)
   * - S5
     - After reset the current tag was undefined. With 0 the first block
       (tag 0) was dropped, and with a forced boundary an empty block was
       flagged and sent first, delaying the stream by a block.
     - Medium
     - After reset no block is open and no tag is held. The first beat opens
       a block whatever its tag, with no swap, drop or error.
     - ``blocks`` (first block after reset with tag 0 and with another tag)
   * - S6
     - The plan's sustained workload was sixteen carriers of mixed sizes with
       2,048 bins a block. Sixteen carriers that fill both 1,024-bin bands
       exactly must all be N = 128, so the two figures cannot both hold.
     - Low
     - The workload keeps sixteen carriers of mixed sizes (one of 512, one
       of 256 and six of 128 on each path) and carries 3,072 bins a block,
       more than the plan's 2,048.
     - ``workload``, ``make model-queue-bench``, ``make model-queue-rtl``
   * - M1
     - Protocol model, two tags: with no carrier enabled and a source that
       alternates two tags, the third block's first beat carries the tag of
       the block before last while the next block is open, and is judged
       late. All of its beats are dropped.
     - Medium
     - The tag must differ from the tags of the two blocks before it (a
       count modulo 16 does).
     - ``blocks`` (tags rotating over three values), ``make model``
   * - M2
     - Protocol model: a close still pending when the next block's first
       beat ends the block then ends the new block, and that block's beats
       are dropped as late.
     - Medium
     - A pending close is dropped when its block ends first.
     - ``blocks`` (close during a gap-free stream), ``make model``
   * - M3
     - Protocol model: "no bank busy for two cycles", counted at any time,
       lets a swap follow the edge that queues the last bin into an idle
       bank, and the bin lands in the next block.
     - High
     - ``busy`` is loaded from the queue's next state, so it includes a bin
       queued in the same cycle and the swap cannot miss it.
     - ``blocks`` (late last beat into an idle bank), ``make model``
   * - M4
     - Protocol model: a beat with the tag of the block before last, after
       its successor has ended, opens a new block, and an extra empty block
       reaches the engine.
     - Low
     - Stated as the behaviour in :doc:`interface`. The source rule of M1
       excludes it in operation.
     - ``blocks`` (old tag after a block ends)
   * - E1
     - On the routed database of release 1.1, 45 hold buffers stopped the
       incremental detailed route at 852,271 violations and 30 GB, and one
       buffer stopped it on DRT-1231 at a pin of an untouched net. The ECO
       adds about 100 flip-flops and 400 cells in the register file's region
       and was to be routed the same way.
     - High
     - A patch of the ECO's size is placed on the 1.1 database and routed to
       the end with no DRC error before the ECO is written. The method that
       works becomes the ECO's route step.
     - Routing trial (runs/eco_route.rst), ``routing`` and ``drc`` in
       ``signoff run`` of ``danube_duc_interval``
   * - E2
     - With the source paced at 1,562.5 cycles a block, swaps come 1,562 and
       1,563 cycles apart both for a block whose capacity is 1,157 cycles and
       for one at 1,550. The swap interval shows no margin, and a pause of the
       source reads as a slow block.
     - Medium
     - ``STALL_CYCLES`` counts the cycles between the last two swaps with
       ``cb_valid`` high and ``cb_ready`` low, which is the margin.
       ``BLOCK_CYCLES`` stays as the pace of the source.
     - ``workload`` and ``interval`` (paced source, light and heavy carrier
       mix, source pause), each comparing both registers with the
       testbench's own count
   * - E3
     - The engine stops reading path 1 after swap k, so swap k+1 never comes.
       A limit judged only at a swap never judges that interval, and ``irq``
       stays low while real time is lost.
     - High
     - ``IRQ_STATUS.SLOW`` is set when the running count since the last swap
       passes ``BLOCK_LIMIT``, once in each interval, from the first swap
       after ``rst_n`` on. A block left idle after reset raises nothing.
     - ``interval`` (engine stopped after eight blocks, ``irq`` expected
       within ``BLOCK_LIMIT`` and a few cycles, and no ``irq`` while idle
       after reset)
   * - E4
     - About 66 scan flip-flops on the nearest leaf, a ``BUFx12f`` that drives
       about 17, add about 32 fF and roughly 24 ps of slew at TT, which with
       their wire passes the 60 ps limit at clock pins. Swapping that leaf or
       adding a clock buffer to mend it fails the frozen clock-tree check,
       which compares the master and place of every tree cell.
     - Medium
     - The new flip-flops hang on leaf buffers of their own, on the parent of
       the register file's nearest ungated leaf, so no leaf of release 1.1
       gains load. Release 1.2 uses two ``BUFx24`` of at most 55 flip-flops
       each, since one leaf of all 107 broke the 60 ps limit at TT once
       routed (runs/interval_eco.rst). The buffers and their sinks are
       listed as exceptions to the frozen clock tree, with that reason.
     - ``clocks`` and ``frozen`` in ``signoff run`` of
       ``danube_duc_interval``, clock-pin slew report on the ECO layout
   * - E5
     - The scan flush takes the chain lengths from the global placement log
       (12,317 cells). The ECO stitches new scan cells on the routed database
       and never passes that stage, so the flush stops on a count mismatch.
     - Low
     - The ECO script logs each chain's new length in the form that the
       flush reads, and the flush on the ECO layout reads that log.
     - Scan flush on the ECO netlist in ``make signoff``, reading the chain
       lengths that the ECO script logs
   * - L1
     - The leakage goal counted the SRAM models. Each of the ten gives
       128.9 uW at TT, 1.289 mW of release 1.2's 1.490 mW. With every
       standard cell's leakage gone the total would still read 86% of 1.2's,
       against a goal of 60%. At SS, a 40% cut of the total would need about
       three quarters of all standard-cell leakage removed.
     - High
     - Both goals count the standard cells alone. At TT the goal on
       ``leakage_power_mw`` is 1.2's SRAM leakage plus 60% of its
       standard-cell leakage (1.2890 + 0.6 x 0.2012 = 1.4097 mW, from run
       R7's instance power). At SS the project's own report
       (``flow/leakage_report.tcl``) gives the standard-cell figure. The start
       was measured on release 1.2 before any swap (runs/leakage.rst).
     - Start measurement in runs/leakage.rst, ``goals`` of
       ``danube_duc_leakage``, and the SS figure that ``make signoff`` prints
       for each configuration
   * - L2
     - The tree builder's dummy loads drive nothing, so no path stops their
       swap. The frozen clock-tree check compares the master and place of
       every tree cell, so one dummy load moved from L to R fails ``frozen``,
       and the plan allows no ``except`` entry. Whether a flip-flop's flavour
       counts as a change of the tree's sinks was not known.
     - High
     - Candidates come from the timing graph. A cell with an input on a
       clock network that is not a register's clock pin, or with no
       constrained path, is never swapped. A trial on a copy of release 1.2's
       block, with one NAND2 moved from SL to L and one scan flip-flop from L
       to R, passed ``frozen`` with 0 clock-tree changes and 2 resized cells,
       so ``frozen`` does not count a sink's flavour. Flip-flops still keep
       their flavour, since the clock pin's capacitance differs between
       flavours (SDFHx1 at SS: 0.462 fF in LVT, 0.448 fF in RVT). A swapped
       flip-flop would change its leaf's load and the clock arrivals, which
       the release keeps as in 1.2.
     - The trial's ``frozen`` result in runs/leakage.rst, and ``frozen``,
       ``clocks`` and the skew and slew goals of ``danube_duc_leakage``
   * - L3
     - In the kit's FF tables the scan flip-flop's hold requirement at SI is
       about 2 ps higher for R than for L at low slews, and more at high
       slews. A scan link at +5 ps whose capture register is swapped falls
       below the +3 ps floor, and a choice by setup slack alone picks that
       register again in the next round.
     - Medium
     - No register is swapped (row L2), so no hold requirement changes. The
       swap stage still reads hold in both modes at FF, TT and SS after each
       round. A data cell is swapped only with 2 ps of hold to spare, in
       each mode and corner, on every path through it and its drivers,
       since its new input capacitance changes its drivers' delay. A round
       whose checks miss the floor is dropped.
     - The swap stage's own floor check (``flow/leakage_stage.sh``), and
       ``slack`` of ``danube_duc_leakage`` in both modes
   * - T1
     - ``rst_n`` falls within the setup window of the ``aclk`` edge after
       the slave took a write. In ``WAIT`` the slave's state and response
       registers all decide from ``register_ready``, which the register
       file's reset clears at once, so some take the new value at that edge
       and some the old. The slave can stop in ``RESPOND`` with no valid,
       answer twice, or answer OKAY for an access that was dropped. The
       readies, gated by the slave's view of ``rst_n``, fall between edges
       too. Likewise ``aresetn``: ``request_toggle`` can reset one edge
       before ``slave_ready``, and the register file then performs the last
       request again. A zero-delay simulation never splits an edge.
     - High
     - The slave's two synchronizers and the register file's local copy of
       the ``clk`` reset become ``duc_reset_level_sync``, whose stages sample
       the reset, so each side takes it at one edge of its own clock for
       all its registers. The slave's port closes at the second ``aclk``
       edge at which a reset is low, documented in :doc:`interface`.
     - ``make resets-split``, a simulation that takes each of the slave's
       registers from a copy of the block whose reset fell after the edge,
       at each edge of a write and a read: it fails on release 1.3's RTL and
       passes on release 1.4's. ``resets`` on the patched testbench
   * - T2
     - ``rst_n`` falls 100 ps after ``clk`` edge 286. The datapath clears at
       287 and the register file at 289, but the slave's readies, closed by
       a synchronizer on ``aclk``, are still high at edge 290 and take an
       ``ENABLE`` write. The register file, in reset, drops it. A write swept
       over 32 offsets around the assertion is taken at an edge at which the
       register file is in reset at 8 of them.
     - High
     - The register file's local reset samples the slave's view of
       ``rst_n`` instead of the ``clk`` reset, so it asserts two ``clk``
       edges after the slave's readies close and the register file clears at
       the third. A transfer accepted at the closing edge reaches the
       register file first. :doc:`interface` gives the bounds, and every
       transfer accepted from the first ``aclk`` edge of the reset is still
       answered with SLVERR.
     - ``make resets-split``, whose cases sweep a write and a read over
       every ``clk`` offset of the assertion of ``rst_n`` and fail on a
       handshake at an edge at which the register file is in reset: 4
       offsets fail on the RTL before the fix, and none after it.
       ``resets`` on the patched testbench, which sweeps three transfers
       over 32 offsets and checks their outcomes at the ports
   * - T3
     - A write is answered and ``aresetn`` falls after edge 282. With the
       valids gated by the slave's synchronized view, ``axi_bvalid`` is high
       from 284 to 286 while ``aresetn`` is low, and AXI wants it low
       throughout a reset.
     - Medium
     - The response valids are gated by the ``aresetn`` pin at the port. The
       slave judges its handshakes on its own view, so no register takes its
       next state from the pin.
     - ``resets`` on the patched testbench, which checks both valids at every
       edge with ``aresetn`` low
   * - T4
     - A mask high half is accepted at 312 and ``rst_n`` falls after 313.
       The register file commits it at 314, while the lanes are in reset,
       and the slave answers SLVERR. The word is in the memory afterwards,
       where release 1.3 left the old word.
     - Low
     - No change. The mask memories keep their contents through ``rst_n``,
       and :doc:`interface` says that such a word may already be written.
     - None of the project's own; the case was simulated in the review
   * - T5
     - At the ``aclk`` edge after the slave raised its readies for a write
       of ``CARRIER[3]`` (0x10C) with 0x00A5_1230, ``aresetn`` falls within
       the setup window, and the master, reset by it, drops its valids and
       clears its address, data and strobe. The slave's reset asserts two
       edges later, so at that edge ``request_toggle``, the state and the
       request fields, which loaded in every cycle that a ready was held,
       all sample inputs that change then. With ``request_address[12:8]``
       from the early view and the rest from the late one, the register file
       writes 0x00A5_1230 to ``ENABLE`` (0x00C), which then reads
       0x0000_1230.
     - High
     - The slave loads the request fields in every ``IDLE`` cycle and holds
       them from the edge at which it raises its readies, so the handshake
       edge samples only the valids. A split there passes the whole offered
       transfer to the register file or no request.
     - ``make resets-split``, whose cases with the master reset by
       ``aresetn`` split the slave's registers between the values that the
       master's outputs give before and after the edge, the failing case's
       address split included, and check that every access of the register
       file was offered whole: 9 of 1,224 fail on the RTL before the fix, and
       none after it
