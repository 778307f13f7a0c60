# Bank port schedule and queue depth

import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import duc_model as duc

SWEEP_CYCLES = 256
CREDITS = 4
WRITE_DEPTH = 3
LAST_DONE_COUNT = 3
MAP_HALF = 64
BLOCK_CYCLES = 1562.5
WARM_BLOCKS = 3
MEASURED_BLOCKS = 8
UNBOUNDED = 1 << 30
ORDERS = ("sequential", "alternate", "bank-burst")
LOADS = ("band", "bench")
BENCH_SEED = 1


class Beat:
    def __init__(self, bins, start, end):
        self.bins = bins
        self.start = start
        self.end = end


def beat_bins(size, offset, beat):
    bins = [0] * duc.BANKS
    for slot in range(8):
        bins[duc.place(size, offset, beat, slot).bank] += 1
    return bins


# sixteen N = 128 carriers filling both bands
def band_table():
    return [(128, 32 * (carrier % 8)) for carrier in range(duc.CARRIERS)]


# carrier table of the testbench's sustained workload
def bench_table():
    table = []
    for path in (0, 1):
        shift = 8 * path
        table.append((512, (64 + shift) % 256))
        table.append((256, (192 + shift) % 256))
        for offset in (144, 240, 16, 112, 176, 208):
            table.append((128, (offset + shift) % 256))
    return table


