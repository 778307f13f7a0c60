#!/usr/bin/env python3
# Reset split sweep at the AXI4-Lite slave

import argparse
import json
import pathlib
import re
import subprocess
import sys
import threading
import time

REPO = pathlib.Path(__file__).resolve().parents[2]
BENCH = pathlib.Path(__file__).resolve().parent / "split_tb.sv"
MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"]
SLAVE = "duc_axi_slave.sv"

RESET_NONE = 0
RESET_NAMES = {1: "rst_n", 2: "aresetn", 3: "master-reset", 4: "rst_n-mid"}
TRANSFER_NAMES = {0: "write", 1: "read", 2: "carrier-write"}
MARGIN = 3

# In reset 3 aresetn also resets the master. EARLY sees the master's valids drop and its channels
# clear with the reset, before edge A, and LATE sees both after the edge. In reset 4 rst_n falls just
# before the clk edge that follows edge A, which no aclk register samples, so it has no split.
CASE_SETS = [("master held", (1, 2), (0, 1), True), ("master reset with aresetn", (3,), (0, 1, 2), True),
             ("rst_n between aclk edges", (4,), (0, 1), False)]
SPLIT_RESETS = {reset for _, resets, _, split in CASE_SETS if split for reset in resets}
IN_RESET = "accept-in-reset"

# Take the request fields late except the upper address bits. A slave that loads them at the handshake
# edge then writes CARRIER[3]'s data to ENABLE.
EXAMPLE_LATE = ("request_toggle", "request_write", "request_strobe", "request_data", "request_address")
EXAMPLE_KEEP = ("request_address", 12, 8)
EXAMPLE_RESETS = (3,)

SIMULATION_LIMIT = 1800
SHOWN_FAILURES = 12

RESULT_PASS = re.compile(r"result (\d+) pass$")
RESULT_FAIL = re.compile(r"result (\d+) fail (\S+)$")
FAILURE = re.compile(r"failure (\d+) (\S+) (.*)$")
DIFFER = re.compile(r"differ (\d+) ([0-9a-fA-F]+)$")
RESPONSE = re.compile(r"response (\d+) (-?\d+)$")
NOTE = re.compile(r"note (\d+) (\S+) (.*)$")
DONE = re.compile(r"done (\d+)$")
REGISTER_COUNT = re.compile(r"registers (\d+)$")
KEYWORDS = ("result", "failure", "differ", "response", "note", "done", "registers", "error")


def log(text):
    print(text, flush=True)


# read the design's compile order
def rtl_files(rtl, design):
    listed = [pathlib.Path(name).name for name in json.loads(design.read_text())["files"]]
    missing = [name for name in listed if not (rtl / name).is_file()]
    if missing:
        raise RuntimeError(f"{rtl} lacks {', '.join(missing)}")
    extra = sorted(path.name for path in rtl.glob("*.sv") if path.name not in listed)
    return [rtl / name for name in extra + listed]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# list the registers that the slave's always_ff blocks assign
def slave_registers(source):
    text = strip_comments(source)
    names = []
    for start in re.finditer(r"\balways_ff\b", text):
        depth = 0
        position = text.index("begin", start.end())
        for token in re.finditer(r"\b(begin|end)\b", text[position:]):
            depth += 1 if token.group(1) == "begin" else -1
            if depth == 0:
                block = text[position:position + token.end()]
                break
        else:
            raise RuntimeError("unbalanced always_ff block in the slave")
        for target in re.finditer(r"(\w+)\s*(?:\[[^\]]*\])?\s*<=", block):
            if target.group(1) not in names:
                names.append(target.group(1))
    enum_types = set(re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text))
    enums = {name for kind, name in re.findall(r"^\s*(\w+)\s+(\w+)\s*;", text, flags=re.M) if kind in enum_types}
    return names, enums


