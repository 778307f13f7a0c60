# Floorplan and scan check

import argparse
import re
import sys

import odb

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.05
KEEP_OUT = 2.0
CHAIN_CLOCKS = ["clk"] * 7 + ["aclk"]
TOP_LAYER = "M7"
CHIP_LAYERS = ("M8", "M9")

# Edge of each port, by name
EDGES = [
    (r"cb_", "west"),
    (r"ifft_", "east"),
    (r"smp_", "north"),
    (r"(axi_|irq$|clk$|aclk$|rst_n$|aresetn$|test_mode$|scan_en$|scan_in|scan_out)", "south"),
]


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def reachable(net):
    # Loads and ports reached from a net directly or through buffers and inverters that the flow inserted
    loads = []
    ports = []
    nets = [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                nets.append(inst.findITerm("Y").getNet())
            else:
                loads.append(iterm)
    return loads, ports


def clock_port(net):
    # Trace a clock pin back through the tree and the clock gates to its port
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        inst = driver(net)
        if inst is None:
            return None
        cell = inst.getMaster().getName()
        if cell.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", cell):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def settings(path):
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("--db", required=True)
    parser.add_argument("--config", required=True, help="ORFS settings of the flow")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so only rows count against the keep-outs")
    parser.add_argument("--final", action="store_true",
                        help="a finished layout: the 46% target holds at the first placement, so utilization is only reported")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.db}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    check = Checker()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    width = um(block, core.dx())
    height = um(block, core.dy())

    # Utilization and aspect ratio
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    filler = ("FILLER", "DECAP")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
               if not inst.getMaster().getName().startswith(filler))
    utilization = 100.0 * area / (core.dx() * core.dy())
    if args.final:
        print(f"NOTE  utilization: {utilization:.1f}% of the core without fill and decap, "
              f"judged at the first placement only")
    else:
        check.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{utilization:.1f}% of a {width:.2f} x {height:.2f} um core, "
                     f"{len(cells)} cells and {len(macros)} macros, target {UTILIZATION}% +- {UTILIZATION_TOLERANCE}")
    aspect = width / height
    check.result("aspect", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                 f"{aspect:.3f}, target {ASPECT_RATIO} +- {ASPECT_TOLERANCE}")

    # Macros: count, orientation, rows and pairs
    banks = {}
    masks = []
    for inst in macros:
        match = re.search(r"gen_bank\\?\[(\d+)\\?\]", inst.getName())
        if match:
            banks[int(match.group(1))] = inst
        elif "u_mask_memory" in inst.getName():
            masks.append(inst)
    check.result("macro count", sorted(banks) == list(range(8)) and len(masks) == 2 and len(macros) == 10,
                 f"{len(banks)} banks, {len(masks)} mask SRAMs, {len(macros)} macros")
    turned = [inst.getName() for inst in macros if inst.getOrient() not in ("R0", "MY")]
    check.result("macro orientation", not turned and macros, "all R0 or MY" if not turned else " ".join(turned))
    loose = []
    for inst in macros:
        box = inst.getBBox()
        north = inst in masks or any(inst is banks.get(index) for index in range(4))
        if (north and box.yMax() != core.yMax()) or (not north and box.yMin() != core.yMin()):
            loose.append(inst.getName())
    check.result("macros flush", not loose and macros,
                 "north row on the top edge, south row on the bottom edge" if not loose else " ".join(loose))
    pairs = [masks] + [[banks[first], banks[first + 1]] for first in (0, 2, 4, 6) if first in banks and first + 1 in banks]
    facing = []
    for pair in pairs:
        if len(pair) != 2:
            continue
        west, east = sorted(pair, key=lambda inst: inst.getBBox().xMin())
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            facing.append(f"{west.getName()} {west.getOrient()} / {east.getName()} {east.getOrient()}")
    check.result("macro pairs", not facing and len(pairs) == 5, "pins face each other in every pair" if not facing else "; ".join(facing))

    # Keep-outs: no row and no legalized cell within the keep-out of a macro
    margin = int(KEEP_OUT * block.getDbUnitsPerMicron())
    crowded = set()
    strays = 0
    for inst in macros:
        box = inst.getBBox()
        zone = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for row in block.getRows():
            rbox = row.getBBox()
            if overlaps(zone, (rbox.xMin(), rbox.yMin(), rbox.xMax(), rbox.yMax())):
                crowded.add(inst.getName())
        for cell in cells:
            if not cell.isPlaced():
                continue
            cbox = cell.getBBox()
            if overlaps(zone, (cbox.xMin(), cbox.yMin(), cbox.xMax(), cbox.yMax())):
                strays += 1
                if not args.global_placement:
                    crowded.add(inst.getName())
    kept = "rows" if args.global_placement else "rows and cells"
    check.result("keep-outs", not crowded and macros, f"{KEEP_OUT} um free of {kept} around every macro"
                 + (f", {strays} cells still to be legalized out" if strays and args.global_placement else "")
                 if not crowded else "crowded: " + " ".join(sorted(crowded)))

    # Pins: every signal port on its edge
    wrong = []
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = next((side for pattern, side in EDGES if re.match(pattern, name)), None)
        found = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
                if box.xMin() == die.xMin():
                    found.add("west")
                if box.xMax() == die.xMax():
                    found.add("east")
                if box.yMin() == die.yMin():
                    found.add("south")
                if box.yMax() == die.yMax():
                    found.add("north")
        if edge is None or edge not in found:
            wrong.append(f"{name} ({' '.join(sorted(found)) or 'unplaced'}, wants {edge})")
    check.result("pin edges", not wrong, "every port on its edge" if not wrong else
                 f"{len(wrong)} ports off their edge: " + ", ".join(wrong[:10]))

    # Scan chains: from each scan input through the scan cells to its scan output
    scan_cells = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
    chained = set()
    broken = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        length = 0
        clocks = set()
        net = bterm.getNet() if bterm else None
        while net is not None:
            loads, ports = reachable(net)
            if f"scan_out[{chain}]" in ports:
                break
            scan_inputs = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if len(scan_inputs) != 1 or scan_inputs[0].getInst().getName() in chained:
                net = None
                break
            inst = scan_inputs[0].getInst()
            chained.add(inst.getName())
            clocks.add(clock_port(inst.findITerm("CLK").getNet()))
            if re.search(r"u_\w*reset", inst.getName()):
                clocks.add("synchronizer")
            length += 1
            net = inst.findITerm("QN").getNet()
        if net is None or length == 0:
            broken.append(f"chain {chain} broken after {length} cells")
        elif clocks != {clock}:
            broken.append(f"chain {chain} has {' '.join(sorted(str(c) for c in clocks))}, wants {clock}")
        else:
            print(f"      chain {chain}: {length} cells on {clock}", flush=True)
    unchained = scan_cells - chained
    check.result("scan chains", not broken and not unchained and scan_cells,
                 f"{len(CHAIN_CLOCKS)} chains, {len(chained)} of {len(scan_cells)} scan cells"
                 + ("" if not broken else "; " + "; ".join(broken))
                 + ("" if not unchained else f"; {len(unchained)} scan cells on no chain"))

    # Routing layers: signals up to M7, nothing on M8 or M9
    flow = settings(args.config)
    top = flow.get("MAX_ROUTING_LAYER")
    check.result("routing layers", top == TOP_LAYER, f"MAX_ROUTING_LAYER {top}, wants {TOP_LAYER}")
    used = set(layers)
    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    used.add(box.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                              odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.RECT):
                    used.add(decoder.getLayer().getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
    high = sorted(used & set(CHIP_LAYERS))
    check.result("chip layers free", not high, "nothing on M8 or M9" if not high else "shapes on " + " ".join(high))
    check.result("supply pins", supply_layers == {TOP_LAYER}, f"block supply pins on {' '.join(sorted(supply_layers)) or 'nothing'}")

    if check.failures:
        print(f"check_floorplan: {check.failures} checks failed", flush=True)
        sys.exit(1)
    print("check_floorplan: all checks passed", flush=True)


main()
