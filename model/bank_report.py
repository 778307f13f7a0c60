# Bank conflicts of every beat

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import duc_model as duc

LIMITS = {128: 2, 256: 2, 512: 2, 1024: 1}


def modulo_bank(word):
    return word % duc.BANKS


BANK_FUNCTIONS = {"xor": duc.bank_of, "modulo": modulo_bank}


def beat_banks(size, offset, beat, bank_function):
    counts = [0] * duc.BANKS
    for slot in range(8):
        counts[bank_function(duc.place(size, offset, beat, slot).word)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count the bins of every beat in each bank.")
    parser.add_argument("--bank-function", choices=sorted(BANK_FUNCTIONS), default="xor")
    arguments = parser.parse_args()
    bank_function = BANK_FUNCTIONS[arguments.bank_function]
    print(f"bank function: {arguments.bank_function}")

    # enumerate every size, offset and beat
    rows = []
    for size in duc.SIZES:
        histogram = {}
        worst = None
        for offset in range(256):
            for beat in range(size // 8):
                most = max(beat_banks(size, offset, beat, bank_function))
                histogram[most] = histogram.get(most, 0) + 1
                if worst is None or most > worst[0]:
                    worst = (most, offset, beat)
        beats = sum(histogram.values())
        noun = "bin" if worst[0] == 1 else "bins"
        print(f"N = {size:4d}: {beats} beats, at most {worst[0]} {noun} in one bank "
              f"(first at offset {worst[1]}, beat {worst[2]})")
        rows.append((size, beats, histogram, worst[0]))

    # print the table and judge it
    print()
    print(f"{'N':>5} {'beats':>6} {'1 a bank':>9} {'2 a bank':>9} {'more':>6} {'max':>4} {'limit':>6}  result")
    failed = False
    for size, beats, histogram, most in rows:
        one = histogram.get(1, 0)
        two = histogram.get(2, 0)
        more = beats - one - two
        verdict = "pass" if most <= LIMITS[size] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{size:>5} {beats:>6} {one:>9} {two:>9} {more:>6} {most:>4} {LIMITS[size]:>6}  {verdict}")
    print()
    print("BANKS FAIL" if failed else "BANKS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
