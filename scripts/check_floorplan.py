#!/usr/bin/env python3
"""Hold a placed wcc database and the flow settings to the floorplan and scan targets.

Run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py build/wcc/8_spares.odb
"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

import odb

# the floorplan starts at 54%; repair buffers add a few points before the clock tree
PLACED_UTILIZATION = (52.0, 62.0)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
PARITY_CHANNEL = (20.0, 30.0)
SLVT_SHARE = 25.0
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_WIRE_LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")
# the macro grid's layers, whose straps stay over the macros and their halos
MACRO_GRID_LAYERS = ("M5", "M6", "M7")
SCAN_CHAINS = 9

# port patterns by edge; clk and rst_n sit at the south-west corner
EDGES = {
    "west": ["frag_in_*"],
    "east": ["frag_out_*", "par_p_*", "par_q_*"],
    "north": ["axi_*"],
    "south": ["tcpl_*", "hcpl_*", "pclk", "presetn", "apb_*", "scan_*", "test_mode", "clk", "rst_n"],
}
CORNER_PORTS = ["clk", "rst_n"]
CORNER_REACH = 10.0
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}

# macro instance patterns, their masters and the way their pins face
MACROS = {
    "*u_p_even*": ("fakeram7_64x256", "east"),
    "*u_q_even*": ("fakeram7_64x256", "east"),
    "*u_p_odd*": ("fakeram7_64x256", "west"),
    "*u_q_odd*": ("fakeram7_64x256", "west"),
    "*u_context_ram*": ("fakeram_32x46", None),
    "*u_map_bank0*": ("fakeram7_256x32", None),
    "*u_map_bank1*": ("fakeram7_256x32", None),
    "*u_stripe_ram*": ("fakeram_256x64", None),
}
# the kit's fakeram pins are on the west edge of the unturned macro
PIN_SIDE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, passed, failed):
        if condition:
            self.passes.append(passed)
        else:
            self.failures.append(failed)


def flow_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_range(text):
    low, high = text.split("-")
    return [f"M{number}" for number in range(int(low[1:]), int(high[1:]) + 1)]


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_settings(check, settings):
    width, height = float(settings.get("CORE_WIDTH", 0)), float(settings.get("CORE_HEIGHT", 1))
    check.expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"flow outline setting {width:g} x {height:g} um is 3:2",
                 f"flow outline setting {width:g} x {height:g} um is not 3:2")
    for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        layers = layer_range(settings.get(name, "M0-M0"))
        check.expect(set(layers) <= set(SIGNAL_LAYERS),
                     f"{name} {settings.get(name)} lies within M1 to M7",
                     f"{name} {settings.get(name)} leaves M1 to M7")
    check.expect(settings.get("PIN_LAYERS_WEST_EAST", "").split() == list(EDGE_LAYERS["west"]),
                 "west and east pin layers are M4 and M6", "west and east pin layers are not M4 and M6")
    check.expect(settings.get("PIN_LAYERS_NORTH_SOUTH", "").split() == list(EDGE_LAYERS["north"]),
                 "north and south pin layers are M5 and M7", "north and south pin layers are not M5 and M7")
    check.expect(settings.get("SCAN_CHAINS") == str(SCAN_CHAINS - 1),
                 "flow stitches eight core chains", f"flow stitches {settings.get('SCAN_CHAINS')} core chains")


def check_area(check, block):
    core = block.getCoreArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    utilization = 100 * (cells + macros) / (width * height)
    low, high = PLACED_UTILIZATION
    check.expect(low <= utilization <= high,
                 f"utilization {utilization:.1f}% lies between {low:g}% and {high:g}%",
                 f"utilization {utilization:.1f}% lies outside {low:g}% to {high:g}%")
    check.expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um is 3:2",
                 f"core {width:.2f} x {height:.2f} um is not 3:2")


def check_macros(check, block, halo):
    core = block.getCoreArea()
    core_x = (core.xMin() + core.xMax()) / 2
    core_y = (core.yMin() + core.yMax()) / 2
    placed = {}
    for pattern, (master, facing) in MACROS.items():
        found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and fnmatch.fnmatch(inst.getName(), pattern)]
        if len(found) != 1:
            check.failures.append(f"{len(found)} macros match {pattern}")
            continue
        inst = found[0]
        placed[pattern] = inst
        check.expect(inst.getMaster().getName() == master,
                     f"{inst.getName()} is {master}", f"{inst.getName()} is {inst.getMaster().getName()}, not {master}")
        if facing:
            side = PIN_SIDE.get(inst.getOrient())
            check.expect(side == facing, f"{inst.getName()} ({inst.getOrient()}) has its pins facing {facing}",
                         f"{inst.getName()} ({inst.getOrient()}) has its pins facing {side}, not {facing}")
    if len(placed) != len(MACROS):
        return

    # parity block: even column west of odd column, one shared channel, east of centre
    even, odd = placed["*u_p_even*"].getBBox(), placed["*u_p_odd*"].getBBox()
    channel = microns(block, odd.xMin() - even.xMax())
    check.expect(PARITY_CHANNEL[0] <= channel <= PARITY_CHANNEL[1],
                 f"parity channel is {channel:.1f} um", f"parity channel is {channel:.1f} um")
    parity_centre = (even.xMin() + odd.xMax()) / 2
    check.expect(parity_centre > core_x, "parity block lies east of centre", "parity block is not east of centre")
    for pattern in ("*u_p_even*", "*u_p_odd*"):
        upper, lower = placed[pattern].getBBox(), placed[pattern.replace("_p_", "_q_")].getBBox()
        check.expect(upper.yMin() >= lower.yMax() and upper.xMin() == lower.xMin(),
                     f"{placed[pattern].getName()} sits over its Q macro", f"{placed[pattern].getName()} is not over its Q macro")

    # completion macros in the south-west, context table in the west third
    for pattern in ("*u_map_bank0*", "*u_map_bank1*", "*u_stripe_ram*"):
        box = placed[pattern].getBBox()
        check.expect(box.xMax() < core_x and box.yMax() < core_y,
                     f"{placed[pattern].getName()} lies in the south-west", f"{placed[pattern].getName()} is not in the south-west")
    box = placed["*u_context_ram*"].getBBox()
    check.expect(box.xMax() < core.xMin() + core.dx() / 3,
                 "context table lies in the west third", "context table is not in the west third")

    # keep-outs: no row inside a macro's halo, and once the cells sit on rows, no cell either
    halo_dbu = round(halo * block.getDbUnitsPerMicron())
    row_heights = {row.getOrigin()[1] for row in block.getRows()}
    legal = all(cell.getLocation()[1] in row_heights for cell in block.getInsts()
                if not cell.getMaster().isBlock() and cell.isPlaced())
    if not legal:
        print("note: the cells are not on their rows yet, so only the rows are held to the halos")
    for inst in placed.values():
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() - halo_dbu, box.yMin() - halo_dbu, box.xMax() + halo_dbu, box.yMax() + halo_dbu
        rows = [row.getName() for row in block.getRows()
                if row.getBBox().xMin() < x1 and x0 < row.getBBox().xMax() and row.getBBox().yMin() < y1 and y0 < row.getBBox().yMax()]
        check.expect(not rows, f"no row lies in the halo of {inst.getName()}",
                     f"{len(rows)} rows lie in the halo of {inst.getName()}")
        if not legal:
            continue
        intruders = []
        for cell in block.getInsts():
            if cell.getMaster().isBlock() or not cell.isPlaced():
                continue
            other = cell.getBBox()
            if other.xMin() < x1 and x0 < other.xMax() and other.yMin() < y1 and y0 < other.yMax():
                intruders.append(cell.getName())
        check.expect(not intruders, f"halo of {inst.getName()} is clear",
                     f"{len(intruders)} cells inside the halo of {inst.getName()}, for example {intruders[:3]}")


def check_pins(check, block):
    core = block.getCoreArea()
    wrong_side, wrong_layer, unplaced = [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        expected = [edge for edge, patterns in EDGES.items() if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
        edge = edge_of(block, bterm)
        if len(expected) != 1 or edge != expected[0]:
            wrong_side.append(f"{name} on {edge}")
            continue
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        if layer not in EDGE_LAYERS[edge]:
            wrong_layer.append(f"{name} on {layer}")
        if name in CORNER_PORTS and microns(block, bterm.getBBox().xMax() - core.xMin()) > CORNER_REACH:
            wrong_side.append(f"{name} is not at the south-west corner")
    check.expect(not unplaced, "every port has a pin", f"ports without a pin: {unplaced[:5]}")
    check.expect(not wrong_side, "every pin is on its edge", f"{len(wrong_side)} pins off their edge: {wrong_side[:5]}")
    check.expect(not wrong_layer, "every pin is on a layer of its edge",
                 f"{len(wrong_layer)} pins off their layers: {wrong_layer[:5]}")


def check_supply(check, block):
    layers = set()
    outside = []
    macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                # pdngen pads its via stacks with fill on the layers between
                if box.isVia() or box.getWireShapeType() == "DRCFILL":
                    continue
                name = box.getTechLayer().getName()
                layers.add(name)
                if name in MACRO_GRID_LAYERS and not any(
                        box.xMin() >= m.xMin() - 10000 and box.xMax() <= m.xMax() + 10000
                        and box.yMin() >= m.yMin() - 10000 and box.yMax() <= m.yMax() + 10000 for m in macro_boxes):
                    outside.append((name, box.xMin() / 1000, box.yMin() / 1000))
    check.expect(layers and layers <= set(SUPPLY_WIRE_LAYERS),
                 f"supply wires lie on {sorted(layers)}", f"supply wires lie on {sorted(layers)}")
    check.expect({"M8", "M9"} <= layers, "the supply mesh is on M8 and M9", "the supply mesh lacks M8 or M9")
    check.expect(not outside, "M5, M6 and M7 supply straps lie over the macros",
                 f"{len(outside)} M5, M6 or M7 supply straps away from the macros, such as {outside[:3]}")
    pin_layers = set()
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        if bterm is None:
            check.failures.append(f"no {name} pin")
            continue
        for pin in bterm.getBPins():
            pin_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
    check.expect(pin_layers == {"M9"}, "supply pins are the M9 straps", f"supply pins lie on {sorted(pin_layers)}")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer() is not None:
            layers.add(decoder.getLayer().getName())
    return layers


def check_signal_wires(check, block):
    above = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
             and net.getWire() is not None and wire_layers(net.getWire()) & {"M8", "M9"}]
    check.expect(not above, "no signal wire on M8 or M9", f"{len(above)} signal nets on M8 or M9: {above[:3]}")


def synchronizer_flops(block, exclude):
    """Flops named as synchronizer stages, and the flops that they feed through buffers and inverters only."""
    named = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")
             and any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in exclude)]
    found = {inst.getName() for inst in named}
    for inst in named:
        nets = [inst.findITerm("QN").getNet()]
        for _ in range(4):
            following = []
            for net in filter(None, nets):
                for iterm in net.getITerms():
                    cell = iterm.getInst()
                    master = cell.getMaster().getName()
                    if master.startswith("DFF") and iterm.getMTerm().getName() == "D":
                        found.add(cell.getName())
                    elif master.startswith(("BUF", "INV")) and iterm.isInputSignal():
                        following.append(cell.findITerm("Y").getNet())
            nets = following
    return found


def buffer_tree(net):
    """The net and every net behind buffers on it."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            cell = iterm.getInst()
            if cell.getMaster().getName().startswith("BUF") and iterm.isInputSignal():
                output = cell.findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return nets


