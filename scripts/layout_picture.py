#!/usr/bin/env python3
"""Draw a wcc database as a small PNG for the README: cells coloured by unit, SRAM macros, clock trunk, spares.

A cell's unit comes from its instance name, from the RTL output port behind the
top-level net a flattened output register is named after, from the hierarchical
names of the nets it drives and then reads, or else from a vote of its
neighbours through their shared nets, repeated until nothing changes.

Run under OpenROAD's Python: openroad -python -exit scripts/layout_picture.py DATABASE PNG
"""

import re
import sys
import zlib
from collections import Counter
from pathlib import Path

import odb

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("layout_picture: the klayout Python module is needed for the legend text")

RTL = Path(__file__).resolve().parent.parent / "rtl"

WIDTH, HEIGHT = 900, 620
LEGEND_HEIGHT = 128
MARGIN = 10
BACKGROUND = (255, 255, 255)

# units in legend order; the reset synchronizers share the bridge's colour
UNITS = [
    ("u_ingress", "ingress", (78, 121, 167)),
    ("u_gf_lanes", "gf_lanes", (242, 142, 43)),
    ("u_parity_store", "parity_store", (225, 87, 89)),
    ("u_ctx_table", "ctx_table", (118, 183, 178)),
    ("u_egress", "egress", (89, 161, 79)),
    ("u_spill", "spill", (237, 201, 72)),
    ("u_refill", "refill", (176, 122, 161)),
    ("u_tag_alloc", "tag_alloc", (255, 157, 167)),
    ("u_cpl_merge", "cpl_merge", (156, 117, 95)),
    ("u_regs", "regs", (182, 153, 45)),
    ("u_apb_bridge", "apb_bridge, reset_sync", (31, 63, 140)),
]
CLOCK_TREE = len(UNITS)
UNASSIGNED = CLOCK_TREE + 1
SPARE = UNASSIGNED + 1
CATEGORY_COLOURS = [colour for _, _, colour in UNITS] + [(90, 90, 90), (200, 200, 200)]
SPARE_COLOUR = (230, 0, 230)
USED_SPARE_COLOUR = (0, 170, 0)
MACRO_FILL = (236, 236, 236)
MACRO_HATCH = (170, 170, 170)
MACRO_EDGE = (60, 60, 60)
TRUNK_COLOUR = (0, 0, 0)

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
# scan pins tie the units together along the chains, so the vote ignores them
SKIPPED_PINS = {"SI", "SE"}
# nets wider than this (resets, enables before buffering) say little about a unit
VOTE_FANOUT = 32
SINK_WEIGHT = 2.0


def unit_of_name(name, unit_index):
    head = name.split(".", 1)[0]
    if head.startswith("u_reset_sync"):
        head = "u_apb_bridge"
    return unit_index.get(head)


def driven_signals(unit_index):
    """Top-level signals driven by an output port of each unit, from the RTL."""
    top = (RTL / "wcc.sv").read_text()
    signals = {}
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\((.*?)\);",
                          re.S | re.M)
    for module, name, ports in instance.findall(top):
        unit = unit_of_name(name, unit_index)
        source = RTL / f"{module}.sv"
        if unit is None or not source.exists():
            continue
        outputs = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", source.read_text()))
        for port, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)", ports):
            if port in outputs:
                signals[signal] = unit
    return signals


