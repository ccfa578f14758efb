#!/usr/bin/env python3
"""Registers whose next-state logic differs between two synthesized netlists of wcc."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)")


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "wire", "input", "output"):
                continue
            master, name = match.groups()
            body = []
            for part in lines:
                body.append(part)
                if part.strip().startswith(");"):
                    break
            pins = dict(CONNECTION.findall("".join(body)))
            cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in pins.items()})
    return cells


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG"))


def fan_in(cells):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = name

    memo = {}

    def sources(net, stack):
        if net in memo:
            return memo[net]
        name = driver.get(net)
        if name is None:
            result = frozenset([net])
        else:
            master, pins = cells[name]
            if is_register(master) or master.startswith("fakeram") or name in stack:
                result = frozenset([name])
            else:
                stack.add(name)
                result = frozenset()
                for pin, other in pins.items():
                    if pin not in OUTPUT_PINS:
                        result |= sources(other, stack)
                stack.discard(name)
        memo[net] = result
        return result

    sys.setrecursionlimit(100000)
    table = {}
    for name, (master, pins) in cells.items():
        if master.startswith("DFF"):
            table[name] = sources(pins.get("D", ""), set())
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    # Registers without a name are numbered afresh by every synthesis, so they are left out of the fan-ins.
    before = {name: {other for other in sources if not other.startswith("_")}
              for name, sources in fan_in(read_netlist(arguments.before)).items()}
    after = {name: {other for other in sources if not other.startswith("_")}
             for name, sources in fan_in(read_netlist(arguments.after)).items()}
    named = [name for name in sorted(set(before) | set(after)) if not name.startswith("_")]
    anonymous = len([name for name in set(before) | set(after) if name.startswith("_")])

    print(f"registers before {len(before)}, after {len(after)}, {anonymous} without a name are not compared")
    new = {name for name in named if name not in before}
    readers = sorted(name for name in named if after.get(name, set()) & new and name not in new)
    print(f"new registers: {', '.join(sorted(new)) or 'none'}")
    print(f"registers that read a new register: {', '.join(readers) or 'none'}")
    print("Structural fan-in also moves where ABC maps unchanged logic afresh; equivalence decides the function.")
    for name in named:
        if name not in before:
            print(f"new      {name}: fan-in {', '.join(sorted(after[name]))}")
        elif name not in after:
            print(f"removed  {name}")
        elif before[name] != after[name]:
            gained = sorted(after[name] - before[name])
            lost = sorted(before[name] - after[name])
            print(f"changed  {name}: gains {', '.join(gained) or 'nothing'}; loses {', '.join(lost) or 'nothing'}")


if __name__ == "__main__":
    main()
