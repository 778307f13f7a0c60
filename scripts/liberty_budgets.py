#!/usr/bin/env python3
# Liberty models against the port budgets
#
# Each corner has two models: danube_duc_CORNER.lib, whose clock-to-output arcs are the latest launch and
# serve setup, and danube_duc_CORNER_early.lib, whose clock-to-output arcs are the earliest launch and serve
# hold. Output setup is judged on the first and output hold on the second.

import argparse
import bisect
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
CORNER_LABELS = {"slow": "SS", "fast": "FF"}

# Interfaces by edge, and the clock that the specification puts on each
INTERFACES = (
    ("west", "cb", r"cb_.*", "clk"),
    ("east", "ifft", r"ifft_.*", "clk"),
    ("north", "smp", r"smp_.*", "clk"),
    ("south", "axi", r"axi_.*|irq", "aclk"),
    ("south", "scan", r"scan_(in|out)\[\d+\]", None),
)

# Largest difference between a model margin and the routed slack
# The input arcs are measured with the sign-off derates (flow/views.tcl) and the clock-to-output arcs count
# them too. What remains between an input's margin and its routed slack is the outside edge: the budget
# counts from the mean arrival without OCV, and sign-off launches from the reference register's clock pin,
# derated late for setup and early for hold (about 25 ps at SS). The bound of 60 ps stands from the models
# without input derates, where the 5% derates could move a margin by about 52 ps on the longest port path
# at SS.
TOLERANCE = 60.0

# An early arc read at the SDC load may exceed the routed earliest arrival by no more than this: the
# generator keeps the table at or below the arrival there, and the routed report gives times to 0.01 ps.
EARLY_ROUNDING = 0.01

# Responses are OKAY or SLVERR only, so bit 0 of both is a tie cell with no arc.
CONSTANT_OUTPUTS = ("axi_bresp[0]", "axi_rresp[0]")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Liberty reader

TOKEN = re.compile(r'[ \t\r\n]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!&|^*$]+)|(\\\n)|(.))', re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        start = match.start(match.lastindex)
        line += text.count("\n", position, start)
        comment, string, word, continuation, other = match.groups()
        if comment is None and continuation is None:
            if other is not None and other not in "(){}:;,":
                fail(f"{path}:{line}: unexpected character {other!r}")
            if string is not None:
                tokens.append(("string", string[1:-1], line))
            elif word is not None:
                tokens.append(("word", word, line))
            elif other is not None:
                tokens.append((other, other, line))
        line += text.count("\n", start, match.end(0))
        position = match.end(0)
    return tokens


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = tokenize(text, path)
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("eof", "", tokens[-1][2] if tokens else 0)

    def expect(kind):
        nonlocal position
        token = peek()
        if token[0] != kind:
            fail(f"{path}:{token[2]}: expected {kind!r}, found {token[1]!r}")
        position += 1
        return token

    def parse_group_body(group):
        nonlocal position
        while True:
            token = peek()
            if token[0] == "}":
                position += 1
                return
            if token[0] == "eof":
                fail(f"{path}: group {group.kind} from line {group.line} is not closed")
            name = expect("word")[1]
            following = peek()
            if following[0] == ":":
                position += 1
                value = peek()
                if value[0] not in ("word", "string"):
                    fail(f"{path}:{value[2]}: attribute {name} has no value")
                position += 1
                # The model writer leaves the semicolon off some attributes (area), so the end of the line closes them.
                if peek()[0] == ";":
                    position += 1
                elif peek()[2] == value[2]:
                    fail(f"{path}:{value[2]}: attribute {name} is not closed")
                group.attributes[name] = value[1]
            elif following[0] == "(":
                position += 1
                arguments = []
                while peek()[0] != ")":
                    token = peek()
                    if token[0] in ("word", "string"):
                        arguments.append(token[1])
                    elif token[0] != ",":
                        fail(f"{path}:{token[2]}: unexpected {token[1]!r} in {name}(...)")
                    position += 1
                position += 1
                if peek()[0] == "{":
                    position += 1
                    child = Group(name, arguments, following[2])
                    parse_group_body(child)
                    group.groups.append(child)
                elif peek()[0] == ";":
                    position += 1
                    group.complex[name] = arguments
                else:
                    fail(f"{path}:{following[2]}: {name}(...) is neither a group nor closed by a semicolon")
            else:
                fail(f"{path}:{following[2]}: cannot read {name} {following[1]!r}")

    expect("word")
    expect("(")
    library_name = expect("string")[1] if peek()[0] == "string" else expect("word")[1]
    expect(")")
    expect("{")
    library = Group("library", [library_name], 1)
    parse_group_body(library)
    if peek()[0] != "eof":
        fail(f"{path}:{peek()[2]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", "").split(",") if item.strip()]
    except ValueError:
        fail(f"{where}: cannot read numbers {text!r}")


