# Bank port schedule and queue depth

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import duc_model as duc

SWEEP_CYCLES = 256
UPDATES_IN_FLIGHT = 3
WRITE_AFTER_READ = 3
RELEASE_CYCLES = 4
IDLE_CYCLES = 2
BLOCK_CYCLES = 1562.5
WARM_BLOCKS = 3
MEASURED_BLOCKS = 8
UNBOUNDED = 1 << 30
ORDERS = ("sequential", "alternate", "bank-burst")


def workload(size, carriers):
    """One block of the sustained workload: carriers split over both paths, beats round-robin."""
    per_path = carriers // 2
    table = [(carrier, carrier // per_path, (carrier % per_path) * 256 // per_path) for carrier in range(carriers)]
    beats = []
    for beat in range(size // 8):
        for carrier, path, offset in table:
            slots = {}
            for slot in range(8):
                where = duc.place(size, offset, beat, slot)
                slots.setdefault(where.bank, []).append((path, where.row))
            beats.append(slots)
    return beats


def engine_order(name):
    words = range(duc.WORDS)
    if name == "sequential":
        return [(path, word) for path in (0, 1) for word in words]
    if name == "alternate":
        return [(path, word) for word in words for path in (0, 1)]
    burst = [(path, word) for path in (0, 1) for word in words if duc.bank_of(word) == 0]
    rest = [(path, word) for path in (0, 1) for word in words if duc.bank_of(word) != 0]
    return burst + rest


class Bank:
    def __init__(self):
        self.queue = 0
        self.in_flight = deque()
        self.marks = [set(), set()]
        self.busy = False
        self.pending = [False, False]
        self.deepest = 0


class Beat:
    def __init__(self, slots, arrival, start, end):
        self.remaining = {bank: list(entries) for bank, entries in slots.items()}
        self.arrival = arrival
        self.start = start
        self.end = end
        self.opened = False


def simulate(block, order, depth, groups, beat_buffer, blocks_needed):
    banks = [Bank() for _ in range(duc.BANKS)]

    # A beat is fetched in cycle c and its last group leaves the lanes at c + GROUPS + 4, so the
    # scheduler can hand it out from c + GROUPS + 5. Its credit comes back after the last bin.
    issue_to_buffer = groups + 5

    # buffer control and readout
    fill_state = duc.EMPTY
    released = [True, True]
    block_ready = [False, False]
    requests = [0, 0]
    path_done = [False, False]
    done_cycles = [0, 0]
    idle_edges = 0
    request = None

    # engine
    engine_drive = None
    engine_position = len(order)
    engine_seen = [False, False]

    # intake and scheduler
    buffer = deque()
    credits = beat_buffer
    next_issue = SWEEP_CYCLES
    source_beat = 0

    swaps = []
    fill_opened = None
    fills = []
    source_stalls = []
    full_cycles = []
    errors = 0
    watchdog = SWEEP_CYCLES + (blocks_needed + 2) * 20 * len(block) + 20000

    for t in range(watchdog):
        if len(swaps) >= blocks_needed:
            break
        sweep = t < SWEEP_CYCLES
        measuring = len(swaps) >= WARM_BLOCKS
        queue_start = [bank.queue for bank in banks]
        pending_next = [[bool(bank.marks[path]) for path in (0, 1)] for bank in banks]

        # bank port cycles
        read_bank = duc.bank_of(request[1]) if request and not sweep else None
        new_marks = []
        for index, bank in enumerate(banks):
            if sweep:
                continue
            if index == read_bank:
                new_marks.append((bank, request[0], duc.row_of(request[1])))
            elif bank.in_flight and bank.in_flight[0] <= t:
                bank.in_flight.popleft()
            elif bank.marks[0] or bank.marks[1]:
                path = 0 if bank.marks[0] else 1
                bank.marks[path].remove(min(bank.marks[path]))
            elif bank.queue and len(bank.in_flight) < UPDATES_IN_FLIGHT:
                bank.queue -= 1
                bank.in_flight.append(t + WRITE_AFTER_READ)
        for bank, path, row in new_marks:
            bank.marks[path].add(row)

        # scheduler hands the head beat to the queues
        fill_next = fill_state
        credit_return = 0
        blocked_by_queue = False
        if buffer and buffer[0].arrival <= t and not sweep:
            head = buffer[0]
            proceed = True
            if head.start and not head.opened:
                if fill_state == duc.OPEN:
                    fill_next = duc.ENDED
                    proceed = False
                elif fill_state == duc.ENDED:
                    proceed = False
                else:
                    fill_next = duc.OPEN
                    head.opened = True
                    fill_opened = t
            if proceed:
                for index, entries in head.remaining.items():
                    if not entries:
                        continue
                    if queue_start[index] < depth:
                        entries.pop(0)
                        banks[index].queue += 1
                        banks[index].deepest = max(banks[index].deepest, banks[index].queue)
                    else:
                        blocked_by_queue = True
                if not any(head.remaining.values()):
                    buffer.popleft()
                    credit_return = 1
                    if head.end:
                        fill_next = duc.ENDED
                        if fill_opened is not None and measuring:
                            fills.append(t + 1 - fill_opened)
        if measuring:
            full_cycles.append(blocked_by_queue)

        # intake issues a beat every GROUPS cycles while it holds a credit
        if not sweep and t >= next_issue:
            if credits:
                position = source_beat % len(block)
                buffer.append(Beat(block[position], t + issue_to_buffer, position == 0, position == len(block) - 1))
                source_beat += 1
                credits -= 1
                next_issue = t + groups
            elif measuring:
                boundary = buffer and buffer[0].start and not buffer[0].opened and buffer[0].arrival <= t
                source_stalls.append(not boundary)
        credits += credit_return

        # engine drives the next request from what it sees this cycle
        if all(block_ready) and not all(engine_seen):
            engine_position = 0
        engine_seen = list(block_ready)
        drive = None
        if engine_position < len(order) and block_ready[order[engine_position][0]]:
            drive = order[engine_position]
            engine_position += 1

        # readout takes the request at the edge
        released_next = list(released)
        for path in (0, 1):
            if path_done[path]:
                done_cycles[path] += 1
                if done_cycles[path] >= RELEASE_CYCLES and not any(bank.pending[path] for bank in banks):
                    released_next[path] = True
        swap = fill_state == duc.ENDED and all(released) and idle_edges >= IDLE_CYCLES
        idle_edges = idle_edges + 1 if not any(bank.busy for bank in banks) else 0
        for index, bank in enumerate(banks):
            bank.busy = bank.queue > 0 or bool(bank.in_flight)
            bank.pending = pending_next[index]
        request = engine_drive
        engine_drive = drive
        if request:
            if not block_ready[request[0]]:
                errors += 1
                request = None
            else:
                requests[request[0]] += 1
                if requests[request[0]] == duc.WORDS:
                    block_ready[request[0]] = False
                    path_done[request[0]] = True
        released = released_next
        fill_state = fill_next

        # swap the buffers
        if swap:
            fill_state = duc.EMPTY
            released = [False, False]
            block_ready = [True, True]
            requests = [0, 0]
            path_done = [False, False]
            done_cycles = [0, 0]
            swaps.append(t + 1)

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
    }


def main():
    parser = argparse.ArgumentParser(description="Replay the sustained workload against the bank port schedule.")
    parser.add_argument("--queue-depth", type=int, default=8)
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 3, 4))
    parser.add_argument("--size", type=int, default=128, choices=duc.SIZES)
    parser.add_argument("--carriers", type=int, default=16, choices=(2, 4, 8, 16))
    parser.add_argument("--beat-buffer", type=int, default=4)
    arguments = parser.parse_args()
    groups = -(-8 // arguments.lanes)
    block = workload(arguments.size, arguments.carriers)
    bins = 8 * len(block)
    print(f"workload: {arguments.carriers} carriers of N = {arguments.size}, {bins} bins and "
          f"{len(block)} beats a block, {arguments.lanes} lanes, a beat every {groups} cycles, "
          f"{arguments.beat_buffer} beat buffer entries")
    print(f"source at full rate fills a block in {groups * len(block)} cycles")
    print(f"steady state: {MEASURED_BLOCKS} swap intervals after {WARM_BLOCKS} blocks")

    # run each engine order with the built depth and with no limit
    results = []
    failed = False
    for order_name in ORDERS:
        for depth in (arguments.queue_depth, UNBOUNDED):
            label = str(depth) if depth != UNBOUNDED else "none"
            print(f"running engine order {order_name}, queue depth {label}")
            result = simulate(block, engine_order(order_name), depth, groups, arguments.beat_buffer,
                              WARM_BLOCKS + MEASURED_BLOCKS + 1)
            if result is None:
                print(f"  no steady state reached: the model stopped swapping")
                failed = True
                continue
            if result["errors"]:
                print(f"  {result['errors']} read requests met a low block ready")
                failed = True
            failed |= result["interval"] > BLOCK_CYCLES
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
    print("fill        cycles from the first beat of a block to its end")
    print("stalls      cycles a block without a credit at the intake, block boundary excluded")
    print("full        cycles a block in which the head beat waited on a full queue")
    print("sequential  path 0 words 0 to 511, then path 1")
    print("alternate   both paths, word by word")
    print("bank-burst  the 64 words of bank 0 in path 0 and then in path 1, then the rest in order")

    # answer whether the built depth keeps the source at full rate
    print()
    ideal = groups * len(block)
    for order_name, label, result in results:
        if label != "none":
            rate = "at full rate" if result["stalls"] == 0 else "below full rate"
            print(f"queue depth {label}, {order_name}: source {rate}, fill {result['fill']:.0f} cycles "
                  f"against {ideal}, swap every {result['interval']:.1f} cycles")
    print(f"QUEUE {'FAIL' if failed else 'PASS'}: swap interval limit {BLOCK_CYCLES}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
