#!/usr/bin/env python3
"""Gate-level runs of danube_duc in Icarus: the four-state reset check and the scan flush."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["L", "R", "SL"]
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
ICG_SIZES = ["x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"]


def fail(message):
    print(f"GATESIM FAIL: {message}")
    sys.exit(1)


def liberty_files():
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(PLATFORM.glob(f"asap7sc7p5t_{group}_{FLAVOUR_NAMES[flavour]}_SS_nldm_*.lib*"))
            found = [path for path in found if "FAKE" not in path.name]
            if not found:
                fail(f"no SS Liberty for {group} {FLAVOUR_NAMES[flavour]} in {PLATFORM}")
            files.append(found[0])
    return files


def build_cells(work):
    """Write Verilog models of the kit's cells from their Liberty functions."""
    models = work / "cells.v"
    if models.exists():
        return models
    print("GATESIM building cell models from Liberty")
    plain = []
    for path in liberty_files():
        target = work / "lib" / path.name.removesuffix(".gz")
        target.parent.mkdir(parents=True, exist_ok=True)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rb") as source, open(target, "wb") as copy:
            shutil.copyfileobj(source, copy)
        plain.append(target)
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in plain)
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}.tmp"],
                            capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty files:\n{result.stderr[-2000:]}")
    text = Path(f"{models}.tmp").read_text()

    # replace the clock gates, which Liberty does not model, with a latch and an AND
    for size in ICG_SIZES:
        for flavour in FLAVOURS:
            name = f"ICG{size}_ASAP7_75t_{flavour}"
            text = re.sub(rf"module {name}\(.*?endmodule\n", "", text, flags=re.S)
            text += (f"\nmodule {name}(CLK, ENA, SE, GCLK);\n  input CLK, ENA, SE;\n  output GCLK;\n"
                     "  reg enabled;\n  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;\n"
                     "  assign GCLK = CLK & enabled;\nendmodule\n")
    models.write_text("`timescale 1ns/1ps\n" + text)
    return models


def run_icarus(work, name, sources, top, timeout):
    binary = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(path) for path in sources]
    print(f"GATESIM compiling {name}")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"iverilog failed on {name}:\n{result.stderr[-3000:]}")
    print(f"GATESIM running {name}")
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name} ran past {timeout} s")
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["xcheck", "flush"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain lengths, one line 'CHAIN LENGTH' each (flush)")
    parser.add_argument("--work", default=str(ROOT / "build/gatesim"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist)
    if not netlist.exists():
        fail(f"no netlist at {netlist}")
    cells = build_cells(work)
    memory = ROOT / "tb/models/fakeram_256x64.sv"

    # drop fill, decap and tap cells, which have no function and no pins
    text = netlist.read_text()
    kept = re.sub(r"^\s*(?:FILLER|DECAP|TAPCELL)\w* \S+ \(\);\n", "", text, flags=re.M)
    if kept != text:
        netlist = work / "netlist_without_fill.v"
        netlist.write_text(kept)

    if arguments.check == "xcheck":
        output = run_icarus(work, "xcheck", [cells, memory, netlist, ROOT / "tests/gate/reset_xcheck_tb.v"],
                            "reset_xcheck_tb", arguments.timeout)
        print(output.strip())
        lines = [line for line in output.splitlines() if line.startswith("XCHECK ")]
        if not lines or lines[-1] != "XCHECK PASS":
            fail("the four-state reset check did not end in XCHECK PASS")
        print("GATESIM PASS")
        return

    if not arguments.chains or not Path(arguments.chains).exists():
        fail("the flush needs the chain lengths (--chains)")
    lengths = {}
    for line in Path(arguments.chains).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unparsed line in {arguments.chains}: {line!r}")
        lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(8)):
        fail(f"expected chains 0 to 7 in {arguments.chains}, found {sorted(lengths)}")
    scan_cells = len(re.findall(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s", netlist.read_text(), re.M))
    print(f"GATESIM {scan_cells} scan cells in the netlist, {sum(lengths.values())} on the chains")
    if scan_cells != sum(lengths.values()):
        fail(f"the chains hold {sum(lengths.values())} cells but the netlist has {scan_cells} scan cells")
    defines = work / "flush_lengths.vh"
    defines.write_text("".join(f"`define CHAIN{chain}_LENGTH {length}\n" for chain, length in lengths.items())
                       + f"`define LONGEST_CHAIN {max(lengths.values())}\n")
    output = run_icarus(work, "flush", [defines, cells, memory, netlist, ROOT / "tests/gate/scan_flush_tb.v"],
                        "scan_flush_tb", arguments.timeout)
    print(output.strip())
    lines = [line for line in output.splitlines() if line.startswith("FLUSH ")]
    if not lines or lines[-1] != "FLUSH PASS":
        fail("the scan flush did not end in FLUSH PASS")
    print("GATESIM PASS")


if __name__ == "__main__":
    main()
