# Danube-duc floorplan

import argparse
import math
import re
import sys
from pathlib import Path

import odb

TARGET_UTILIZATION = 0.46
ASPECT_RATIO = 1.4

# Sizes in um
DIE_MARGIN = 2.16
GRID_X = 0.432
GRID_Y = 2.16
MACRO_HALO = 2.0
MASK_CHANNEL = 12.96
BANK_CHANNEL = 17.28
BACK_GAP = 3.888
EAST_SHARE = 0.45
MIN_STRIP = 16.0
TAP_DISTANCE = 25.0

# Pin layers, track offset and pitch, and the least spacing between pins and from the corners
PIN_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
PIN_TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_MIN_TRACKS = 4
PIN_CORNER = 4.0

# Port groups in pin order
# The west and east edges are listed from north to south, the north and south edges from west to east.
PIN_GROUPS = {
    "west": ["cb_valid", "cb_ready", "cb_data", "cb_carrier", "cb_block"],
    "east": ["ifft_smp_valid", "ifft_smp_path", "ifft_smp_first", "ifft_smp_data",
             "ifft_block_ready", "ifft_rd_data_valid", "ifft_rd_data",
             "ifft_rd_req", "ifft_rd_path", "ifft_rd_addr"],
    "north": ["smp_valid", "smp_path", "smp_first", "smp_data"],
    "south": ["scan_in", "scan_out", "test_mode", "scan_en", "rst_n", "aresetn",
              "axi_awvalid", "axi_awready", "axi_awaddr", "axi_wvalid", "axi_wready", "axi_wdata",
              "axi_wstrb", "axi_bvalid", "axi_bready", "axi_bresp", "axi_arvalid", "axi_arready",
              "axi_araddr", "axi_rvalid", "axi_rready", "axi_rdata", "axi_rresp", "irq", "aclk", "clk"],
}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def tap_area(block, width, height):
    # Count two end caps a row and a tap at least every 25 um, in alternate rows offset by half.
    tap = block.getDataBase().findMaster("TAPCELL_ASAP7_75t_L")
    rows = round(height / 0.27)
    per_row = 2 + math.ceil(width / (2 * TAP_DISTANCE))
    return rows * per_row * microns(block, tap.getWidth()) * microns(block, tap.getHeight())


def spread(names, low, high, layer):
    # Spread the pins evenly between low and high, each on a track of its layer.
    offset, pitch = PIN_TRACK[layer]
    count = len(names)
    step = (high - low) / count
    if step < PIN_MIN_TRACKS * pitch:
        sys.exit(f"floorplan: {count} pins on {layer} need {count * PIN_MIN_TRACKS * pitch:.1f} um, {high - low:.1f} um is free")
    positions = []
    for index in range(count):
        centre = low + (index + 0.5) * step
        positions.append(offset + round((centre - offset) / pitch) * pitch)
    return positions


