#!/usr/bin/env python3
# Timing path triage

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# A path counts as wire-bound when its nets and repeaters (buffers and inverters with fewer than FANOUT
# loads) take WIRE_SHARE of the data path, and as fanout-bound when its drivers of FANOUT loads or more
# take FANOUT_SHARE of it.
WIRE_SHARE = 0.30
FANOUT = 4
FANOUT_SHARE = 0.35

PIN_LINE = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>-?[\d.]+)\s+)?(?P<slew>-?[\d.]+)\s+(?P<delay>-?[\d.]+)\s+"
    r"(?P<time>-?[\d.]+)\s+[v^]\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)")
PORT_LINE = re.compile(r"^\s*(?:\d+\s+-?[\d.]+\s+)?(?:-?[\d.]+\s+)?-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)\s+\((in|out)\)")


class TimingPath:
    def __init__(self, start, end, stage):
        self.start = start
        self.end = end
        self.stage = stage
        self.group = ""
        self.slack = None
        self.cells = []
        self.wire = 0.0
        self.logic = 0.0
        self.sram = False
        self.port = False
        self.clocks = set()

    def cause(self):
        total = self.wire + self.logic
        if self.sram:
            return "SRAM"
        if len(self.clocks) > 1:
            return "clock crossing"
        repeaters = sum(delay for fanout, delay, buffer in self.cells if buffer and fanout < FANOUT)
        if total > 0 and (self.wire + repeaters) / total >= WIRE_SHARE:
            return "wire"
        heavy = sum(delay for fanout, delay, _ in self.cells if fanout >= FANOUT)
        if total > 0 and heavy / total >= FANOUT_SHARE:
            return "fanout"
        return "logic depth"


def unit(name, port=False):
    # The top-level instance of a pin, with array indices folded together
    if port or name == "port":
        return "port"
    if "/" not in name:
        return "top"
    return re.sub(r"\[\d+\]", "[*]", name.split("/")[0])


def parse(report):
    text = Path(report).read_text().splitlines()
    stage = Path(report).stem
    if text and text[0].startswith("stage "):
        stage = text[0].split()[1].rstrip(",")
    paths = []
    path = None
    section = None
    for line in text:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
            path = TimingPath("port" if " port" in line else start, None, stage)
            section = "header"
            continue
        if path is None:
            continue
        if section == "header":
            path.clocks.update(re.findall(r"clocked by (\S+?)\)", line))
        if line.startswith("Endpoint:"):
            path.end = line.split()[1]
            path.port = " port" in line
        elif line.startswith("Path Group:"):
            path.group = line.split(":", 1)[1].strip()
        elif section == "header" and line.startswith("---"):
            section = "launch"
        elif section in ("launch", "data") and "data arrival time" in line:
            section = "required"
        elif section in ("launch", "data"):
            match = PIN_LINE.match(line)
            if match and "fakeram" in match.group("cell"):
                path.sram = True
            if section == "launch":
                # The start pin carries the launch time, not a delay of the path.
                if match or PORT_LINE.match(line):
                    section = "data"
            elif match and match.group("fanout") is not None:
                buffer = re.match(r"(BUF|INV|HB)", match.group("cell")) is not None
                path.cells.append((int(match.group("fanout")), float(match.group("delay")), buffer))
                path.logic += float(match.group("delay"))
            elif match:
                path.wire += float(match.group("delay"))
        elif section == "required" and "fakeram" in line:
            path.sram = True
        elif "slack (" in line:
            path.slack = float(line.split()[0])
            paths.append(path)
            path = None
    return paths


def main():
    parser = argparse.ArgumentParser(description="Group the worst paths of timing reports by unit, stage and cause "
                                     "(wire, fanout, logic depth, SRAM, or a crossing between clocks).")
    parser.add_argument("reports", nargs="+", help="report_checks output, full format with input pins, fanout and cap")
    parser.add_argument("--all", action="store_true", help="include paths that meet timing")
    args = parser.parse_args()

    groups = defaultdict(list)
    read = 0
    for report in args.reports:
        print(f"triage: reading {report}", flush=True)
        paths = parse(report)
        if not paths:
            sys.exit(f"triage: no timing path found in {report}")
        read += len(paths)
        seen = set()
        for path in paths:
            if path.end in seen or (path.slack >= 0 and not args.all):
                continue
            seen.add(path.end)
            groups[(unit(path.end, path.port), path.stage, path.cause())].append(path)
    print(f"triage: {read} paths read, {sum(len(paths) for paths in groups.values())} endpoints grouped", flush=True)
    if not groups:
        print("triage: no failing endpoint")
        return

    print(f"\n{'unit':<24} {'stage':<14} {'cause':<15} {'paths':>6} {'worst ps':>9} {'from':<24} example endpoint")
    ranked = sorted(groups.items(), key=lambda item: min(path.slack for path in item[1]))
    for (name, stage, cause), paths in ranked:
        worst = min(paths, key=lambda path: path.slack)
        sources = defaultdict(int)
        for path in paths:
            sources[unit(path.start)] += 1
        source = max(sources, key=sources.get)
        print(f"{name:<24} {stage:<14} {cause:<15} {len(paths):>6} {worst.slack:>9.1f} {source:<24} {worst.end}")

    print("\nby cause")
    causes = defaultdict(list)
    for (_, _, cause), paths in groups.items():
        causes[cause] += paths
    for cause, paths in sorted(causes.items(), key=lambda item: -len(item[1])):
        print(f"  {cause:<15} {len(paths):>6} paths, worst {min(path.slack for path in paths):.1f} ps")


main()