def read_table(group, where):
    # A table is scalar, or one-dimensional over the output load.
    if "values" not in group.complex:
        fail(f"{where}: {group.kind} has no values")
    rows = [numbers(row, where) for row in group.complex["values"]]
    if "index_2" in group.complex or len(rows) != 1:
        fail(f"{where}: {group.kind} has two dimensions, which this check does not read")
    values = rows[0]
    if "index_1" not in group.complex:
        if len(values) != 1:
            fail(f"{where}: {group.kind} has {len(values)} values and no index")
        return None, values
    index = numbers(group.complex["index_1"][0], where)
    if len(index) != len(values) or len(index) < 2 or index != sorted(index):
        fail(f"{where}: {group.kind} index and values do not match")
    return index, values


def interpolate(index, values, point, where):
    if index is None:
        return values[0]
    if point < index[0] or point > index[-1]:
        fail(f"{where}: load {point} fF lies outside the table ({index[0]} to {index[-1]} fF)")
    slot = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (point - low) / (high - low)


def template_axis(library, name, where):
    for template in library.find("lu_table_template"):
        if template.names and template.names[0] == name:
            variable = template.attributes.get("variable_1")
            if variable != "total_output_net_capacitance" or "variable_2" in template.attributes:
                fail(f"{where}: template {name} is over {variable}, not the output load alone")
            return
    fail(f"{where}: template {name} is not defined")


def read_model(path):
    library = parse_liberty(path)
    units = (library.attributes.get("time_unit"), library.complex.get("capacitive_load_unit"))
    if units[0] != "1ps" or units[1] not in (["1", "fF"], ["1", "ff"]):
        fail(f"{path}: units are {units}, expected 1ps and 1 fF")
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    for pin in cells[0].find("pin") + [member for bus in cells[0].find("bus") for member in bus.find("pin")]:
        name = pin.names[0]
        where = f"{path}: pin {name}"
        arcs = {}
        tree = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind is None:
                fail(f"{where}: timing group at line {timing.line} has no timing_type")
            tables = {}
            for table in timing.groups:
                if table.names and table.names[0] != "scalar":
                    template_axis(library, table.names[0], where)
                tables[table.kind] = read_table(table, f"{where} {kind} line {table.line}")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if "cell_rise" not in tables or tables["cell_rise"][0] is not None:
                    fail(f"{where}: {kind} at line {timing.line} has no scalar cell_rise")
                tree[kind] = tables["cell_rise"][1][0]
                continue
            if related is None:
                fail(f"{where}: {kind} at line {timing.line} has no related_pin")
            arcs.setdefault((kind, related), []).append(tables)
        pins[name] = {"direction": pin.attributes.get("direction"), "arcs": arcs, "tree": tree}
    if not pins:
        fail(f"{path}: no pins")
    return pins


# Constraints reader

def glob_to_regex(pattern):
    # Brackets in port names are bus indices, not character classes.
    return "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)


