# Queue model against the RTL

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import duc_model as duc
import queue_depth as queue

LANES = 3
QUEUE_DEPTH = 8
# The workload's engine reads both paths word by word.
ENGINE_ORDER = "alternate"
# The workload measures from its fourth swap to its last.
STEADY_FIRST = 4


def read_record(path):
    beats = []
    opens = []
    closes = []
    swaps = []
    deepest = []
    ended = False
    if not os.path.isfile(path):
        sys.exit(f"{path}: no record, run the workload with the queue probe first")
    with open(path) as record:
        for number, line in enumerate(record, 1):
            fields = line.split()
            try:
                values = [int(field) for field in fields[1:]]
                if fields[0] == "beat" and len(values) == 3:
                    beats.append((values[1], values[2]))
                elif fields[0] == "open" and len(values) == 1:
                    opens.append(values[0])
                elif fields[0] == "close" and len(values) == 1:
                    closes.append(values[0])
                elif fields[0] == "swap" and len(values) == 1 + duc.BANKS:
                    swaps.append(values[0])
                    deepest.append(values[1:])
                elif fields[0] == "end" and len(values) == 1:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not ended:
        sys.exit(f"{path}: no end line, the simulation did not finish")
    if not beats or len(swaps) < STEADY_FIRST + 1:
        sys.exit(f"{path}: {len(beats)} beats and {len(swaps)} swaps, too few to compare")
    return beats, opens, closes, swaps, deepest


# Rebuild the accepted beats as the model's source, block by block, from the workload's carrier table.
def replay_source(beats):
    table = queue.bench_table()
    blocks = []
    for carrier, tag in beats:
        if not blocks or blocks[-1][0] != tag:
            blocks.append((tag, []))
        blocks[-1][1].append(carrier)

    source = []
    for tag, carriers in blocks:
        sent = [0] * len(table)
        for index, carrier in enumerate(carriers):
            size, offset = table[carrier]
            source.append(queue.Beat(queue.beat_bins(size, offset, sent[carrier]), index == 0,
                                     index == len(carriers) - 1))
            sent[carrier] += 1
        complete = all(sent[carrier] == size // 8 for carrier, (size, _) in enumerate(table))
        if not complete:
            sys.exit(f"block with tag {tag} is not complete ({len(carriers)} beats), so it cannot be replayed")
    return source, len(blocks)


def main():
    parser = argparse.ArgumentParser(description="Replay the beats of an RTL workload run in the queue model.")
    parser.add_argument("--record", required=True, help="record written by tests/queue_depth/queue_probe.sv")
    parser.add_argument("--interval-tolerance", type=float, default=0.0, metavar="CYCLES")
    parser.add_argument("--depth-tolerance", type=int, default=0, metavar="ENTRIES")
    parser.add_argument("--slow-bank", type=int, default=0, metavar="CYCLES",
                        help="let bank 0 of the model start an update read at most once every CYCLES cycles")
    arguments = parser.parse_args()

    # read the RTL run
    beats, opens, closes, rtl_swaps, rtl_deepest = read_record(arguments.record)
    source, block_count = replay_source(beats)
    print(f"RTL run: {len(beats)} beats in {block_count} blocks, {len(rtl_swaps)} swaps")
    if len(opens) != len(closes) or len(opens) != block_count:
        sys.exit(f"RTL run: {len(opens)} blocks opened and {len(closes)} closed, expected {block_count}")
    rtl_fills = [close + 1 - opened for opened, close in zip(opens, closes)]

    # replay it in the model
    print(f"replaying in the model: {LANES} lanes, queues of {QUEUE_DEPTH}, engine order {ENGINE_ORDER}")
    if arguments.slow_bank:
        print(f"bank 0 of the model starts an update read at most once every {arguments.slow_bank} cycles")
    groups = -(-8 // LANES)
    result = queue.simulate(source, queue.engine_order(ENGINE_ORDER), QUEUE_DEPTH, groups, queue.CREDITS,
                            len(rtl_swaps), arguments.slow_bank)
    if result is None:
        print("CROSSCHECK FAIL: the model stopped swapping")
        return 1
    model_swaps = result["swaps"]
    model_fills = result["block_fills"][:block_count]
    model_deepest = result["block_deepest"]

    # compare block by block
    failed = False
    print()
    print(f"{'block':>5} {'interval':>15} {'fill':>15}  deepest queue, banks 0 to 7 (RTL / model)")
    for block in range(len(rtl_swaps)):
        if block:
            rtl_interval = rtl_swaps[block] - rtl_swaps[block - 1]
            model_interval = model_swaps[block] - model_swaps[block - 1]
            interval_text = f"{rtl_interval:>6} / {model_interval:<6}"
            if abs(rtl_interval - model_interval) > arguments.interval_tolerance:
                failed = True
                interval_text += " *"
        else:
            interval_text = "-"
        if block < len(model_fills):
            fill_text = f"{rtl_fills[block]:>6} / {model_fills[block]:<6}"
            if abs(rtl_fills[block] - model_fills[block]) > arguments.interval_tolerance:
                failed = True
                fill_text += " *"
        else:
            failed = True
            fill_text = "none *"
        depth_miss = any(abs(rtl - model) > arguments.depth_tolerance
                         for rtl, model in zip(rtl_deepest[block], model_deepest[block]))
        failed |= depth_miss
        depths = " ".join(f"{rtl}/{model}" for rtl, model in zip(rtl_deepest[block], model_deepest[block]))
        print(f"{block:>5} {interval_text:>15} {fill_text:>15}  {depths}{' *' if depth_miss else ''}")

    # compare the steady-state mean
    steady = len(rtl_swaps) - STEADY_FIRST
    rtl_mean = (rtl_swaps[-1] - rtl_swaps[STEADY_FIRST - 1]) / steady
    model_mean = (model_swaps[len(rtl_swaps) - 1] - model_swaps[STEADY_FIRST - 1]) / steady
    print()
    print(f"mean swap interval over {steady} steady blocks: RTL {rtl_mean:.1f}, model {model_mean:.1f} cycles")
    if abs(rtl_mean - model_mean) > arguments.interval_tolerance:
        failed = True
    print(f"CROSSCHECK {'FAIL' if failed else 'PASS'}: swap intervals and fills within "
          f"{arguments.interval_tolerance:g} cycles, deepest queues within {arguments.depth_tolerance} entries")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