def write(path, text):
    # Keep the file and its date when nothing changed, so that make reruns no stage for nothing.
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Size the core from the synthesized cells and place macros and pins.")
    parser.add_argument("--db", required=True, help="synthesized database")
    parser.add_argument("--output", required=True, help="folder for the floorplan files")
    parser.add_argument("--cells-um2", type=float,
                        help="size the core for this standard-cell area, in um2, instead of the database's own")
    args = parser.parse_args()

    # Read the synthesized design
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    # Find the banks and the mask SRAMs
    banks = {}
    masks = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        bank = re.search(r"gen_bank\\?\[(\d+)\\?\]", name)
        if bank:
            banks[int(bank.group(1))] = inst
        elif "u_mask_memory" in name:
            masks.append(inst)
        else:
            sys.exit(f"floorplan: macro {name} has no place in the floorplan")
    if sorted(banks) != list(range(8)) or len(masks) != 2:
        sys.exit(f"floorplan: expected banks 0 to 7 and two mask SRAMs, found banks {sorted(banks)} and {len(masks)} mask SRAMs")
    masks.sort(key=lambda inst: inst.getName())

    # Measure the SRAMs
    sram = banks[0].getMaster()
    sram_width = microns(block, sram.getWidth())
    sram_height = microns(block, sram.getHeight())
    macro_area = 10 * sram_width * sram_height
    print(f"floorplan: 10 x {sram.getName()} {sram_width:.2f} x {sram_height:.2f} um, {macro_area:.0f} um2")

    # Add up the standard cells
    # Every flip-flop is counted as the scan cell that replaces it after the floorplan.
    cells = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if match:
            master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
            flops += 1
        cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    print(f"floorplan: {flops} flip-flops to become scan cells, standard cells {cells:.3f} um2")
    if args.cells_um2 is not None:
        cells = args.cells_um2
        print(f"floorplan: core sized for standard cells of {cells:.3f} um2")

    # Size the core for the cells, the taps and the SRAMs
    area = (cells + macro_area) / TARGET_UTILIZATION
    for _ in range(3):
        height = math.sqrt(area / ASPECT_RATIO)
        taps = tap_area(block, ASPECT_RATIO * height, height)
        area = (cells + taps + macro_area) / TARGET_UTILIZATION

    # Snap the core to the grid
    # Keep the rows in groups of eight, so that the north SRAMs, flush with the top edge, keep their pins on
    # M4 tracks.
    ideal = math.sqrt(area / ASPECT_RATIO)
    candidates = [(snap_up(area / choice, GRID_X), choice) for choice in (snap_down(ideal, GRID_Y), snap_up(ideal, GRID_Y))]
    width, height = min(candidates, key=lambda size: abs(size[0] / size[1] - ASPECT_RATIO))
    utilization = (cells + taps + macro_area) / (width * height)
    print(f"floorplan: taps about {taps:.0f} um2, core {width:.3f} x {height:.3f} um, "
          f"aspect {width / height:.3f}, utilization {100 * utilization:.1f}%")

    # Set the die and core edges
    die_width = width + 2 * DIE_MARGIN
    die_height = height + 2 * DIE_MARGIN
    core_left = DIE_MARGIN
    core_bottom = DIE_MARGIN
    core_top = DIE_MARGIN + height

    # Share the spare width between the west and east strips
    mask_pair = 2 * sram_width + MASK_CHANNEL
    bank_pair = 2 * sram_width + BANK_CHANNEL
    row_width = mask_pair + BACK_GAP + 2 * bank_pair + BACK_GAP
    spare = width - row_width
    west = snap_down((1 - EAST_SHARE) * spare, GRID_X)
    east = spare - west
    if min(east, west) < MIN_STRIP:
        sys.exit(f"floorplan: strips of {west:.1f} and {east:.1f} um are too narrow for the intake and the east registers")
    print(f"floorplan: west strip {west:.3f} um, east strip {east:.3f} um, "
          f"mask channel {MASK_CHANNEL} um, bank channels {BANK_CHANNEL} um")

    # Place the SRAMs in pairs
    # The north row holds the mask pair and then banks 0 to 3, and the south row banks 4 to 7 below them.
    # Each pair puts its first SRAM mirrored (pins east) and its second unmirrored (pins west).
    north_y = core_top - sram_height
    south_y = core_bottom
    sites = []
    x = core_left + west
    sites.append((masks[0], x, north_y, "MY"))
    sites.append((masks[1], x + sram_width + MASK_CHANNEL, north_y, "R0"))
    x += mask_pair + BACK_GAP
    for pair in range(2):
        for row, y in ((0, north_y), (4, south_y)):
            first = banks[row + 2 * pair]
            second = banks[row + 2 * pair + 1]
            sites.append((first, x, y, "MY"))
            sites.append((second, x + sram_width + BANK_CHANNEL, y, "R0"))
        x += bank_pair + BACK_GAP
    banks_left = core_left + west + mask_pair + BACK_GAP
    banks_right = banks_left + 2 * bank_pair + BACK_GAP

    # Write the macro sites
    text = "# instance x_um y_um orientation\n"
    for inst, x, y, orient in sites:
        text += f"{inst.getName()} {x:.3f} {y:.3f} {orient}\n"
    write(output / "macros.txt", text)

    # Put the ports of each edge in pin order
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    placed = set()
    order = {}
    for edge, groups in PIN_GROUPS.items():
        names = []
        for group in groups:
            members = [name for name in ports if name == group or re.fullmatch(re.escape(group) + r"\[\d+\]", name)]
            if not members:
                sys.exit(f"floorplan: no port matches {group}")
            members.sort(key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)
            names += members
        order[edge] = names
        placed.update(names)
    missing = sorted(set(ports) - placed)
    if missing:
        sys.exit(f"floorplan: ports without an edge: {' '.join(missing)}")

    # Spread the pins along their edges
    spans = {
        "west": (core_bottom + PIN_CORNER, core_top - PIN_CORNER),
        "east": (core_bottom + PIN_CORNER, core_top - PIN_CORNER),
        "north": (banks_right + MACRO_HALO, die_width - PIN_CORNER),
        "south": (PIN_CORNER, banks_left - MACRO_HALO),
    }
    counts = {}
    text = "# edge layer position_um port\n"
    for edge, names in order.items():
        layer = PIN_LAYER[edge]
        low, high = spans[edge]
        positions = spread(names, low, high, layer)
        if edge in ("west", "east"):
            positions.reverse()
        for name, position in zip(names, positions):
            text += f"{edge} {layer} {position:.3f} {name}\n"
        counts[edge] = len(names)
    write(output / "pin_order.txt", text)
    print("floorplan: pins " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))

    # Write the area settings for the flow
    write(output / "floorplan.mk",
          f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
          f"export CORE_AREA = {core_left:.3f} {core_bottom:.3f} {core_left + width:.3f} {core_top:.3f}\n"
          f"export DUC_MACRO_SITES = {output / 'macros.txt'}\n"
          f"export DUC_PIN_ORDER = {output / 'pin_order.txt'}\n")


main()