def register_include(names, enums):
    early = "u_early.u_axi_slave."
    late = "u_late.u_axi_slave."
    lines = ["// Registers of duc_axi_slave, taken from its always_ff blocks", ""]
    lines.append("// A set bit of keep leaves that bit of the register at EARLY's value.")
    lines.append("")
    lines.append(f"localparam int REGISTERS = {len(names)};")
    lines.append("")
    lines.append("function automatic string register_name(input int index);")
    lines.append("  case (index)")
    for index, name in enumerate(names):
        lines.append(f'    {index}: return "{name}";')
    lines.append('    default: return "unknown";')
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic bit register_differs(input int index, input logic [63:0] keep);")
    lines.append("  case (index)")
    for index, name in enumerate(names):
        if name in enums:
            lines.append(f"    {index}: return {early}{name} !== {late}{name};")
        else:
            lines.append(f"    {index}: return (({early}{name} ^ {late}{name}) & ~keep) !== '0;")
    lines.append("    default: return 1'b0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("// Step an enum through its values, because the simulator refuses an assignment between two")
    lines.append("// instances' copies of the type.")
    lines.append("task automatic copy_register(input int index, input logic [63:0] keep);")
    lines.append("  case (index)")
    for index, name in enumerate(names):
        if name in enums:
            target = early + name
            lines.append(f"    {index}: begin")
            lines.append(f"      {target} = {target}.first();")
            lines.append(f"      repeat ({target}.num()) begin")
            lines.append(f"        if ({target} != {late}{name}) begin")
            lines.append(f"          {target} = {target}.next();")
            lines.append("        end")
            lines.append("      end")
            lines.append("    end")
        else:
            lines.append(f"    {index}: {early}{name} = ({late}{name} & ~keep) | ({early}{name} & keep);")
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


# compile the bench against one RTL folder
def build(rtl, out, design):
    source = (rtl / SLAVE).read_text()
    names, enums = slave_registers(source)
    if len(names) > 64:
        raise RuntimeError("more slave registers than the late mask holds")
    (out / "split_registers.svh").write_text(register_include(names, enums))
    log(f"slave registers ({len(names)}): {' '.join(names)}")
    example = example_split(names, enums)

    files = [REPO / model for model in MODELS] + rtl_files(rtl, design) + [BENCH]
    binary = out / "split.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-I", str(out), "-s", "split_tb", "-o", str(binary)]
    command += [str(path) for path in files]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    done = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not binary.is_file():
        tail = "\n".join((done.stdout + done.stderr).splitlines()[-20:])
        raise RuntimeError(f"iverilog failed ({done.returncode}):\n{tail}")
    return names, example, binary


