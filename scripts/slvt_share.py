"""Share of SLVT cells in a danube-duc database; fails above the specification's 35%.

Run with: openroad -no_splash -exit -python scripts/slvt_share.py DATABASE [LIMIT_PERCENT]
"""

import re
import sys

import odb

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("-")]
database_path = arguments[0]
limit = float(arguments[1]) if len(arguments) > 1 else 35.0

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

# count standard cells by flavour, macros, taps, fill and decap aside
counts = {"L": 0, "R": 0, "SL": 0}
others = 0
for instance in block.getInsts():
    master = instance.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
    if not match:
        others += 1
        continue
    counts[match.group(1)] += 1

total = sum(counts.values()) + others
if total == 0:
    print("SLVT FAIL: no standard cells found")
    sys.exit(1)
for flavour, count in counts.items():
    print(f"slvt_share: {flavour}VT {count} cells, {100.0 * count / total:.1f}%")
share = 100.0 * counts["SL"] / total
if others:
    print(f"slvt_share: {others} cells of no known flavour")
if share > limit:
    print(f"SLVT FAIL: {share:.1f}% of {total} cells, limit {limit:.0f}%")
    sys.exit(1)
print(f"SLVT PASS: {share:.1f}% of {total} cells, limit {limit:.0f}%")