class Constraints:
    def __init__(self, path, inputs, outputs):
        self.path = path
        self.inputs = inputs
        self.outputs = outputs
        self.periods = {}
        self.clock_ports = {}
        self.source_latency = {}
        self.uncertainty = {}
        self.loads = {}
        self.delays = {}
        self.variables = {}

    def ports(self, expression, where):
        expression = expression.strip()
        if expression.startswith("$"):
            name = expression[1:]
            if name not in self.variables or not isinstance(self.variables[name], list):
                fail(f"{where}: {expression} is not a port list")
            return self.variables[name]
        if expression == "[all_outputs]":
            return sorted(self.outputs)
        match = re.fullmatch(r"\[all_inputs -no_clocks\]", expression)
        if match:
            return sorted(set(self.inputs) - set(self.clock_ports.values()))
        match = re.fullmatch(r"\[get_ports (\{([^{}]*)\}|[^\s{}]+)\]", expression)
        if not match:
            fail(f"{where}: cannot read ports {expression!r}")
        words = (match.group(2) if match.group(2) is not None else match.group(1)).split()
        found = []
        for word in words:
            regex = re.compile(glob_to_regex(word))
            hits = [port for port in sorted(self.inputs | self.outputs) if regex.fullmatch(port)]
            if not hits:
                fail(f"{where}: {word} matches no port")
            found.extend(hits)
        return found

    def clocks(self, expression, where):
        if expression == "[all_clocks]":
            return list(self.periods)
        match = re.fullmatch(r"\[get_clocks \{?(\w+)\}?\]", expression)
        if not match or match.group(1) not in self.periods:
            fail(f"{where}: cannot read clocks {expression!r}")
        return [match.group(1)]


def options(words, flags, valued, where):
    found = {}
    rest = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in flags:
            found[word] = True
        elif word in valued:
            if index + 1 >= len(words):
                fail(f"{where}: {word} has no value")
            found[word] = words[index + 1]
            index += 1
        elif word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
            fail(f"{where}: unknown option {word}")
        else:
            rest.append(word)
        index += 1
    return found, rest


def tcl_words(text, where):
    # Split on white space, keeping braces and brackets whole.
    words = []
    current = ""
    depth = 0
    for char in text:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                fail(f"{where}: unbalanced {char}")
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth:
        fail(f"{where}: unbalanced braces or brackets")
    if current:
        words.append(current)
    return words


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


# Commands that carry nothing a port budget needs, each with the reason
IGNORED = {
    "source": "helper procedures",
    "set_timing_derate": "the models' arcs are measured with the derates, and routed slack includes them",
    "set_case_analysis": "test controls",
    "set_driving_cell": "the models' input arcs are scalar, written with this driver in place",
    "set_max_delay": "reset arrival, not a port budget",
    "set_false_path": "reset hold, not a port budget",
}