class Simulation:
    def __init__(self, binary, out, label, cases, progress):
        self.binary = binary
        self.path = out / f"{label}.cases"
        self.log_path = out / f"{label}.log"
        self.cases = cases
        self.progress = progress
        self.results = {}
        self.details = {}
        self.differ = {}
        self.response = {}
        self.notes = []
        self.errors = []

    def parse(self, line):
        for pattern, action in ((RESULT_PASS, self.take_pass), (RESULT_FAIL, self.take_fail),
                                (FAILURE, self.take_failure), (DIFFER, self.take_differ),
                                (RESPONSE, self.take_response), (NOTE, self.take_note), (DONE, self.take_done),
                                (REGISTER_COUNT, None)):
            match = pattern.match(line)
            if match:
                if action:
                    action(match)
                return
        if line.split(" ", 1)[0].lower() in KEYWORDS or "error" in line.lower():
            self.errors.append(f"unparsed line: {line}")

    def take_pass(self, match):
        self.record(int(match.group(1)), ("pass", {}))

    def take_fail(self, match):
        case = int(match.group(1))
        kinds = match.group(2).split(",")
        details = self.details.get(case, {})
        self.record(case, ("fail", {kind: details.get(kind, "no detail given") for kind in kinds}))

    def take_failure(self, match):
        self.details.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3)

    def record(self, case, result):
        if case in self.results:
            self.errors.append(f"case {case} reported twice")
        self.results[case] = result
        self.progress(result[0] == "fail")

    def take_differ(self, match):
        self.differ[int(match.group(1))] = int(match.group(2), 16)

    def take_response(self, match):
        self.response[int(match.group(1))] = int(match.group(2))

    def take_note(self, match):
        self.notes.append((int(match.group(1)), match.group(2), match.group(3)))

    def take_done(self, match):
        self.done = int(match.group(1))

    def run(self):
        self.done = None
        self.path.write_text("".join(f"{case} {reset} {transfer} {edge} {mask:x} {keep_index} {keep_bits:x}\n"
                                     for case, (reset, transfer, edge, mask, keep_index, keep_bits)
                                     in self.cases.items()))
        with open(self.log_path, "w") as saved:
            process = subprocess.Popen(["vvp", "-n", str(self.binary), f"+cases={self.path}"],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            timer = threading.Timer(SIMULATION_LIMIT, process.kill)
            timer.start()
            for line in process.stdout:
                saved.write(line)
                self.parse(line.rstrip("\n"))
            process.wait()
            expired = not timer.is_alive()
            timer.cancel()
        if expired:
            self.errors.append(f"simulation killed after {SIMULATION_LIMIT} s")
        if process.returncode != 0:
            self.errors.append(f"vvp exited with {process.returncode}")
        if self.done != len(self.cases):
            self.errors.append(f"simulation ended after {self.done} of {len(self.cases)} cases")
        for case in self.cases:
            if case not in self.results:
                self.errors.append(f"case {case} gave no result")


class Runner:
    def __init__(self, binary, out, jobs):
        self.binary = binary
        self.out = out
        self.jobs = jobs
        self.lock = threading.Lock()
        self.next_case = 0
        self.simulated = 0
        self.errors = []
        self.notes = []

    def new_case(self):
        self.next_case += 1
        return self.next_case

    # run a batch of cases, dealt out over the simulators
    def run(self, label, cases):
        simulation = Simulation(self.binary, self.out, label, cases, self.count)
        if not cases:
            log(f"== {label}: nothing to simulate")
            return simulation
        self.batch_total = len(cases)
        self.batch_done = 0
        self.batch_failing = 0
        self.batch_start = time.time()
        jobs = min(self.jobs, len(cases))
        log(f"== {label}: {len(cases)} simulations in {jobs} simulators")
        items = list(cases.items())
        parts = [Simulation(self.binary, self.out, f"{label}_{part}", dict(items[part::jobs]), self.count)
                 for part in range(jobs)]
        threads = [threading.Thread(target=part.run) for part in parts]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()

        # merge the parts
        for part in parts:
            simulation.results.update(part.results)
            simulation.differ.update(part.differ)
            simulation.response.update(part.response)
            simulation.notes += part.notes
            simulation.errors += part.errors
        self.errors += [f"{label}: {error}" for error in simulation.errors]
        self.notes += simulation.notes
        self.simulated += len(cases)
        log(f"   {label}: {self.batch_done} done, {self.batch_failing} failing, {time.time() - self.batch_start:.0f} s")
        return simulation

    def count(self, failing):
        with self.lock:
            self.batch_done += 1
            self.batch_failing += failing
            if self.batch_done % 50 == 0:
                log(f"   {self.batch_done}/{self.batch_total} simulations, {self.batch_failing} failing, "
                    f"{time.time() - self.batch_start:.0f} s")


def edge_name(reset, edge):
    if reset in SPLIT_RESETS:
        return f"edge {edge:+d}"
    return f"edge {edge + 0.5:+.1f}"


def describe(reset, transfer, edge, split):
    return f"{RESET_NAMES[reset]} {TRANSFER_NAMES[transfer]} {edge_name(reset, edge)}, {split}"


def split_text(register, view):
    if register is None:
        return "every register early"
    other = "early" if view == "late" else "late"
    return f"{register} {view} and the others {other}"


# name the example split and give its late mask and kept bits
def example_split(names, enums):
    missing = [name for name in EXAMPLE_LATE if name not in names]
    if missing:
        raise RuntimeError(f"the slave lacks {', '.join(missing)} for the example split")
    register, high, low = EXAMPLE_KEEP
    if register in enums:
        raise RuntimeError(f"{register} is an enum and cannot be split by bits")
    mask = 0
    for name in EXAMPLE_LATE:
        mask |= 1 << names.index(name)
    keep_bits = ((1 << (high + 1)) - 1) ^ ((1 << low) - 1)
    late = [f"{register}[{low - 1}:0]" if name == register else name for name in EXAMPLE_LATE]
    text = f"{', '.join(late[:-1])} and {late[-1]} late, {register}[{high}:{low}] and the others early"
    return text, mask, names.index(register), keep_bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path, help="folder with the RTL files")
    parser.add_argument("build", type=pathlib.Path, help="folder for the build and logs")
    parser.add_argument("--design", type=pathlib.Path, default=REPO / "eco/interval/design.json",
                        help="design.json whose files list gives the compile order")
    parser.add_argument("--jobs", type=int, default=4, help="simulators to run at once")
    parser.add_argument("--every", action="store_true",
                        help="simulate every case, also those that copy only equal values")
    args = parser.parse_args()
    start = time.time()
    args.build.mkdir(parents=True, exist_ok=True)

    # build
    try:
        names, example, binary = build(args.rtl.resolve(), args.build.resolve(), args.design)
    except (RuntimeError, OSError, ValueError, KeyError) as problem:
        log(f"build: {problem}")
        log("SPLIT FAIL")
        return 1
    log(f"built {binary} in {time.time() - start:.0f} s")
    runner = Runner(binary, args.build.resolve(), max(1, args.jobs))
    failures = []

    # time the transfers without a reset
    missing = ("fail", {"bench": "no result"})
    reference = {runner.new_case(): (RESET_NONE, transfer, 0, 0, -1, 0) for transfer in TRANSFER_NAMES}
    result = runner.run("reference", reference)
    response_edge = {}
    for case, (reset, transfer, edge, mask, keep_index, keep_bits) in reference.items():
        status, kinds = result.results.get(case, missing)
        if case not in result.response:
            status, kinds = "fail", dict(kinds, bench="no response edge")
        if status != "pass":
            failures.append((f"{TRANSFER_NAMES[transfer]} without a reset", kinds))
        response_edge[transfer] = result.response.get(case, 0)
    log("   response handshake at edge " + ", ".join(f"{response_edge[transfer]:+d} for the {name}"
                                                      for transfer, name in TRANSFER_NAMES.items()))

    # run every edge with all registers early, which also shows the registers that the split reaches
    groups = [(reset, transfer, edge) for _, resets, transfers, _ in CASE_SETS for reset in resets
              for transfer in transfers for edge in range(-MARGIN, response_edge[transfer] + MARGIN + 1)]
    base_cases = {runner.new_case(): group + (0, -1, 0) for group in groups}
    base_case_of = {group: case for case, group in zip(base_cases, groups)}
    base = runner.run("baseline", base_cases)

    # Simulate each set of registers that really differ once per edge, because a copy of equal
    # values leaves the two instances' runs identical.
    example_text, example_mask, example_index, example_bits = example
    logical = []
    split_cases = {}
    simulation_of = {}
    everything = (1 << len(names)) - 1
    for group in groups:
        base_case = base_case_of[group]
        differ = base.differ.get(base_case)
        logical.append((group, split_text(None, None), False, ("base", base_case)))
        if group[0] not in SPLIT_RESETS:
            continue
        splits = [(split_text(name, view), False, mask, -1, 0) for index, name in enumerate(names)
                  for view, mask in (("late", 1 << index), ("early", everything ^ (1 << index)))]
        if group[0] in EXAMPLE_RESETS:
            splits.append((example_text, True, example_mask, example_index, example_bits))
        for text, is_example, mask, keep_index, keep_bits in splits:
            effective = mask if args.every or differ is None else mask & differ
            if keep_index >= 0 and not effective >> keep_index & 1:
                keep_index, keep_bits = -1, 0
            if effective == 0:
                logical.append((group, text, is_example, ("base", base_case)))
                continue
            key = (group, effective, keep_index, keep_bits)
            if key not in simulation_of:
                case = runner.new_case()
                simulation_of[key] = case
                split_cases[case] = group + (effective, keep_index, keep_bits)
            logical.append((group, text, is_example, ("split", simulation_of[key])))
    split = runner.run("split", split_cases)

    # A rerun must reach the same registers at edge A as its baseline did.
    for case, (reset, transfer, edge, mask, keep_index, keep_bits) in split_cases.items():
        expected = base.differ.get(base_case_of[(reset, transfer, edge)])
        if split.differ.get(case) != expected or expected is None:
            status, kinds = split.results.get(case, missing)
            split.results[case] = ("fail", dict(kinds, bench="registers differing at edge A not the same as in "
                                                "the baseline run"))

    # gather the verdicts
    failing = []
    by_kind = {}
    by_reset = {}
    in_reset_groups = []
    verdicts = []
    example_failing = []
    example_count = 0
    for (reset, transfer, edge), text, is_example, (source, case) in logical:
        results = base.results if source == "base" else split.results
        status, kinds = results.get(case, missing)
        text = describe(reset, transfer, edge, text)
        verdicts.append(f"{text}: {source} {case}: " + ("pass" if status == "pass" else ", ".join(kinds)) + "\n")
        example_count += is_example
        if status == "pass":
            continue
        failing.append((text, kinds))
        if is_example:
            example_failing.append((text, kinds))
        for kind, detail in kinds.items():
            by_kind.setdefault(kind, []).append((text, detail))
        if IN_RESET in kinds and (reset, transfer, edge) not in in_reset_groups:
            in_reset_groups.append((reset, transfer, edge))
        by_reset[RESET_NAMES[reset]] = by_reset.get(RESET_NAMES[reset], 0) + 1

    # report
    (args.build / "verdicts.txt").write_text("".join(verdicts))
    simulations_of_set = {}
    for case, (reset, *_) in list(base_cases.items()) + list(split_cases.items()):
        simulations_of_set[reset] = simulations_of_set.get(reset, 0) + 1
    log("")
    for label, resets, transfers, has_split in CASE_SETS:
        count = sum(1 for group, *_ in logical if group[0] in resets)
        edges = sum(1 for group in groups if group[0] in resets)
        simulations = sum(simulations_of_set.get(reset, 0) for reset in resets)
        extra = ", and the example split" if set(resets) & set(EXAMPLE_RESETS) else ""
        if has_split:
            log(f"cases, {label}: {count} ({edges} edges A, each with every register early and with each of "
                f"{len(names)} registers late or early{extra}), {simulations} simulations")
        else:
            log(f"cases, {label}: {count} ({edges} edges A, every register early), {simulations} simulations")
        in_reset = [f"{RESET_NAMES[reset]} {TRANSFER_NAMES[transfer]} {edge_name(reset, edge)}"
                    for reset, transfer, edge in in_reset_groups if reset in resets]
        log(f"   {IN_RESET}, {label}: {len(in_reset)} of {edges} edges A with a handshake while the register "
            f"file was in reset" + (": " + ", ".join(in_reset[:SHOWN_FAILURES]) if in_reset else ""))
    log(f"cases: {len(logical)}, {runner.simulated} simulations")
    log(f"failing cases: {len(failing)}" + "".join(f", {name} {count}" for name, count in sorted(by_reset.items())))
    for kind, examples in sorted(by_kind.items(), key=lambda item: -len(item[1])):
        log(f"   {kind}: {len(examples)} cases, first {examples[0][0]}: {examples[0][1]}")
    log(f"example split ({example_text}): {len(example_failing)} of {example_count} cases failing")
    for text, kinds in example_failing:
        log(f"   {text}: " + "; ".join(f"{kind}: {detail}" for kind, detail in kinds.items()))
    for text, kinds in failing:
        if "hang" in kinds:
            log(f"   hang in {text}: {kinds['hang']}")
    if failing:
        log("first failing cases:")
        for text, kinds in failing[:SHOWN_FAILURES]:
            log(f"   {text}: {', '.join(kinds)}")
    for text, kinds in failures:
        log(f"reference {text}: " + "; ".join(f"{kind}: {detail}" for kind, detail in kinds.items()))
    notes = {}
    for case, kind, detail in runner.notes:
        notes.setdefault(kind, []).append(detail)
    for kind, details in sorted(notes.items()):
        log(f"note {kind}: {len(details)} simulations, first: {details[0]}")
    for error in runner.errors[:SHOWN_FAILURES]:
        log(f"error: {error}")
    log(f"run time {time.time() - start:.0f} s")
    passed = not failing and not failures and not runner.errors
    log("SPLIT PASS" if passed else "SPLIT FAIL")
    return 0 if passed else 1

if __name__ == "__main__":
    sys.exit(main())
