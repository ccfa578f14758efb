#!/usr/bin/env python3
"""Carry the grade's derates into Liberty and SPEF copies for the timing views."""

import argparse
import re
import shlex
import sys
from fnmatch import fnmatchcase
from pathlib import Path

SIDES = ("late", "early")


def read_derates(sdc):
    derates = {"cell": {}, "net": {}, "lib_cells": {}}
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        text = line.strip()
        if not text.startswith("set_timing_derate"):
            if "derate" in text and not text.startswith("#"):
                sys.exit(f"derate.py: {sdc}:{number}: a derate this script does not read: {text}")
            continue
        words = shlex.split(text.replace("[", " [ ").replace("]", " ] "))[1:]
        side = kind = value = None
        target = []
        inside = False
        for word in words:
            if word == "[":
                inside = True
            elif word == "]":
                inside = False
            elif inside:
                target.append(word)
            elif word in ("-late", "-early"):
                side = word[1:]
            elif word in ("-cell_delay", "-net_delay"):
                kind = word[1:-6]
            elif re.fullmatch(r"\d+(\.\d+)?", word):
                value = float(word)
            else:
                sys.exit(f"derate.py: {sdc}:{number}: unknown word {word!r}")
        if side is None or kind is None or value is None:
            sys.exit(f"derate.py: {sdc}:{number}: needs -late or -early, a delay kind and a factor")
        if not target:
            derates[kind][side] = value
        elif kind == "cell" and len(target) == 2 and target[0] == "get_lib_cells":
            pattern = target[1].split("/")[-1]
            derates["lib_cells"].setdefault(pattern, {})[side] = value
        else:
            sys.exit(f"derate.py: {sdc}:{number}: only lib-cell derates are read, not {' '.join(target)}")
    for kind in ("cell", "net"):
        missing = [side for side in SIDES if side not in derates[kind]]
        if missing:
            sys.exit(f"derate.py: {sdc} sets no {' or '.join(missing)} {kind} derate")
    return derates


def scale_values(text, factor):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) * factor:.6g}", text)


def derate_liberty(source, target, derates, side):
    # Only the delay tables of timing arcs scale, as set_timing_derate -cell_delay does.
    # Transitions, constraints, indices and capacitances stay.
    cell = None
    factor = derates["cell"][side]
    depth = 0
    delay_depth = None
    in_values = False
    scaled = 0
    library_named = False
    out = []
    for line in Path(source).read_text().splitlines(keepends=True):
        if not library_named:
            match = re.match(r'(\s*library\s*\(\s*"?)([^")\s]+)("?\s*\).*)', line, re.S)
            if match:
                line = f"{match.group(1)}{match.group(2)}_{side}{match.group(3)}"
                library_named = True
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match and delay_depth is None:
            cell = match.group(1)
            factor = derates["cell"][side]
            for pattern, sides in derates["lib_cells"].items():
                if fnmatchcase(cell, pattern) and side in sides:
                    factor = sides[side]
        if delay_depth is None and re.match(r"\s*cell_(rise|fall)\s*\(", line):
            delay_depth = depth
        if delay_depth is not None and (in_values or re.match(r"\s*values\s*\(", line)):
            head, quoted, tail = line.partition('"')
            if quoted:
                body = quoted + tail
                line = head + re.sub(r'"[^"]*"', lambda string: scale_values(string.group(), factor), body)
                scaled += 1
            in_values = not re.search(r'\)\s*;?\s*$', line.split("#")[0].rstrip("\\\n "))
        depth += line.count("{") - line.count("}")
        if delay_depth is not None and depth <= delay_depth:
            delay_depth = None
            in_values = False
        out.append(line)
    if not library_named:
        sys.exit(f"derate.py: {source} has no library group")
    if not scaled:
        sys.exit(f"derate.py: {source} has no cell_rise or cell_fall values")
    Path(target).write_text("".join(out))


def derate_spef(source, target, factor):
    # The net derate goes onto the wire resistance. The Elmore delay of every wire scales with it, and the
    # capacitance that the driving cell sees stays as extracted.
    section = None
    resistors = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word in ("*RES", "*CAP", "*CONN", "*END", "*D_NET", "*R_NET"):
                    section = word
            elif section == "*RES":
                fields = line.split()
                if len(fields) == 4:
                    fields[3] = f"{float(fields[3]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
                    resistors += 1
                elif fields:
                    sys.exit(f"derate.py: {source}: unread resistor line {line.strip()!r}")
            writer.write(line)
    if not resistors:
        sys.exit(f"derate.py: {source} has no resistors")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--side", required=True, choices=SIDES)
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--out", required=True, type=Path)
    liberty.add_argument("libraries", nargs="+")
    spef = commands.add_parser("spef")
    spef.add_argument("source")
    spef.add_argument("target")
    options = parser.parse_args()

    derates = read_derates(options.sdc)
    if options.command == "liberty":
        options.out.mkdir(parents=True, exist_ok=True)
        for library in options.libraries:
            derate_liberty(library, options.out / Path(library).name, derates, options.side)
    else:
        derate_spef(options.source, options.target, derates["net"][options.side])


if __name__ == "__main__":
    main()