def read_constraints(path, inputs, outputs):
    sdc = Constraints(path, inputs, outputs)
    lines = Path(path).read_text().splitlines()
    joined = []
    pending = ""
    first = 0
    for number_, line in enumerate(lines, 1):
        if not pending:
            first = number_
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        joined.append((first, pending + line))
        pending = ""
    if pending:
        fail(f"{path}:{first}: continuation runs past the end")

    for line_number, line in joined:
        where = f"{path}:{line_number}"
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if re.fullmatch(r"if \{ !\[info exists ::env\(\w+\)\] \} \{", text) or text == "}":
            continue
        words = tcl_words(text, where)
        command = words[0]
        if command in IGNORED:
            continue
        if command == "create_clock":
            found, rest = options(words[1:], (), ("-name", "-period", "-waveform"), where)
            if "-name" not in found or "-period" not in found or len(rest) != 1:
                fail(f"{where}: cannot read create_clock")
            ports = sdc.ports(rest[0], where)
            if len(ports) != 1:
                fail(f"{where}: clock on {len(ports)} ports")
            sdc.periods[found["-name"]] = number(found["-period"], where)
            sdc.clock_ports[found["-name"]] = ports[0]
        elif command == "set_clock_latency":
            found, rest = options(words[1:], ("-source", "-early", "-late"), (), where)
            if "-source" not in found or len(rest) != 2 or ("-early" in found) == ("-late" in found):
                fail(f"{where}: cannot read set_clock_latency")
            side = "early" if "-early" in found else "late"
            for clock in sdc.clocks(rest[1], where):
                sdc.source_latency.setdefault(clock, {})[side] = number(rest[0], where)
        elif command == "set_clock_uncertainty":
            found, rest = options(words[1:], ("-setup", "-hold"), (), where)
            if len(rest) != 2 or ("-setup" in found) == ("-hold" in found):
                fail(f"{where}: cannot read set_clock_uncertainty")
            side = "setup" if "-setup" in found else "hold"
            for clock in sdc.clocks(rest[1], where):
                sdc.uncertainty.setdefault(clock, {})[side] = number(rest[0], where)
        elif command == "set_load":
            if len(words) != 3:
                fail(f"{where}: cannot read set_load")
            for port in sdc.ports(words[2], where):
                sdc.loads[port] = number(words[1], where)
        elif command == "set":
            if len(words) != 3:
                fail(f"{where}: cannot read set")
            name, value = words[1], words[2]
            match = re.fullmatch(r"\[at_mean_arrival (\w+)\]", value)
            if match:
                if match.group(1) not in sdc.periods:
                    fail(f"{where}: {match.group(1)} is not a clock")
                sdc.variables[name] = ("clock", match.group(1))
            else:
                sdc.variables[name] = sdc.ports(value, where)
        elif command in ("set_input_delay", "set_output_delay"):
            clock = None
            body = []
            for word in words[1:]:
                if word.startswith("{*}$"):
                    value = sdc.variables.get(word[4:])
                    if not isinstance(value, tuple):
                        fail(f"{where}: {word} is not a clock reference")
                    clock = value[1]
                else:
                    body.append(word)
            found, rest = options(body, ("-max", "-min"), ("-clock",), where)
            clock = found.get("-clock", clock)
            if clock not in sdc.periods or len(rest) != 2 or ("-max" in found) == ("-min" in found):
                fail(f"{where}: cannot read {command}")
            side = "max" if "-max" in found else "min"
            direction = "input" if command == "set_input_delay" else "output"
            for port in sdc.ports(rest[1], where):
                if (port in sdc.inputs) != (direction == "input"):
                    fail(f"{where}: {port} is not an {direction}")
                entry = sdc.delays.setdefault(port, {"clock": clock})
                if entry["clock"] != clock:
                    fail(f"{where}: {port} has delays on two clocks")
                entry[side] = number(rest[0], where)
        else:
            fail(f"{where}: command {command} is not read by this check")

    for clock in sdc.periods:
        if set(sdc.uncertainty.get(clock, {})) != {"setup", "hold"}:
            fail(f"{path}: clock {clock} lacks setup or hold uncertainty")
        latency = sdc.source_latency.setdefault(clock, {"early": 0.0, "late": 0.0})
        if set(latency) != {"early", "late"}:
            fail(f"{path}: clock {clock} has source latency on one side only")
    return sdc


# Sample of ports

def read_pin_order(path):
    edges = {}
    order = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("north", "south", "east", "west"):
            fail(f"{path}:{line_number}: cannot read {line!r}")
        if fields[3] in edges:
            fail(f"{path}:{line_number}: {fields[3]} is listed twice")
        edges[fields[3]] = fields[0]
        order.append(fields[3])
    return edges, order


