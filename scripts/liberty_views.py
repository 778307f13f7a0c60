#!/usr/bin/env python3
# Hand-off timing models of one corner

import argparse
import math
import re
import sys
from pathlib import Path

GENERATOR = "scripts/liberty_views.py"


class GeneratorError(Exception):
    pass


def fail(message):
    raise GeneratorError(message)


OPEN = re.compile(r'^( *)([A-Za-z_][A-Za-z0-9_]*) ?\(([^(){}]*)\) \{$')
CLOSE = re.compile(r"^( *)\}$")
SIMPLE = re.compile(r'^( *)([A-Za-z_][A-Za-z0-9_]*) *: *("[^"]*"|[^";{}]+?) *;?$')
COMPLEX = re.compile(r'^( *)([A-Za-z_][A-Za-z0-9_]*) ?\(([^(){}]*)\);$')


class Group:
    def __init__(self, kind, argument, head, line):
        self.kind = kind
        self.argument = argument
        self.head = head
        self.line = line
        self.items = []  # plain lines and child groups, in order
        self.tail = None

    def children(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = SIMPLE.match(item)
                if match and match.group(2) == name:
                    return match.group(3).strip().strip('"')
        return None

    def complex(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = COMPLEX.match(item)
                if match and match.group(2) == name:
                    return match.group(3)
        return None

    def lines(self):
        out = [self.head]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        out.append(self.tail)
        return out


# Every line of the input must have one of the forms above, or the script stops with exit code 2.
def parse(path):
    text = Path(path).read_text()
    if not text.endswith("\n"):
        fail(f"{path}: the file does not end with a new line, so it may be cut short")
    lines = text.split("\n")[:-1]
    root = Group("file", "", None, 0)
    stack = [root]
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if "/*" in line or "*/" in line:
            fail(f"{where}: comment in the model writer's output, which this script does not expect")
        if OPEN.match(line):
            match = OPEN.match(line)
            group = Group(match.group(2), match.group(3).strip().strip('"'), line, number)
            stack[-1].items.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                fail(f"{where}: closing brace without a group")
            stack.pop().tail = line
        elif line.strip() == "" or SIMPLE.match(line) or COMPLEX.match(line):
            if len(stack) == 1 and line.strip():
                fail(f"{where}: text outside the library group")
            stack[-1].items.append(line)
        else:
            fail(f"{where}: cannot read {line.strip()!r}")
    if len(stack) != 1:
        fail(f"{path}: group {stack[-1].kind} from line {stack[-1].line} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, expected one")
    return root, libraries[0]


def measurement(path, corner):
    # The lines of a measurement by flow/views.tcl between its header and its end
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "# end":
        fail(f"{path}: the measurement is incomplete (no '# end')")
    if not lines[0].startswith(f"# corner {corner}:"):
        fail(f"{path}: not a measurement of the {corner} corner")
    return lines


def read_early(path, corner):
    lines = measurement(path, corner)
    figures = {}
    sdc_loads = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "sdc":
            try:
                load = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: cannot read the load in {line!r}")
            if fields[1] in sdc_loads:
                fail(f"{path}:{number}: the SDC load of {fields[1]} is given twice")
            sdc_loads[fields[1]] = load
            continue
        if len(fields) != 5 or fields[1] not in ("rise", "fall"):
            fail(f"{path}:{number}: cannot read {line!r}")
        port, edge, clock, load, arrival = fields
        try:
            load_value, arrival_value = float(load), float(arrival)
        except ValueError:
            fail(f"{path}:{number}: cannot read numbers in {line!r}")
        if not math.isfinite(arrival_value) or arrival_value <= 0:
            fail(f"{path}:{number}: arrival {arrival} ps is not a delay")
        key = (port, edge, f"{load_value:.5f}")
        if key in figures:
            fail(f"{path}:{number}: {port} {edge} at {load} fF is given twice")
        figures[key] = (clock, arrival_value)
    if not figures:
        fail(f"{path}: no figures")
    missing = sorted({key[0] for key in figures} - set(sdc_loads))
    if missing:
        fail(f"{path}: no SDC load for {missing[:3]}")
    return figures, sdc_loads


def read_inputs(path, corner):
    lines = measurement(path, corner)
    figures = {}
    max_delay = set()
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) == 2 and fields[1] == "max_delay":
            if fields[0] in max_delay:
                fail(f"{path}:{number}: {fields[0]} is named twice")
            max_delay.add(fields[0])
            continue
        if len(fields) != 5 or fields[1] not in ("rise", "fall") or fields[3] not in ("setup", "hold"):
            fail(f"{path}:{number}: cannot read {line!r}")
        port, edge, clock, check, value = fields
        try:
            constraint = float(value)
        except ValueError:
            fail(f"{path}:{number}: cannot read the number in {line!r}")
        if not math.isfinite(constraint):
            fail(f"{path}:{number}: {value} is not a time")
        key = (port, clock, check, edge)
        if key in figures:
            fail(f"{path}:{number}: {check} of {port} {edge} to {clock} is given twice")
        figures[key] = constraint
    if not figures:
        fail(f"{path}: no figures")
    both = sorted(max_delay & {key[0] for key in figures})
    if both:
        fail(f"{path}: {both[:3]} have figures and are named as under set_max_delay")
    return figures, max_delay


# The model writer's scalar input arcs are replaced with the figures that flow/views.tcl measured with the
# sign-off derates in place. Every setup and hold arc of an input must find its figure, and every figure
# its arc. The inputs under set_max_delay (the resets) keep the arcs that the model writer made of that
# budget.
INPUT_ARCS = {"setup_rising": "setup", "hold_rising": "hold"}


def input_arcs(pins, figures, max_delay, where):
    used = set()
    changes = []
    names = {pin.argument for pin in pins}
    unknown = sorted(max_delay - names)
    if unknown:
        fail(f"{where}: {unknown[:3]} are named as under set_max_delay but are not pins of the model")
    for pin in pins:
        if pin.attribute("direction") != "input" or pin.argument in max_delay:
            continue
        for arc in pin.children("timing"):
            check = INPUT_ARCS.get(arc.attribute("timing_type"))
            if check is None:
                continue
            clock = arc.attribute("related_pin")
            for table in arc.children("rise_constraint") + arc.children("fall_constraint"):
                edge = "rise" if table.kind == "rise_constraint" else "fall"
                if table.argument != "scalar":
                    fail(f"{where}: pin {pin.argument} {check} {table.kind} is not scalar")
                key = (pin.argument, clock, check, edge)
                if key not in figures:
                    fail(f"{where}: no {check} figure measured for {pin.argument} {edge} to {clock}")
                used.add(key)
                replaced = False
                for position, line in enumerate(table.items):
                    match = COMPLEX.match(line) if isinstance(line, str) else None
                    if match and match.group(2) == "values":
                        old = numbers(match.group(3), f"pin {pin.argument}")
                        if len(old) != 1:
                            fail(f"{where}: pin {pin.argument} {check} {table.kind} has {len(old)} values")
                        # Rounded up, so that no figure promises more margin than was measured
                        value = math.ceil(figures[key] * 1e5) / 1e5
                        table.items[position] = f'{match.group(1)}values("{value:.5f}");'
                        changes.append((value - old[0], pin.argument, check, edge))
                        replaced = True
                if not replaced:
                    fail(f"{where}: pin {pin.argument} {check} {table.kind} has no values")
    unused = sorted(set(figures) - used)
    if unused:
        fail(f"{where}: figures for {unused[:3]} found no arc in the model")
    return changes


def numbers(text, where):
    try:
        return [float(item) for item in text.strip().strip('"').split(",")]
    except ValueError:
        fail(f"{where}: cannot read numbers {text!r}")


def early_arc(pin, late, figures, sdc_loads, used):
    where = f"pin {pin.argument}"
    clock = late.attribute("related_pin")
    arc = Group("timing", "", late.head, late.line)
    arc.tail = late.tail
    for item in late.items:
        if not isinstance(item, Group) or item.kind not in ("cell_rise", "cell_fall"):
            arc.items.append(item)
            continue
        edge = "rise" if item.kind == "cell_rise" else "fall"
        index_text = item.complex("index_1")
        values_text = item.complex("values")
        if index_text is None or values_text is None or item.complex("index_2") is not None:
            fail(f"{where}: {item.kind} is not a table over the output load")
        index = numbers(index_text, where)
        late_values = numbers(values_text, where)
        if len(index) != len(late_values):
            fail(f"{where}: {item.kind} index and values differ in length")
        def measured(load):
            key = (pin.argument, edge, f"{load:.5f}")
            if key not in figures:
                fail(f"{where}: no earliest {edge} arrival measured at {load:.5f} fF")
            measured_clock, arrival = figures[key]
            if measured_clock != clock:
                fail(f"{where}: the earliest {edge} launch is on {measured_clock}, the model's arc on {clock}")
            used.add(key)
            return arrival

        points = [measured(load) for load in index]
        for load, point, late_value in zip(index, points, late_values):
            if point > late_value:
                fail(f"{where}: earliest {edge} arrival {point:.5f} ps at {load:.5f} fF exceeds the "
                     f"model's latest {late_value:.5f} ps")
        # Where the straight line between two loads passes above the arrival midway or at the port's SDC
        # load, both ends come down by the largest difference, so that a timer's interpolation stays at or
        # below the arrival there.
        lowered = list(points)
        for slot in range(len(index) - 1):
            low, high = index[slot], index[slot + 1]
            checks = [(low + high) / 2]
            if low < sdc_loads[pin.argument] < high:
                checks.append(sdc_loads[pin.argument])
            excess = max((points[slot] * (high - load) + points[slot + 1] * (load - low)) / (high - low)
                         - measured(load) for load in checks)
            if excess > 0:
                lowered[slot] = min(lowered[slot], points[slot] - excess)
                lowered[slot + 1] = min(lowered[slot + 1], points[slot + 1] - excess)
        # Rounded down, so that no figure exceeds the arrival
        values = [f"{math.floor(value * 1e5) / 1e5:.5f}" for value in lowered]
        table = Group(item.kind, item.argument, item.head, item.line)
        table.tail = item.tail
        for line in item.items:
            match = COMPLEX.match(line) if isinstance(line, str) else None
            if match and match.group(2) == "values":
                line = f'{match.group(1)}values("{",".join(values)}");'
            table.items.append(line)
        arc.items.append(table)
    return arc


def arc_key(arc):
    return (arc.attribute("related_pin") or "", arc.attribute("timing_type") or "", "\n".join(arc.lines()))


def text_of(root):
    lines = []
    for item in root.items:
        lines.extend(item.lines() if isinstance(item, Group) else [item])
    return "\n".join(lines) + "\n"


def set_comment(library, raw, what):
    comment = (f'  comment                        : "Generated by {GENERATOR} from the output of '
               f'write_timing_model: {what}. Do not edit.";')
    positions = [position for position, item in enumerate(library.items)
                 if isinstance(item, str) and SIMPLE.match(item) and SIMPLE.match(item).group(2) == "comment"]
    if len(positions) != 1:
        fail(f"{raw}: the library has {len(positions)} comment attributes, expected one to carry the generator's name")
    library.items[positions[0]] = comment


def generate(raw, early_path, inputs_path, corner, output, early_output):
    root, library = parse(raw)
    figures, sdc_loads = read_early(early_path, corner)
    input_figures, max_delay = read_inputs(inputs_path, corner)
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{raw}: {len(cells)} cells, expected one")
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]

    # Put each pin's arcs in a fixed order, where the first one stood
    # The tool gives a pin's arcs in an order that changes from run to run where the pin has arcs to both
    # clocks (rst_n), so one database gave two different files. The arcs are sorted by related pin, then
    # timing type, then the group's own text.
    for pin in pins:
        arcs = pin.children("timing")
        for arc in arcs:
            if arc.attribute("timing_type") is None:
                fail(f"{raw}:{arc.line}: timing group without a timing_type")
        ordered = iter(sorted(arcs, key=arc_key))
        pin.items = [next(ordered) if isinstance(item, Group) and item.kind == "timing" else item
                     for item in pin.items]
    # Put the sign-off derates into the input arcs
    changes = input_arcs(pins, input_figures, max_delay, inputs_path)
    if not changes:
        fail(f"{raw}: no input has a setup or hold arc")
    set_comment(library, raw, "arcs in a fixed order; input setup and hold measured with the sign-off derates; "
                "the clock-to-output arcs are the latest launch, for setup")
    Path(output).write_text(text_of(root))

    # Write the early model, with each clock-to-output arc from the earliest launch
    # The tool keeps one arc per output, from the latest launch, which serves setup at the top and hides
    # hold there. The early arcs take the earliest arrivals that flow/views.tcl measured with the sign-off
    # derates in place, and keep the tool's transition tables, because the output's driver is the same cell
    # on both paths. They go in a model of their own, because OpenSTA gave two parallel arcs of one type
    # the first one's delays. A top reads the early model for hold (read_liberty -min) and the other for
    # setup.
    used = set()
    measured_ports = {key[0] for key in figures}
    early_count = 0
    for pin in pins:
        late = [arc for arc in pin.children("timing") if arc.attribute("timing_type") == "rising_edge"]
        if pin.attribute("direction") == "output" and late:
            if len(late) != 1:
                fail(f"{raw}: pin {pin.argument} has {len(late)} clock-to-output arcs, expected the one "
                     f"that the model writer keeps")
            early = early_arc(pin, late[0], figures, sdc_loads, used)
            pin.items = [early if item is late[0] else item for item in pin.items]
            early_count += 1
        elif pin.argument in measured_ports:
            fail(f"{early_path}: {pin.argument} was measured but has no clock-to-output arc in the model")
    # Loads outside an output's own table are measured for the union of all tables, so only ports count.
    unused_ports = sorted({key[0] for key in figures} - {key[0] for key in used})
    if unused_ports:
        fail(f"{early_path}: figures for {unused_ports[:3]} found no arc")
    name = f"danube_duc_{corner}"
    if library.head != f"library ({name}) {{":
        fail(f"{raw}: library is {library.head!r}, expected {name}")
    library.head = f"library ({name}_early) {{"
    set_comment(library, raw, "arcs in a fixed order; input setup and hold measured with the sign-off derates; "
                "the clock-to-output arcs are the earliest launch, for hold")
    Path(early_output).write_text(text_of(root))
    return early_count, changes


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off timing model of one corner.")
    parser.add_argument("--raw", required=True, help="model as write_timing_model wrote it")
    parser.add_argument("--early", required=True, help="earliest clock-to-output figures from flow/views.tcl")
    parser.add_argument("--inputs", required=True, help="input setup and hold figures from flow/views.tcl")
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--out", required=True, help="hand-off model to write, for setup")
    parser.add_argument("--out-early", required=True, help="hand-off model to write, for hold")
    arguments = parser.parse_args()
    count, changes = generate(arguments.raw, arguments.early, arguments.inputs, arguments.corner, arguments.out,
                              arguments.out_early)
    low, high = min(changes), max(changes)
    print(f"{arguments.out}: arcs ordered, {len(changes)} input constraints measured with the derates, "
          f"{low[0]:+.1f} ps ({low[1]} {low[2]} {low[3]}) to {high[0]:+.1f} ps ({high[1]} {high[2]} {high[3]}) "
          f"from the model writer's")
    print(f"{arguments.out_early}: arcs ordered, earliest clock to output on {count} outputs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (GeneratorError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