def band_block(table, _generator):
    beats = []
    for beat in range(table[0][0] // 8):
        for size, offset in table:
            beats.append(beat_bins(size, offset, beat))
    return beats


# Draw each beat at random in proportion to what each carrier has left, as the testbench does, so
# that the model sees the same kind of interleaving, though not the testbench's own sequence.
def bench_block(table, generator):
    remaining = [size // 8 for size, _ in table]
    sent = [0] * len(table)
    beats = []
    while sum(remaining):
        pick = generator.randrange(sum(remaining))
        for carrier, left in enumerate(remaining):
            if pick < left:
                size, offset = table[carrier]
                beats.append(beat_bins(size, offset, sent[carrier]))
                sent[carrier] += 1
                remaining[carrier] -= 1
                break
            pick -= left
    return beats


def make_source(load, blocks):
    generator = random.Random(BENCH_SEED)
    table = band_table() if load == "band" else bench_table()
    build = band_block if load == "band" else bench_block
    source = []
    for _ in range(blocks):
        bins = build(table, generator)
        for index, counts in enumerate(bins):
            source.append(Beat(counts, index == 0, index == len(bins) - 1))
    return source


def engine_order(name):
    words = range(duc.WORDS)
    if name == "sequential":
        return [(path, word) for path in (0, 1) for word in words]
    if name == "alternate":
        return [(path, word) for word in words for path in (0, 1)]
    burst = [(path, word) for path in (0, 1) for word in words if duc.bank_of(word) == 0]
    rest = [(path, word) for path in (0, 1) for word in words if duc.bank_of(word) != 0]
    return burst + rest


# One bank, register for register. Only counts are kept, because no address compare ever stalls
# the pipeline, so the words that the updates touch do not change the schedule.
class Bank:

    def __init__(self, depth, update_spacing):
        self.depth = depth
        self.update_spacing = update_spacing
        self.queue_count = 0
        self.queue_full = False
        self.read_update = False
        self.merge_valid = False
        self.write_count = 0
        self.pending_map = set()
        self.clear_valid = False
        self.clear_index = 0
        self.busy = False
        self.pending = [False, False]
        self.hold = 0
        self.deepest = 0
        self.block_deepest = 0

    def clock(self, sweep, read_index, enqueue):
        read_valid = read_index is not None

        # choose the port operation
        readout_read = read_valid and not sweep
        free = not sweep and not read_valid
        writeback = free and self.write_count != 0
        clear_write = free and self.clear_valid and self.write_count == 0
        update_read = (free and self.queue_count != 0 and not self.clear_valid and self.write_count == 0
                       and self.hold == 0)
        assert int(readout_read) + int(writeback) + int(clear_write) + int(update_read) <= 1

        # register the flags from the present state
        busy = enqueue or self.queue_count != 0 or self.read_update or self.merge_valid or self.write_count != 0
        pending = [any(index < MAP_HALF for index in self.pending_map),
                   any(index >= MAP_HALF for index in self.pending_map)]

        # count the queue
        assert not (enqueue and self.queue_full)
        self.queue_count += int(enqueue) - int(update_read)
        self.queue_full = self.queue_count == self.depth
        self.deepest = max(self.deepest, self.queue_count)
        self.block_deepest = max(self.block_deepest, self.queue_count)

        # advance the update pipeline
        assert int(self.read_update) + int(self.merge_valid) + self.write_count <= WRITE_DEPTH
        self.write_count += int(self.merge_valid) - int(writeback)
        self.merge_valid = self.read_update
        self.read_update = update_read
        if update_read:
            self.hold = max(0, self.update_spacing - 1)
        elif self.hold:
            self.hold -= 1

        # search the registered map for the next clear
        next_index = min(self.pending_map) if self.pending_map else 0
        marked = bool(self.pending_map)
        if readout_read:
            self.pending_map.add(read_index)
        if clear_write:
            self.pending_map.discard(self.clear_index)
        if clear_write:
            self.clear_valid = False
        elif not self.clear_valid:
            self.clear_valid = marked
            self.clear_index = next_index

        self.busy = busy
        self.pending = pending


def simulate(source, order, depth, groups, credits_built, blocks_needed, slow_spacing):
    banks = [Bank(depth, slow_spacing if index == 0 else 0) for index in range(duc.BANKS)]

    # intake
    credits = credits_built
    issued_busy = False
    issued_phase = 0
    source_index = 0
    lanes = deque()

    # scheduler
    waiting = deque()
    head = None
    head_opened = False
    sent_first = [False] * duc.BANKS
    sent_second = [False] * duc.BANKS
    beat_credit = False

    # buffer control
    fill_state = duc.EMPTY
    released = [True, True]
    done_cycles = [0, 0]
    idle_before = False
    swap = False

    # readout
    request_hit = [False, False]
    request_word = 0
    block_ready = [False, False]
    path_done = [False, False]
    request_count = [0, 0]

    # engine
    engine_queue = deque()
    ready_seen = [False, False]

    swaps = []
    opened_at = None
    fills = []
    block_fills = []
    block_deepest = []
    source_stalls = []
    full_cycles = []
    errors = 0
    watchdog = SWEEP_CYCLES + (blocks_needed + 2) * 4000

    for t in range(watchdog):
        if len(swaps) >= blocks_needed:
            break
        sweep = t < SWEEP_CYCLES
        measuring = len(swaps) >= WARM_BLOCKS

        # decode the registered request
        read_bank = None
        read_index = None
        served_path = 1 if request_hit[1] else 0
        if any(request_hit):
            read_bank = duc.bank_of(request_word)
            read_index = served_path * MAP_HALF + duc.row_of(request_word)
        final_request = [request_count[path] == (510 if request_hit[path] else 511) for path in (0, 1)]

        # hand the head beat to the queues
        head_valid = head is not None
        start_waits = head_valid and head.start and not head_opened
        open_block = start_waits and fill_state == duc.EMPTY
        head_go = head_valid and (not start_waits or fill_state == duc.EMPTY)
        enqueue = [False] * duc.BANKS
        bank_done = [True] * duc.BANKS
        blocked_by_queue = False
        for index in range(duc.BANKS):
            if not head_valid:
                continue
            has_first = head.bins[index] >= 1
            has_second = head.bins[index] >= 2
            offer = (has_second and not sent_second[index]) if sent_first[index] else has_first
            enqueue[index] = head_go and offer and not banks[index].queue_full
            blocked_by_queue |= head_go and offer and banks[index].queue_full
            bank_done[index] = not offer or (enqueue[index] and (sent_first[index] or not has_second))
        finished = head_go and all(bank_done)
        load_head = bool(waiting) and (not head_valid or finished)
        ended = finished and head.end
        close_block = (start_waits and fill_state == duc.OPEN) or ended
        if measuring:
            full_cycles.append(blocked_by_queue)

        # issue a beat with a credit, one every GROUPS cycles
        slot_free = not issued_busy or issued_phase == groups - 1
        issue = not sweep and slot_free and (credits != 0 or beat_credit)
        if measuring and not sweep and slot_free and not issue:
            source_stalls.append(not (head_valid and head.start))

        # release, then swap after two idle cycles of every bank
        path_pending = [any(bank.pending[path] for bank in banks) for path in (0, 1)]
        release_now = [path_done[path] and done_cycles[path] == LAST_DONE_COUNT and not path_pending[path]
                       and not swap for path in (0, 1)]
        banks_idle = not any(bank.busy for bank in banks)
        swap_now = fill_state == duc.ENDED and all(released) and banks_idle and idle_before

        # drive the engine port, then look at block ready as the testbench does
        port = engine_queue.popleft() if engine_queue else None
        if block_ready == [True, True] and ready_seen == [False, False]:
            engine_queue = deque(order)
        ready_seen = list(block_ready)
        requested = port is not None and not sweep
        hit_next = [requested and port[0] == path and block_ready[path] for path in (0, 1)]
        if requested and not block_ready[port[0]]:
            errors += 1

        # clock the banks
        for index, bank in enumerate(banks):
            bank.clock(sweep, read_index if index == read_bank else None, enqueue[index])

        # clock the scheduler
        if lanes and lanes[0][0] == t:
            waiting.append(lanes.popleft()[1])
            assert len(waiting) <= max(1, credits_built - 1)
        if open_block:
            opened_at = t
        if ended and opened_at is not None:
            block_fills.append(t + 1 - opened_at)
            if measuring:
                fills.append(t + 1 - opened_at)
        if finished:
            head = None
            head_opened = False
            sent_first = [False] * duc.BANKS
            sent_second = [False] * duc.BANKS
        else:
            head_opened = head_opened or open_block
            sent_second = [second or (queued and first)
                           for first, second, queued in zip(sent_first, sent_second, enqueue)]
            sent_first = [first or queued for first, queued in zip(sent_first, enqueue)]
        if load_head:
            head = waiting.popleft()
        beat_credit_next = finished

        # clock the intake and the lanes
        # The last group of a beat issued in cycle c reaches the scheduler's beat buffer in cycle
        # c + GROUPS + 4: one cycle to the issued register, then GROUPS groups and the three lane stages.
        credits += int(beat_credit) - int(issue)
        if issue:
            lanes.append((t + groups + 4, source[source_index % len(source)]))
            source_index += 1
            issued_busy = True
            issued_phase = 0
        elif slot_free:
            issued_busy = False
        else:
            issued_phase += 1
        beat_credit = beat_credit_next

        # clock buffer control
        for path in (0, 1):
            if swap or not path_done[path]:
                done_cycles[path] = 0
            elif done_cycles[path] != LAST_DONE_COUNT:
                done_cycles[path] += 1
        idle_before = banks_idle
        swap_next = swap_now
        if swap_now:
            fill_state = duc.EMPTY
            released = [False, False]
            swaps.append(t + 1)
            block_deepest.append([bank.block_deepest for bank in banks])
            for bank in banks:
                bank.block_deepest = 0
        else:
            if close_block:
                fill_state = duc.ENDED
            elif open_block:
                fill_state = duc.OPEN
            released = [done or now for done, now in zip(released, release_now)]

        # clock the readout
        if swap:
            block_ready = [True, True]
            path_done = [False, False]
            request_count = [0, 0]
        else:
            for path in (0, 1):
                if requested and port[0] == path and final_request[path]:
                    path_done[path] = path_done[path] or block_ready[path]
                    block_ready[path] = False
                request_count[path] += int(request_hit[path])
        request_hit = hit_next
        if requested:
            request_word = port[1]
        swap = swap_next

    if len(swaps) < blocks_needed:
        return None
    intervals = [later - earlier for earlier, later in zip(swaps[WARM_BLOCKS:], swaps[WARM_BLOCKS + 1:])]
    return {
        "interval": sum(intervals) / len(intervals),
        "longest": max(intervals),
        "fill": sum(fills) / len(fills) if fills else float("nan"),
        "stalls": sum(source_stalls) / len(intervals),
        "full": sum(full_cycles) / len(intervals),
        "deepest": [bank.deepest for bank in banks],
        "errors": errors,
        "swaps": swaps,
        "block_fills": block_fills,
        "block_deepest": block_deepest,
    }


def main():
    parser = argparse.ArgumentParser(description="Replay a sustained load against the bank port schedule.")
    parser.add_argument("--queue-depth", type=int, default=8)
    parser.add_argument("--lanes", type=int, default=3, choices=(2, 3, 4))
    parser.add_argument("--load", default="band", choices=LOADS)
    parser.add_argument("--beat-buffer", type=int, default=CREDITS)
    parser.add_argument("--slow-bank", type=int, default=0, metavar="CYCLES",
                        help="let bank 0 start an update read at most once every CYCLES cycles")
    arguments = parser.parse_args()
    groups = -(-8 // arguments.lanes)
    blocks_needed = WARM_BLOCKS + MEASURED_BLOCKS + 1
    source = make_source(arguments.load, blocks_needed + 2)
    beats = len(source) // (blocks_needed + 2)
    bins = 8 * beats
    print(f"load {arguments.load}: {bins} bins and {beats} beats a block, {arguments.lanes} lanes, "
          f"a beat every {groups} cycles, {arguments.beat_buffer} beat buffer entries")
    if arguments.slow_bank:
        print(f"bank 0 starts an update read at most once every {arguments.slow_bank} cycles")
    print(f"source at full rate fills a block in {groups * beats} cycles")
    print(f"steady state: {MEASURED_BLOCKS} swap intervals after {WARM_BLOCKS} blocks")

    # run each engine order with the built depth and with no limit
    results = []
    failed = False
    for order_name in ORDERS:
        for depth in (arguments.queue_depth, UNBOUNDED):
            label = str(depth) if depth != UNBOUNDED else "none"
            print(f"running engine order {order_name}, queue depth {label}")
            result = simulate(source, engine_order(order_name), depth, groups, arguments.beat_buffer,
                              blocks_needed, arguments.slow_bank)
            if result is None:
                print("  no steady state reached: the model stopped swapping")
                failed = True
                continue
            if result["errors"]:
                print(f"  {result['errors']} read requests met a low block ready")
                failed = True
            if result["interval"] > BLOCK_CYCLES:
                print(f"  mean swap interval {result['interval']:.1f} exceeds {BLOCK_CYCLES}")
                failed = True
            results.append((order_name, label, result))

    # report
    print()
    print(f"{'engine order':<12} {'depth':>5} {'interval':>9} {'longest':>8} {'fill':>7} "
          f"{'stalls':>7} {'full':>6}  deepest queue, banks 0 to 7")
    for order_name, label, result in results:
        deepest = " ".join(f"{value:3d}" for value in result["deepest"])
        print(f"{order_name:<12} {label:>5} {result['interval']:9.1f} {result['longest']:8d} {result['fill']:7.1f} "
              f"{result['stalls']:7.1f} {result['full']:6.1f}  {deepest}")
    print()
    print("interval    mean cycles between swaps")
    print("fill        cycles from the opening of a block to its end")
    print("stalls      cycles a block in which the intake had an issue slot but no credit,")
    print("            cycles with a block's first beat at the head excluded")
    print("full        cycles a block in which the head beat waited on a full queue")
    print("sequential  path 0 words 0 to 511, then path 1")
    print("alternate   both paths, word by word")
    print("bank-burst  the 64 words of bank 0 in path 0 and then in path 1, then the rest in order")

    # answer whether the built depth keeps the source at full rate
    print()
    ideal = groups * beats
    for order_name, label, result in results:
        if label != "none":
            rate = "at full rate" if result["stalls"] == 0 else "below full rate"
            print(f"queue depth {label}, {order_name}: source {rate}, fill {result['fill']:.0f} cycles "
                  f"against {ideal}, swap every {result['interval']:.1f} cycles")
    print(f"QUEUE {'FAIL' if failed else 'PASS'}: swap interval limit {BLOCK_CYCLES}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