def scan_sinks(net):
    return [iterm.getInst() for tree_net in buffer_tree(net) for iterm in tree_net.getITerms()
            if iterm.getMTerm().getName() == "SI"]


def buffered_ports(net):
    return [term for tree_net in buffer_tree(net) for term in tree_net.getBTerms()]


def from_port(net, name):
    """Whether the net is driven from the named port through buffers only."""
    for _ in range(64):
        if any(term.getName() == name for term in net.getBTerms()):
            return True
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return False
        net = driver.getInst().findITerm("A").getNet()
        if net is None:
            return False
    return False


def chain_ports(net):
    """Ports that a chain's last net reaches through buffers, or through an AND2 gated by scan_en."""
    ports = buffered_ports(net)
    for tree_net in buffer_tree(net):
        for iterm in tree_net.getITerms():
            gate = iterm.getInst()
            if not gate.getMaster().getName().startswith("AND2") or not iterm.isInputSignal():
                continue
            others = [pin.getNet() for pin in gate.getITerms()
                      if pin.isInputSignal() and pin.getMTerm().getName() != iterm.getMTerm().getName()]
            output = gate.findITerm("Y").getNet()
            if output is not None and len(others) == 1 and others[0] is not None and from_port(others[0], "scan_en"):
                ports += buffered_ports(output)
    return ports


