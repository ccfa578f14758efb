#!/usr/bin/env python3
"""Read-back of the hand-off GDS in KLayout, against the ports of the final database."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

import klayout.db as db


def read_layer_map(technology):
    text = open(technology).read()
    found = re.search(r"layer_map\(([^)]*)\)", text.replace("<layer-map>layer_map()</layer-map>", ""))
    if not found:
        sys.exit(f"readback_gds.py: {technology} has no layer map")
    names = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, _, numbers = entry.partition(":")
        layer, _, datatype = numbers.strip().partition("/")
        names[(int(layer), int(datatype))] = name.strip()
    return names


def read_ports(path):
    die, ports = None, defaultdict(list)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            die = tuple(float(word) for word in words[1:5])
        elif words[0] == "port":
            name, direction, use, layer = words[1:5]
            ports[name].append((layer, *(float(word) for word in words[5:9])))
        else:
            sys.exit(f"readback_gds.py: unread line in {path}: {line.strip()}")
    if die is None or not ports:
        sys.exit(f"readback_gds.py: {path} holds no die or no port")
    return die, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    names = read_layer_map(options.technology)
    die, ports = read_ports(options.ports)
    layout = db.Layout()
    layout.read(options.gds)
    lines = [f"gds: {options.gds}", f"database unit {layout.dbu} um, {layout.cells()} cells"]
    errors = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["wcc"]:
        sys.exit(f"readback_gds.py: top cells {tops}, not wcc alone")
    top = layout.top_cell()
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    lines.append(f"top cell wcc, extent {' '.join(f'{value:.3f}' for value in outline)}")
    if any(abs(a - b) > 1e-6 for a, b in zip(outline, die)):
        errors.append(f"extent {outline} differs from the die {die}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    allowed = options.allow_empty.split()
    lines.append(f"empty cells: {' '.join(empty) or 'none'}")
    unexpected = [name for name in empty if not any(fnmatchcase(name, pattern) for pattern in allowed)]
    if unexpected:
        errors.append(f"cells without layout: {' '.join(unexpected)}")

    # pin labels of the top cell, by their layer's name
    labels = defaultdict(list)
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels[text.string].append((name, text.x, text.y))
            counts[name] += 1
    lines.append("labels by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))

    missing, misplaced = [], []
    for port, shapes in sorted(ports.items()):
        found = labels.get(port)
        if not found:
            missing.append(port)
            continue
        inside = any(label == f"{layer}.LABEL" and x0 <= x <= x1 and y0 <= y <= y1
                     for label, x, y in found for layer, x0, y0, x1, y1 in shapes)
        if not inside:
            misplaced.append(f"{port} {found[0]}")
    extra = sorted(set(labels) - set(ports))
    for label, items in (("without a label", missing), ("labelled off their pin shape", misplaced),
                         ("labels that are no port", extra)):
        if items:
            errors.append(f"{len(items)} {label}: {' '.join(map(str, items[:10]))}{' ...' if len(items) > 10 else ''}")
    lines.append(f"{len(ports)} ports, {len(labels)} distinct labels in wcc")

    lines += errors
    lines.append("FAILED" if errors else "read back, pins match the ports")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