def choose_sample(order, edges, directions, margin_of):
    # Take the two ends of each interface and direction along its edge, its middle port, and the port
    # that leaves the least margin in the models.
    sample = []
    for edge, interface, pattern, clock in INTERFACES:
        regex = re.compile(pattern)
        for direction in ("input", "output"):
            ports = [port for port in order if regex.fullmatch(port) and directions.get(port) == direction
                     and port not in CONSTANT_OUTPUTS]
            if not ports:
                continue
            if any(edges[port] != edge for port in ports):
                fail(f"{interface} {direction}s are not all on the {edge} edge")
            margins = {port: margin_of(port) for port in ports}
            if clock and any(margins[port][1] != clock for port in ports):
                fail(f"{interface} {direction}s are not all timed on {clock}")
            tightest = min(ports, key=lambda port: (margins[port][0], order.index(port)))
            for port in (ports[0], ports[len(ports) // 2], ports[-1], tightest):
                if port not in sample:
                    sample.append(port)
    return sample


# Budget figures

def arc_tables(model, port, kind, clock_port, corner):
    pin = model.get(port)
    if pin is None:
        fail(f"{CORNER_LABELS[corner]} model has no pin {port}")
    tables = pin["arcs"].get((kind, clock_port))
    if not tables:
        fail(f"{CORNER_LABELS[corner]} model has no {kind} arc from {clock_port} to {port}")
    if len(tables) != 1:
        fail(f"{CORNER_LABELS[corner]} model has {len(tables)} {kind} arcs from {clock_port} to {port}")
    return tables[0]


def constraint_value(tables, where):
    values = []
    for name in ("rise_constraint", "fall_constraint"):
        if name in tables:
            index, row = tables[name]
            if index is not None:
                fail(f"{where}: {name} has an index, expected a scalar")
            values.append(row[0])
    if not values:
        fail(f"{where}: no constraint table")
    return max(values)


def clock_to_output(tables, load, where):
    figures = {}
    for name in ("cell_rise", "cell_fall"):
        if name not in tables:
            fail(f"{where}: no {name} table")
        index, row = tables[name]
        figures[name] = (row[0], interpolate(index, row, load, where))
    smallest = [figures[name][0] for name in figures]
    at_load = [figures[name][1] for name in figures]
    return {"first_max": max(smallest), "first_min": min(smallest),
            "load_max": max(at_load), "load_min": min(at_load)}


def port_figures(port, models, early_models, sdc, directions, arrivals, routed):
    delay = sdc.delays.get(port)
    if delay is None or "max" not in delay or "min" not in delay:
        fail(f"{port} lacks a -max or -min delay in {sdc.path}")
    clock = delay["clock"]
    clock_port = sdc.clock_ports[clock]
    period = sdc.periods[clock]
    latency = sdc.source_latency[clock]
    # The input or output delay starts from the late source latency and the register sees the early one
    # for setup, and the other way round for hold.
    spread = latency["late"] - latency["early"]
    setup_uncertainty = sdc.uncertainty[clock]["setup"] + spread
    hold_uncertainty = sdc.uncertainty[clock]["hold"] + spread
    figures = {"port": port, "clock": clock, "max": delay["max"], "min": delay["min"],
               "direction": directions[port], "margins": {}, "arcs": {}}
    # The models are written with propagated clocks, so their arcs count from the edge at the clock pin and
    # hold the tree. The budgets count from the mean arrival at the registers, which moves the outside
    # launch or capture edge to the pin time plus that arrival.
    for corner in CORNERS:
        where = f"{CORNER_LABELS[corner]} {port}"
        arrival = arrivals[(clock, corner)]
        if directions[port] == "input":
            setup = constraint_value(arc_tables(models[corner], port, "setup_rising", clock_port, corner), where)
            hold = constraint_value(arc_tables(models[corner], port, "hold_rising", clock_port, corner), where)
            figures["arcs"][corner] = {"setup": setup, "hold": hold}
            figures["margins"][(corner, "setup")] = period - arrival - delay["max"] - setup - setup_uncertainty
            figures["margins"][(corner, "hold")] = arrival + delay["min"] - hold_uncertainty - hold
        else:
            if port not in sdc.loads:
                fail(f"{port} has no set_load in {sdc.path}")
            # Setup rests on the latest clock to output, hold on the earliest, each from its own model.
            tables = arc_tables(models[corner], port, "rising_edge", clock_port, corner)
            output = clock_to_output(tables, sdc.loads[port], where)
            early_tables = arc_tables(early_models[corner], port, "rising_edge", clock_port, corner)
            early = clock_to_output(early_tables, sdc.loads[port], f"{where} early")
            if early["load_max"] > output["load_max"]:
                fail(f"{where}: the early model's clock to output exceeds the late model's")
            output["early_first_min"] = early["first_min"]
            output["early_load_min"] = early["load_min"]
            figures["arcs"][corner] = output
            # The outside capture edge is sign-off's own required time at the port: the SDC's reference
            # register as OpenSTA clocks it, with the derates and the output delay. The launch adds the
            # clock's source latency, which the arcs leave out. The margins then differ from the routed
            # slack by the arcs alone.
            required = {check: routed[corner].get((port, check)) for check in ("setup", "hold")}
            if None in required.values():
                fail(f"{where}: the routed {corner} report lacks setup or hold of {port}")
            figures["margins"][(corner, "setup")] = (required["setup"]["required"]
                                                     - (output["load_max"] + latency["late"]))
            figures["margins"][(corner, "hold")] = (early["load_min"] + latency["early"]
                                                    - required["hold"]["required"])
    return figures


# Routed slack

def read_routed(path, corner):
    slack = {}
    arrivals = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1].strip() != "# end":
        fail(f"{path}: report is incomplete")
    if not lines[0].startswith(f"# corner {corner},"):
        fail(f"{path}: not a report of the {corner} corner")
    for line_number, line in enumerate(lines, 1):
        if line.startswith("# mean_arrival "):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{line_number}: cannot read {line!r}")
            arrivals[fields[2]] = number(fields[3], path)
            continue
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[1] not in ("setup", "hold"):
            fail(f"{path}:{line_number}: cannot read {line!r}")
        slack[(fields[0], fields[1])] = {"slack": number(fields[2], path), "arrival": number(fields[3], path),
                                         "required": number(fields[4], path), "latency": number(fields[5], path),
                                         "register": fields[6]}
    return slack, arrivals


def main():
    parser = argparse.ArgumentParser(description="Check the block's Liberty models against the port budgets.")
    parser.add_argument("--views", default=str(ROOT / "views"), help="folder with the models and the pin order")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--ports-out", help="write the timed ports to this file and stop")
    parser.add_argument("--routed", action="append", default=[], metavar="CORNER=REPORT",
                        help="port slack from scripts/liberty_budgets.tcl, for slow and fast")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help=f"largest difference between model margin and routed slack (ps, default {TOLERANCE:g})")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    paths = {corner: views / f"danube_duc_{corner}.lib" for corner in CORNERS}
    early_paths = {corner: views / f"danube_duc_{corner}_early.lib" for corner in CORNERS}
    print(f"reading {', '.join(str(paths[corner]) for corner in CORNERS)}", flush=True)
    models = {corner: read_model(paths[corner]) for corner in CORNERS}
    print(f"reading {', '.join(str(early_paths[corner]) for corner in CORNERS)}", flush=True)
    early_models = {corner: read_model(early_paths[corner]) for corner in CORNERS}
    directions = {name: pin["direction"] for name, pin in models["slow"].items()}
    for corner in CORNERS:
        for model, label in ((models[corner], ""), (early_models[corner], " early")):
            if {name: pin["direction"] for name, pin in model.items()} != directions:
                fail(f"the {CORNER_LABELS[corner]}{label} model's pins differ from the SS model's")
        # The early model differs from the late one only in its clock-to-output arcs.
        for name, pin in models[corner].items():
            early = early_models[corner][name]
            if pin["tree"] != early["tree"] or \
                    {key: arcs for key, arcs in pin["arcs"].items() if key[0] != "rising_edge"} != \
                    {key: arcs for key, arcs in early["arcs"].items() if key[0] != "rising_edge"}:
                fail(f"pin {name}: the {CORNER_LABELS[corner]} early model differs from the late one "
                     f"beyond the clock-to-output arcs")
            if set(pin["arcs"]) != set(early["arcs"]):
                fail(f"pin {name}: the {CORNER_LABELS[corner]} early model has other arcs than the late one")
    inputs = {name for name, direction in directions.items() if direction == "input"}
    outputs = {name for name, direction in directions.items() if direction == "output"}

    # The model writer gives the supplies as plain input pins, not pg_pin groups.
    supplies = sorted(name for name in ("VDD", "VSS") if name in directions and not models["slow"][name]["arcs"])
    if supplies:
        print(f"note: {' and '.join(supplies)} are plain input pins in the models, not supply pins")
        for name in supplies:
            del directions[name]
            inputs.discard(name)

    edges, order = read_pin_order(views / "danube_duc_pin_order.txt")
    if set(edges) != set(directions):
        missing = sorted(set(edges) ^ set(directions))
        fail(f"pin order and models disagree on {len(missing)} ports, for example {missing[:3]}")

    print(f"reading {arguments.sdc}", flush=True)
    sdc = read_constraints(arguments.sdc, inputs, outputs)
    for clock, period in sdc.periods.items():
        latency = sdc.source_latency[clock]
        print(f"clock {clock}: period {period:g} ps, uncertainty {sdc.uncertainty[clock]['setup']:g} ps setup "
              f"and {sdc.uncertainty[clock]['hold']:g} ps hold, source latency {latency['early']:g} to "
              f"{latency['late']:g} ps")

    for port in CONSTANT_OUTPUTS:
        if any(models[corner][port]["arcs"] for corner in CORNERS):
            fail(f"{port} is taken as constant but has timing arcs")
    print(f"note: {' and '.join(CONSTANT_OUTPUTS)} are tied low and have no arcs")
    timed = [port for port in order if port in sdc.delays and port not in CONSTANT_OUTPUTS]
    if arguments.ports_out:
        Path(arguments.ports_out).write_text("".join(port + "\n" for port in timed))
        print(f"{len(timed)} timed ports written to {arguments.ports_out}")
        return 0

    # Read the routed slack and the mean clock arrivals
    routed = {}
    arrivals = {}
    for item in arguments.routed:
        corner, _, report = item.partition("=")
        if corner not in CORNERS or not report:
            fail(f"--routed {item}: expected slow=REPORT or fast=REPORT")
        print(f"reading {report}", flush=True)
        routed[corner], means = read_routed(report, corner)
        for clock in sdc.periods:
            if clock not in means:
                fail(f"{report} gives no mean arrival of {clock}")
            arrivals[(clock, corner)] = means[clock]
    if set(routed) != set(CORNERS):
        fail("the budgets count from the mean clock arrival, which the routed reports give: "
             "--routed needs a report for each corner")

    # Hold the mean arrival to the model's own tree
    failures = 0
    for clock, clock_port in sdc.clock_ports.items():
        for corner in CORNERS:
            tree = models[corner][clock_port]["tree"]
            if set(tree) != {"min_clock_tree_path", "max_clock_tree_path"}:
                fail(f"{CORNER_LABELS[corner]} model has no clock tree arcs on {clock_port}")
            low, high = tree["min_clock_tree_path"], tree["max_clock_tree_path"]
            arrival = arrivals[(clock, corner)]
            inside = low <= arrival <= high
            failures += not inside
            print(f"clock {clock} at {CORNER_LABELS[corner]}: mean arrival {arrival:.1f} ps, model tree "
                  f"{low:.1f} to {high:.1f} ps  {'PASS' if inside else 'FAIL'}")

    figures = {port: port_figures(port, models, early_models, sdc, directions, arrivals, routed) for port in timed}

    def margin_of(port):
        return min(figures[port]["margins"].values()), figures[port]["clock"]

    sample = choose_sample(order, edges, directions, margin_of)
    for edge in ("north", "south", "east", "west"):
        if not any(edges[port] == edge for port in sample):
            fail(f"no sampled port on the {edge} edge")

    # Judge every timed port
    results = {}
    bands = {}
    for port in timed:
        row = figures[port]
        problems = [f"{check} {CORNER_LABELS[corner]}" for (corner, check), margin in row["margins"].items()
                    if margin < 0]
        row["gaps"] = {}
        for corner in CORNERS:
            for check in ("setup", "hold"):
                figure = routed[corner].get((port, check))
                if figure is None:
                    fail(f"routed {corner} report lacks {check} of {port}")
                row[(corner, check)] = figure["slack"]
                if figure["slack"] < 0:
                    problems.append(f"routed {check} {CORNER_LABELS[corner]}")
                gap = row["margins"][(corner, check)] - figure["slack"]
                row["gaps"][(corner, check)] = gap
                key = (row["clock"], row["direction"], check, corner)
                band = bands.setdefault(key, [gap, port, gap, port, 0])
                if gap < band[0]:
                    band[0:2] = [gap, port]
                if gap > band[2]:
                    band[2:4] = [gap, port]
                band[4] += 1
                if abs(gap) > arguments.tolerance:
                    problems.append(f"model {check} {CORNER_LABELS[corner]} {gap:+.0f} ps from routed")
                # The early model must not promise an output more hold margin than the routed block has.
                if row["direction"] == "output" and check == "hold" and gap > EARLY_ROUNDING:
                    problems.append(f"early model hold {CORNER_LABELS[corner]} {gap:+.2f} ps above routed")
        results[port] = problems
        failures += bool(problems)

    for direction in ("input", "output"):
        print()
        if direction == "input":
            print("Inputs: setup and hold arcs, and the margin left in the budget (ps)")
            print(f"{'port':<20} {'edge':<5} {'clock':<5} {'max':>5} {'min':>4} {'SS su':>6} {'SS ho':>6} "
                  f"{'FF su':>6} {'FF ho':>6} {'su SS':>6} {'su FF':>6} {'ho SS':>6} {'ho FF':>6}", end="")
        else:
            print("Outputs: clock to output at the first load index / at the SDC load (SS latest, FF earliest), "
                  "and the margin (ps)")
            print(f"{'port':<20} {'edge':<5} {'clock':<5} {'max':>5} {'min':>4} {'load':>4} {'SS max':>13} "
                  f"{'FF early':>13} {'su SS':>6} {'su FF':>6} {'ho SS':>6} {'ho FF':>6}", end="")
        print(f" {'routed su':>9} {'routed ho':>9} {'gap su':>6} {'gap ho':>6}  result")
        for port in sample:
            row = figures[port]
            if row["direction"] != direction:
                continue
            margins = row["margins"]
            line = f"{port:<20} {edges[port]:<5} {row['clock']:<5} {row['max']:>5g} {row['min']:>4g} "
            if direction == "input":
                line += " ".join(f"{row['arcs'][corner][check]:>6.1f}" for corner in CORNERS
                                 for check in ("setup", "hold"))
            else:
                slow, fast = row["arcs"]["slow"], row["arcs"]["fast"]
                line += f"{sdc.loads[port]:>4g} {slow['first_max']:>6.1f}/{slow['load_max']:<6.1f} "
                line += f"{fast['early_first_min']:>6.1f}/{fast['early_load_min']:<6.1f}"
            line += " " + " ".join(f"{margins[(corner, check)]:>6.1f}" for check in ("setup", "hold")
                                   for corner in CORNERS)
            line += (f" {row[('slow', 'setup')]:>9.1f} {row[('fast', 'hold')]:>9.1f}"
                     f" {row['gaps'][('slow', 'setup')]:>6.1f} {row['gaps'][('fast', 'hold')]:>6.1f}")
            problems = results[port]
            print(f"{line}  {'PASS' if not problems else 'FAIL (' + ', '.join(problems) + ')'}", flush=True)

    # Report the misses outside the sample
    others = [port for port in timed if port not in sample and results[port]]
    if others:
        print()
        print("Misses among the other timed ports")
        for port in others:
            print(f"{port:<20} {edges[port]:<5} {figures[port]['clock']:<5}  FAIL ({', '.join(results[port])})")

    print()
    print(f"Model margin less routed slack over all {len(timed)} timed ports (ps)")
    print(f"{'clock':<5} {'direction':<9} {'check':<5} {'corner':<6} {'ports':>5} {'least':>7} {'most':>7}  "
          f"ports at the ends")
    for key in sorted(bands):
        low, low_port, high, high_port, count = bands[key]
        print(f"{key[0]:<5} {key[1]:<9} {key[2]:<5} {CORNER_LABELS[key[3]]:<6} {count:>5} {low:>7.1f} {high:>7.1f}  "
              f"{low_port}, {high_port}")

    print()
    passed = sum(not problems for problems in results.values())
    print(f"tolerance {arguments.tolerance:g} ps; {len(timed)} timed ports, {passed} pass, {len(timed) - passed} fail")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except OSError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