def check_cells(check, block, exclude, used):
    synchronizers = synchronizer_flops(block, exclude)
    scan, plain, slvt, cells = [], [], 0, 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock() or master.startswith("TAPCELL"):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
        if inst.getName().startswith("spare_") and inst.getName() not in used:
            continue
        if master.startswith("SDFH"):
            scan.append(inst)
        elif master.startswith("DFF") and inst.getName() not in synchronizers:
            plain.append(inst.getName())
    share = 100.0 * slvt / max(cells, 1)
    check.expect(share <= SLVT_SHARE, f"SLVT is {share:.1f}% of {cells} cells", f"SLVT is {share:.1f}% of {cells} cells")
    check.expect(scan, f"{len(scan)} scan flops", "no scan flop")
    check.expect(not plain, "every flop outside the synchronizers is a scan flop",
                 f"{len(plain)} flops outside scan, for example {plain[:3]}")

    # chains: from each scan_in through SI and QN to its scan_out, across repair buffers and the scan_out gate
    stitched = 0
    for chain in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        seen = set()
        ends = False
        while net is not None:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                ends = any(term.getName() == f"scan_out[{chain}]" for term in chain_ports(net))
                break
            inst = sinks[0]
            if inst.getId() in seen:
                break
            seen.add(inst.getId())
            length += 1
            net = inst.findITerm("QN").getNet()
        check.expect(length and ends, f"scan chain {chain} has {length} flops",
                     f"scan chain {chain} is broken after {length} flops")
        stitched += length
    check.expect(stitched == len(scan), f"the chains hold all {len(scan)} scan flops",
                 f"the chains hold {stitched} of {len(scan)} scan flops")


