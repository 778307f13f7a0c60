#!/usr/bin/env python3
"""Placement picture of danube-duc: cells coloured by unit, clock cells by role, an ECO's new cells or swapped
cells by their new flavour, macros, die outline. Run with $PYTHON_EXE."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_intake", "#1f77b4"),
    ("u_mask_memory", "#17becf"),
    ("gen_lane", "#2ca02c"),
    ("u_mapper", "#98df8a"),
    ("u_scheduler", "#ff7f0e"),
    ("gen_bank", "#d62728"),
    ("u_buffer_control", "#9467bd"),
    ("u_readout", "#8c564b"),
    ("u_discard_gate", "#e377c2"),
    ("u_registers", "#7f7f7f"),
    ("u_axi_slave", "#bcbd22"),
]
OTHER = "#c7c7c7"
MACRO = "#303030"

# Clock cells by role, for the clock tree picture
CLOCK = [
    (r"^clkdelay", "#ff7f0e"),
    (r"^clkbuf_(gates|sram|split)_", "#d62728"),
    (r"^clkbuf_leaf_", "#2ca02c"),
    (r"^(clkbuf_|clk_pin_buffer|delaybuf_)", "#1f3f9f"),
]
GATE = "#9467bd"
NEW = "#e6007e"

# Cells whose threshold flavour changed, by their new flavour
FLAVOURS = [("L", "#1f77b4"), ("R", "#d62728")]


def component_masters(text):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not components:
        sys.exit("placement_picture: no COMPONENTS in the DEF")
    return dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--clock", action="store_true", help="colour the clk tree's cells by role, the rest grey")
    parser.add_argument("--base", help="DEF of the layout before an ECO: colour the cells that it lacks, the rest grey")
    parser.add_argument("--flavour", help="DEF of the layout before threshold swaps: colour each cell whose flavour "
                        "changed by its new flavour, the rest grey")
    parser.add_argument("--mark", help="file of instance names, one a line: colour those cells, drawn 4 um wide, "
                        "the rest grey")
    arguments = parser.parse_args()

    # the masters of the layout before the swaps
    before = component_masters(open(arguments.flavour).read()) if arguments.flavour else None

    # cells named for marking
    marks = None
    if arguments.mark:
        marks = {line.strip() for line in open(arguments.mark) if line.strip()}
        if not marks:
            sys.exit("placement_picture: the mark file names no cell")
    marked = set()

    # name the cells of the layout before the ECO
    base = None
    if arguments.base:
        base_components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", open(arguments.base).read(), re.S)
        if not base_components:
            sys.exit("placement_picture: no COMPONENTS in the base DEF")
        base = set(re.findall(r"^\s*-\s+(\S+)\s", base_components.group(1), re.M))

    # read cell sizes from the LEF files
    sizes = {}
    for path in arguments.lef:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not components:
        sys.exit("placement_picture: no COMPONENTS in the DEF")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("danube_duc")
    layers = {}
    if arguments.clock:
        palette = [("other", OTHER), ("macro", MACRO)] + CLOCK + [("gate", GATE), ("die", "#000000")]
    elif base is not None or marks is not None:
        palette = [("other", OTHER), ("macro", MACRO), ("new", NEW), ("die", "#000000")]
    elif before is not None:
        palette = [("other", OTHER), ("macro", MACRO)] + FLAVOURS + [("die", "#000000")]
    else:
        palette = UNITS + [("other", OTHER), ("macro", MACRO), ("die", "#000000")]
    for index, (_, colour) in enumerate(palette):
        layers[colour] = layout.layer(index + 1, 0)

    print("placement_picture: drawing cells")
    drawn = 0
    added = 0
    swapped = {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / units
        y0 = int(y) / units
        if master.startswith("fakeram"):
            colour = MACRO
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif arguments.clock:
            tail = name.split("/")[-1]
            if master.startswith("ICG"):
                colour = GATE
            else:
                colour = next((colour for pattern, colour in CLOCK if re.match(pattern, tail)), OTHER)
        elif marks is not None:
            colour = NEW if name in marks else OTHER
            if colour == NEW:
                marked.add(name)
        elif base is not None:
            colour = OTHER if name in base else NEW
            added += colour == NEW
        elif before is not None:
            if name not in before:
                sys.exit(f"placement_picture: {name} is not in the layout before the swaps")
            old, new = flavour(before[name]), flavour(master)
            colour = OTHER
            if old != new:
                colour = dict(FLAVOURS).get(new)
                if colour is None:
                    sys.exit(f"placement_picture: {name} went from {before[name]} to {master}")
                swapped[f"{old} to {new}"] = swapped.get(f"{old} to {new}", 0) + 1
        else:
            colour = next((colour for prefix, colour in UNITS if name.lstrip("\\").startswith(prefix)), OTHER)
        box = db.DBox(x0, y0, x0 + width, y0 + height)
        if (arguments.clock or base is not None) and colour not in (OTHER, MACRO):
            # Draw clock cells larger than life, so that the tree shows at this scale
            box = box.enlarged(1.2, 1.2)
        elif marks is not None and colour == NEW:
            box = db.DBox(box.center().x - 2, box.center().y - 2, box.center().x + 2, box.center().y + 2)
        top.shapes(layers[colour]).insert(box)
        drawn += 1
    outline = db.DBox(die[0], die[1], die[2], die[3])
    top.shapes(layers["#000000"]).insert(db.DPath([outline.p1, db.DPoint(die[2], die[1]), outline.p2,
                                                   db.DPoint(die[0], die[3]), outline.p1], 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    scratch = arguments.png + ".gds"
    layout.write(scratch)
    view.load_layout(scratch, False)
    view.max_hier()
    view.clear_layers()
    for colour, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png, arguments.width, height)
    os.remove(scratch)
    if marks is not None:
        if marked != marks:
            sys.exit("placement_picture: not in the DEF: " + ", ".join(sorted(marks - marked)))
        print(f"placement_picture: {len(marked)} named cells marked")
    if base is not None:
        if added == 0:
            sys.exit("placement_picture: no cell is missing from the base DEF")
        print(f"placement_picture: {added} cells that the base lacks are marked")
    if before is not None:
        if not swapped:
            sys.exit("placement_picture: no cell changed its flavour")
        print("placement_picture: swapped cells marked: " + ", ".join(f"{key} {value}" for key, value in sorted(swapped.items())))
    print(f"placement_picture: {drawn} instances drawn to {arguments.png}")


if __name__ == "__main__":
    main()