def register_signal(name):
    """Top-level net a flattened register is named after (product\\[3\\]$_DFF_P_ gives product)."""
    match = re.match(r"([A-Za-z]\w*)(?:\\\[\d+\\\])?\$_", name)
    return match.group(1) if match else None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/layout_picture.py DATABASE PNG")
    database, picture = Path(sys.argv[1]), Path(sys.argv[2])
    if not database.is_file():
        sys.exit(f"layout_picture: no database at {database}")
    # read_db aborts the whole process on a file that is not a database, so check its magic first
    with database.open("rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            sys.exit(f"layout_picture: {database} is not an OpenDB database")

    if not (RTL / "wcc.sv").is_file():
        sys.exit(f"layout_picture: no RTL at {RTL}, needed to name the output registers")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit(f"layout_picture: {database} holds no block")

    unit_index = {unit: index for index, (unit, _, _) in enumerate(UNITS)}
    signals = driven_signals(unit_index)

    # cells and first assignment by name
    cells, macros = [], []
    category, how = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst.getBBox())
            continue
        if PHYSICAL.match(master.getName()) or not inst.isPlaced():
            continue
        name = inst.getName()
        unit = unit_of_name(name, unit_index)
        source = "instance name"
        if name.startswith("spare_"):
            unit, source = SPARE, "spare"
        elif name.startswith("clk_"):
            unit, source = CLOCK_TREE, "clock tree"
        elif unit is None and register_signal(name) in signals:
            unit, source = signals[register_signal(name)], "register name"
        cells.append(inst)
        category.append(unit)
        how.append(source if unit is not None else None)
    position = {inst.getId(): index for index, inst in enumerate(cells)}

    # pin lists of the signal nets, drivers first
    nets = []
    cell_nets = [[] for _ in cells]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        drivers, sinks = [], []
        for iterm in net.getITerms():
            index = position.get(iterm.getInst().getId())
            if index is None or iterm.getMTerm().getName() in SKIPPED_PINS:
                continue
            (drivers if iterm.isOutputSignal() else sinks).append(index)
        if not drivers and not sinks:
            continue
        nets.append((net.getName(), drivers, sinks))
        for index in drivers:
            cell_nets[index].append((len(nets) - 1, True))
        for index in sinks:
            cell_nets[index].append((len(nets) - 1, False))

    # hierarchical net names, driven nets before read nets
    for driving in (True, False):
        found = {}
        for name, drivers, sinks in nets:
            unit = unit_of_name(name, unit_index) if "." in name else None
            if unit is None:
                continue
            for index in drivers if driving else sinks:
                if category[index] is None:
                    found[index] = unit
        for index, unit in found.items():
            category[index] = unit
            how[index] = "net name"

    # neighbour vote: a cell leans to the unit of what it drives
    rounds = 0
    while True:
        found = {}
        for index, unit in enumerate(category):
            if unit is not None:
                continue
            votes = Counter()
            for net_index, driving in cell_nets[index]:
                _, drivers, sinks = nets[net_index]
                if len(drivers) + len(sinks) > VOTE_FANOUT + 1:
                    continue
                neighbours = sinks if driving else drivers
                weight = (SINK_WEIGHT if driving else 1.0) / max(len(neighbours), 1)
                for other in neighbours:
                    if category[other] is not None and category[other] < CLOCK_TREE:
                        votes[category[other]] += weight
            if votes:
                found[index] = max(sorted(votes), key=votes.get)
        if not found:
            break
        for index, unit in found.items():
            category[index] = unit
            how[index] = "connectivity"
        rounds += 1
    for index, unit in enumerate(category):
        if unit is None:
            category[index] = UNASSIGNED

    shares = Counter(how)
    logic = max(len(cells) - shares["clock tree"] - shares["spare"], 1)
    print(f"layout_picture: {len(cells)} cells, {logic} logic cells, {rounds} vote rounds")
    for source in ("instance name", "register name", "net name", "connectivity", None):
        label = source or "unassigned"
        print(f"  {label:14s} {shares[source]:6d}  {100.0 * shares[source] / logic:5.1f}%")
    print(f"  clock tree     {shares['clock tree']:6d}")
    print(f"  spare          {shares['spare']:6d}")

    # trunk wires
    trunk = []
    for net in block.getNets():
        clock_rule = net.getNonDefaultRule()
        if net.getSigType() != "CLOCK" and clock_rule is None:
            continue
        if clock_rule is not None and clock_rule.getName() != "clock_trunk":
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if not box.isVia() and box.getTechLayer().getName() in ("M6", "M7"):
                    trunk.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # picture frame, legend band below the die
    die = block.getDieArea()
    scale = min((WIDTH - 2 * MARGIN) / die.dx(), (HEIGHT - LEGEND_HEIGHT - 2 * MARGIN) / die.dy())
    left = (WIDTH - die.dx() * scale) / 2
    top = MARGIN

    def to_pixels(x_min, y_min, x_max, y_max):
        return (left + (x_min - die.xMin()) * scale, top + (die.yMax() - y_max) * scale,
                left + (x_max - die.xMin()) * scale, top + (die.yMax() - y_min) * scale)

    image = [list(BACKGROUND) * WIDTH for _ in range(HEIGHT)]

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(int(y0), 0), min(int(y1), HEIGHT)):
            row = image[y]
            for x in range(max(int(x0), 0), min(int(x1), WIDTH)):
                row[3 * x:3 * x + 3] = colour

    def outline(x0, y0, x1, y1, colour):
        fill(x0, y0, x1, y0 + 1, colour)
        fill(x0, y1 - 1, x1, y1, colour)
        fill(x0, y0, x0 + 1, y1, colour)
        fill(x1 - 1, y0, x1, y1, colour)

    def hatch(x0, y0, x1, y1):
        for y in range(y0, y1):
            for x in range(x0, x1):
                image[y][3 * x:3 * x + 3] = MACRO_HATCH if (x + y) % 6 == 0 else MACRO_FILL

    def blend(x, y, colour, alpha):
        if 0 <= x < WIDTH and 0 <= y < HEIGHT and alpha > 0:
            row = image[y]
            for channel in range(3):
                row[3 * x + channel] = round(row[3 * x + channel] * (1 - alpha) + colour[channel] * alpha)

    x0, y0, x1, y1 = (round(value) for value in to_pixels(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    outline(x0, y0, x1 + 1, y1 + 1, MACRO_HATCH)

    macro_frames = []
    for box in macros:
        frame = tuple(round(value) for value in to_pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        macro_frames.append(frame)
        hatch(*frame)

    # cell area per pixel and category, coloured by the largest share
    coverage = {}
    for inst, unit in zip(cells, category):
        if unit == SPARE:
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = to_pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for y in range(int(y0), int(y1 - 1e-9) + 1):
            height = min(y1, y + 1) - max(y0, y)
            for x in range(int(x0), int(x1 - 1e-9) + 1):
                area = height * (min(x1, x + 1) - max(x0, x))
                shares_here = coverage.setdefault((x, y), [0.0] * len(CATEGORY_COLOURS))
                shares_here[unit] += area
    for (x, y), shares_here in coverage.items():
        total = sum(shares_here)
        if total < 0.05:
            continue
        best = max(range(len(shares_here)), key=shares_here.__getitem__)
        blend(x, y, CATEGORY_COLOURS[best], min(1.0, 0.3 + 1.5 * total))

    for frame in macro_frames:
        outline(*frame, MACRO_EDGE)

    # trunk on top, at least a pixel wide
    for box in trunk:
        x0, y0, x1, y1 = to_pixels(*box)
        x_mid, y_mid = (x0 + x1) / 2, (y0 + y1) / 2
        x0, x1 = min(x0, x_mid - 0.5), max(x1, x_mid + 0.5)
        y0, y1 = min(y0, y_mid - 0.5), max(y1, y_mid + 0.5)
        fill(round(x0), round(y0), round(x1), round(y1), TRUNK_COLOUR)

    # spares as 3 by 3 marks, those in use (an output driving a net) as 5 by 5 marks on top
    used = []
    for inst, unit in zip(cells, category):
        if unit == SPARE:
            box = inst.getBBox()
            x0, y0, x1, y1 = to_pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            x, y = int((x0 + x1) / 2), int((y0 + y1) / 2)
            fill(x - 1, y - 1, x + 2, y + 2, SPARE_COLOUR)
            if "_tie_" not in inst.getName() and any(
                    iterm.isOutputSignal() and iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1
                    for iterm in inst.getITerms()):
                used.append((x, y))
    for x, y in used:
        fill(x - 2, y - 2, x + 3, y + 3, USED_SPARE_COLOUR)

    # legend
    text = kdb.TextGenerator.default_generator()
    pitch = 80

    def write(label, x, y, colour=(0, 0, 0)):
        glyphs = text.text(label, 0.001, 1.0)
        columns = int(glyphs.bbox().width() / pitch) + 2
        rows = 11
        areas = glyphs.rasterize(kdb.Point(0, -200), kdb.Vector(pitch, pitch), columns, rows)
        for row in range(rows):
            for column in range(columns):
                alpha = areas[rows - 1 - row][column] / (pitch * pitch)
                blend(x + column, y + row, colour, min(1.0, 1.3 * alpha))

    entries = [(colour, label, "box") for _, label, colour in UNITS]
    entries += [(CATEGORY_COLOURS[CLOCK_TREE], "clock tree buffers", "box"),
                (CATEGORY_COLOURS[UNASSIGNED], "not assigned", "box"),
                (None, "SRAM macro", "macro"),
                (TRUNK_COLOUR, "clock trunk, M6 and M7" if trunk else "clock trunk (not routed)", "line"),
                (SPARE_COLOUR, f"spare cells ({shares['spare']})", "box")]
    if used:
        entries.append((USED_SPARE_COLOUR, f"spare cells in use ({len(used)})", "box"))
    band = round(top + die.dy() * scale) + 12
    column_width = (WIDTH - 2 * MARGIN) // 4
    rows = -(-len(entries) // 4)
    for number, (colour, label, mark) in enumerate(entries):
        x = MARGIN + (number // rows) * column_width
        y = band + (number % rows) * 18
        if mark == "box":
            fill(x, y, x + 14, y + 10, colour)
        elif mark == "line":
            fill(x, y + 4, x + 14, y + 6, colour)
        else:
            hatch(x, y, x + 14, y + 10)
            outline(x, y, x + 14, y + 10, MACRO_EDGE)
        write(label, x + 22, y)
    by_name = logic - shares["connectivity"] - shares[None]
    write(f"wcc {database.stem}, {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um, {logic} logic cells"
          f" by unit: {100.0 * by_name / logic:.0f}% from names, {100.0 * shares['connectivity'] / logic:.0f}%"
          " from connectivity", MARGIN, band + rows * 18 + 4, (70, 70, 70))

    # PNG, 8-bit RGB
    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    header = WIDTH.to_bytes(4, "big") + HEIGHT.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    picture.parent.mkdir(parents=True, exist_ok=True)
    picture.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                        + chunk(b"tEXt", b"Software\0scripts/layout_picture.py (make picture)")
                        + chunk(b"tEXt", b"Source\0" + str(database).encode())
                        + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"layout_picture: wrote {picture}, {picture.stat().st_size // 1024} KB")


main()