def spare_points(block, settings, halo):
    """Cluster points of the spare grid, as flow/spares.tcl lays them out, leaving out those over a macro or its halo."""
    core = block.getCoreArea()
    columns, rows = int(settings["SPARE_COLUMNS"]), int(settings["SPARE_ROWS"])
    pitch_x, pitch_y = core.dx() / columns, core.dy() / rows
    halo_dbu = round(halo * block.getDbUnitsPerMicron())
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    points = []
    for row in range(rows):
        for column in range(columns):
            # Tcl's round() takes halves away from zero, and Python's round() to even
            x = math.floor(core.xMin() + (column + 0.5) * pitch_x + 0.5)
            y = math.floor(core.yMin() + (row + 0.5) * pitch_y + 0.5)
            if not any(box.xMin() - halo_dbu <= x <= box.xMax() + halo_dbu and box.yMin() - halo_dbu <= y <= box.yMax() + halo_dbu
                       for box in boxes):
                points.append((x, y))
    return points


def centre_of(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def design_net(net, drivers, used):
    """Whether a net is driven by one design cell, a used spare or an input port, and by nothing else."""
    ports = [term for term in net.getBTerms() if term.getIoType() in ("INPUT", "INOUT")]
    if len(drivers) + len(ports) != 1:
        return False
    if ports:
        return True
    name = drivers[0].getInst().getName()
    return not name.startswith("spare_") or name in used


def read_used_spares(check, path):
    names = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            names.append(words[0])
    twice = sorted({name for name in names if names.count(name) > 1})
    check.expect(not twice, f"{path} lists {len(names)} spares, each once",
                 f"{path} lists {len(twice)} spares more than once: {twice[:3]}")
    return set(names)


def check_spares(check, block, settings, halo, used):
    names = ("SPARE_COLUMNS", "SPARE_ROWS", "SPARE_VT", "SPARE_KINDS", "SPARE_TIE", "SPARE_TIE_FANOUT", "SPARE_REACH")
    missing = [name for name in names if not settings.get(name)]
    if missing:
        check.failures.append(f"flow/flow.mk lacks the spare settings {missing}")
        return
    vt = settings["SPARE_VT"]
    kinds = {}
    for entry in settings["SPARE_KINDS"].split():
        kind, count = entry.split(":")
        kinds[kind.lower()] = (f"{kind}_ASAP7_75t_{vt}", int(count))
    tie_master = f"{settings['SPARE_TIE']}_ASAP7_75t_{vt}"
    fanout = int(settings["SPARE_TIE_FANOUT"])
    reach = float(settings["SPARE_REACH"])
    dbu = block.getDbUnitsPerMicron()

    # clusters by name
    clusters, odd_names = {}, []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_(\d{2})_([a-z0-9]+)_(\d+)", inst.getName())
        if match is None:
            odd_names.append(inst.getName())
            continue
        clusters.setdefault(int(match.group(1)), []).append((match.group(2), inst))
    if not clusters:
        check.failures.append("the database holds no spare cells")
        return
    check.expect(not odd_names, "every spare instance is named spare_NN_<kind>_<index>",
                 f"{len(odd_names)} spare instances named otherwise, for example {odd_names[:3]}")

    points = spare_points(block, settings, halo)
    absent = [number for number in range(len(points)) if number not in clusters]
    extra = sorted(number for number in clusters if number >= len(points))
    check.expect(not absent, f"all {len(points)} spare clusters of the grid are present",
                 f"{len(absent)} of the {len(points)} spare clusters of the grid are absent: {absent[:8]}")
    check.expect(not extra, f"no spare cluster beyond the {len(points)} of the grid",
                 f"{len(extra)} spare clusters beyond the {len(points)} of the grid: {extra[:8]}")

    centres = {}
    for number, members in clusters.items():
        spots = [centre_of(inst) for _, inst in members]
        centres[number] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
    misplaced = []
    for number, (x, y) in centres.items():
        if number < len(points):
            nearest = min(range(len(points)), key=lambda index: math.hypot(points[index][0] - x, points[index][1] - y))
            if nearest != number:
                misplaced.append(f"spare_{number:02d} nearest point {nearest:02d}")
    check.expect(not misplaced, "every spare cluster sits at its own grid point, in grid order",
                 f"{len(misplaced)} spare clusters away from their grid points: {misplaced[:3]}")

    # contents
    expected = {kind: count for kind, (_, count) in kinds.items()}
    wrong_contents, wrong_masters = [], []
    for number, members in sorted(clusters.items()):
        counts = {}
        for kind, inst in members:
            master = inst.getMaster().getName()
            if kind == "tie":
                if master != tie_master:
                    wrong_masters.append(f"{inst.getName()} is {master}")
                continue
            counts[kind] = counts.get(kind, 0) + 1
            if kind in kinds and master != kinds[kind][0]:
                wrong_masters.append(f"{inst.getName()} is {master}")
        if counts != expected:
            differ = sorted(kind for kind in set(counts) | set(expected) if counts.get(kind, 0) != expected.get(kind, 0))
            wrong_contents.append(f"spare_{number:02d} ({', '.join(f'{kind} {counts.get(kind, 0)}' for kind in differ)})")
    total = sum(expected.values())
    check.expect(not wrong_contents, f"every spare cluster holds the {total} cells of SPARE_KINDS",
                 f"{len(wrong_contents)} spare clusters differ from SPARE_KINDS: {wrong_contents[:3]}")
    check.expect(not wrong_masters, f"every spare is its kind in {vt}VT and every tie is {tie_master}",
                 f"{len(wrong_masters)} spares of the wrong master: {wrong_masters[:3]}")

    # used spares
    spares = {inst.getName(): kind for members in clusters.values() for kind, inst in members if kind != "tie"}
    if used is not None:
        absent_used = sorted(name for name in used if name not in spares)
        check.expect(not absent_used, f"all {len(used)} used spares are in their clusters",
                     f"{len(absent_used)} used spares are not spares of any cluster: {absent_used[:3]}")
        taken = len(used & spares.keys())
        check.passes.append(f"{taken} spares are used as logic and {len(spares) - taken} are held to the spare plan")
    used = used or set()

    # connections
    loose_inputs, bad_ties, used_outputs, unfixed, touchable = [], [], [], [], []
    used_loose, used_idle = [], []
    tie_nets = {}
    for number, members in sorted(clusters.items()):
        prefix = f"spare_{number:02d}_"
        for kind, inst in members:
            name = inst.getName()
            in_use = name in used
            if inst.getPlacementStatus() != "FIRM":
                unfixed.append(f"{name} {inst.getPlacementStatus()}")
            if not inst.isDoNotTouch() and not in_use:
                touchable.append(name)
            drives = False
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    loaded = net is not None and (net.getITermCount() > 1 or net.getBTermCount() > 0)
                    if kind == "tie":
                        if net is None:
                            bad_ties.append(f"{name} drives no net")
                        else:
                            tie_nets[net.getName()] = (net, prefix)
                    elif in_use:
                        drives = drives or loaded
                    elif loaded:
                        used_outputs.append(f"{name}/{pin} on {net.getName()}")
                    continue
                if net is None:
                    (used_loose if in_use else loose_inputs).append(f"{name}/{pin} on no net")
                    continue
                drivers = [term for term in net.getITerms() if term.isOutputSignal()]
                if net.getBTermCount() or len(drivers) != 1 or drivers[0].getInst().getMaster().getName() != tie_master \
                        or not drivers[0].getInst().getName().startswith(prefix + "tie_"):
                    if not in_use:
                        loose_inputs.append(f"{name}/{pin} on {net.getName()}")
                    elif not design_net(net, drivers, used):
                        used_loose.append(f"{name}/{pin} on {net.getName()}")
                else:
                    tie_nets[net.getName()] = (net, prefix)
            if in_use and not drives:
                used_idle.append(name)
    users = {name[:len("spare_00_")] for name in used}
    for net_name, (net, prefix) in sorted(tie_nets.items()):
        loads = [term for term in net.getITerms() if not term.isOutputSignal()]
        strangers = [f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in loads
                     if not term.getInst().getName().startswith(prefix) or term.getInst().getName().startswith(prefix + "tie_")
                     or not term.isInputSignal()]
        # A tie whose every load was taken into use is left in place, driving nothing.
        if (not loads and prefix not in users) or len(loads) > fanout or strangers or net.getBTermCount():
            bad_ties.append(f"{net_name} has {len(loads)} loads{', among them ' + ', '.join(strangers[:2]) if strangers else ''}")
        if not net.isDoNotTouch():
            touchable.append(net_name)
    lowest = 0 if users else 1
    check.expect(not loose_inputs, f"every {'unused ' if used else ''}spare input, flop clocks included, is tied low by a "
                 f"{settings['SPARE_TIE']} of its own cluster",
                 f"{len(loose_inputs)} spare inputs not on a tie net of their cluster: {loose_inputs[:3]}")
    check.expect(not bad_ties, f"{len(tie_nets)} spare tie nets each drive {lowest} to {fanout} spare inputs",
                 f"{len(bad_ties)} spare tie nets or ties out of order: {bad_ties[:3]}")
    check.expect(not used_outputs, f"every {'unused ' if used else ''}spare output is open",
                 f"{len(used_outputs)} spare outputs are connected: {used_outputs[:3]}")
    check.expect(not unfixed, "every spare and tie is FIRM", f"{len(unfixed)} spares or ties not FIRM: {unfixed[:3]}")
    check.expect(not touchable, f"every {'unused ' if used else ''}spare, tie and tie net carries dont_touch",
                 f"{len(touchable)} spares, ties or tie nets without dont_touch: {touchable[:3]}")
    if used:
        check.expect(not used_loose, "every input of a used spare is on a design net or its own cluster's tie net",
                     f"{len(used_loose)} inputs of used spares on neither a design net nor their cluster's tie net: "
                     f"{used_loose[:3]}")
        check.expect(not used_idle, "every used spare drives a design net",
                     f"{len(used_idle)} used spares drive no design net: {used_idle[:3]}")

    # reach
    worst, worst_name, far = 0.0, None, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if (inst.getName().startswith("spare_") and inst.getName() not in used) or master.isBlock() \
                or master.isFiller() or master.getName().startswith(("TAPCELL", "DECAP", "FILLER")):
            continue
        x, y = centre_of(inst)
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) / dbu
        if distance > reach:
            far += 1
        if distance > worst:
            worst, worst_name = distance, inst.getName()
    check.expect(not far, f"every logic cell lies within {reach:g} um of a spare cluster (farthest {worst:.1f} um, {worst_name})",
                 f"{far} logic cells lie farther than {reach:g} um from every spare cluster, up to {worst:.1f} um ({worst_name})")


def main():
    parser = argparse.ArgumentParser(usage="openroad -python -exit scripts/check_floorplan.py PLACED.odb "
                                     "[--used-spares LIST]")
    parser.add_argument("database")
    parser.add_argument("--used-spares", metavar="LIST",
                        help="spares taken into use by a change, one instance a line with its role")
    arguments = parser.parse_args()
    settings = flow_settings(Path("flow/flow.mk"))
    database = odb.read_db(odb.dbDatabase.create(), arguments.database)
    if database is None or database.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {arguments.database}")
    block = database.getChip().getBlock()

    check = Checker()
    used = None
    if arguments.used_spares:
        if not Path(arguments.used_spares).is_file():
            sys.exit(f"check_floorplan: no spare list {arguments.used_spares}")
        used = read_used_spares(check, arguments.used_spares)
    check_settings(check, settings)
    check_area(check, block)
    check_macros(check, block, float(settings.get("MACRO_HALO", "0")))
    check_pins(check, block)
    check_supply(check, block)
    check_signal_wires(check, block)
    check_cells(check, block, settings.get("SCAN_EXCLUDE", "").split(), used or set())
    check_spares(check, block, settings, float(settings.get("MACRO_HALO", "0")), used)

    for line in check.passes:
        print(f"pass: {line}")
    for line in check.failures:
        print(f"FAIL: {line}")
    print(f"check_floorplan: {len(check.passes)} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
