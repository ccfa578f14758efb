#!/usr/bin/env python3
"""Clock gate enable slacks of the flow against the sign-off timer, setup at SS and hold at FF."""

import argparse
import sys


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_flow(path):
    gates = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        need = ["instance", "cell", "setup_ps", "hold_ps", "setup_start", "hold_start", "clock_ps"]
        if header != need:
            raise ParseError(f"{path}:1: header is {header}, expected {need}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(need):
                raise ParseError(f"{path}:{number}: {len(fields)} fields, expected {len(need)}")
            row = dict(zip(need, fields))
            try:
                for key in ("setup_ps", "hold_ps", "clock_ps"):
                    row[key] = float(row[key])
            except ValueError as error:
                raise ParseError(f"{path}:{number}: {error}") from None
            pin = plain(row["instance"]) + "/ENA"
            if pin in gates:
                raise ParseError(f"{path}:{number}: {pin} appears twice")
            gates[pin] = row
    if not gates:
        raise ParseError(f"{path}: no clock gates")
    return gates


def read_signoff(path, side, role):
    """Worst slack in ps and its startpoint for every ENA endpoint of one side."""
    ends = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ParseError(f"{path}:{number}: {len(fields)} fields in a slack line, expected 7")
            _, line_side, line_role, _, slack, endpoint, startpoint = fields
            try:
                slack_ps = float(slack) * 1000.0
            except ValueError:
                raise ParseError(f"{path}:{number}: slack '{slack}' is not a number") from None
            if line_side != side or line_role != role or not endpoint.endswith("/ENA"):
                continue
            endpoint = plain(endpoint)
            if endpoint not in ends or slack_ps < ends[endpoint][0]:
                ends[endpoint] = (slack_ps, plain(startpoint))
    if not ends:
        raise ParseError(f"{path}: no {role} slack on any ENA pin")
    return ends


def missing(flow, signoff, label):
    problems = []
    for pin in sorted(set(flow) - set(signoff)):
        problems.append(f"{pin}: in the flow's table, not in the sign-off {label}")
    for pin in sorted(set(signoff) - set(flow)):
        problems.append(f"{pin}: in the sign-off {label}, not in the flow's table")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="TSV written by scripts/gate_enables.tcl")
    parser.add_argument("setup", help="sign-off sta.tsv of the functional mode at SS")
    parser.add_argument("hold", help="sign-off sta.tsv of the functional mode at FF")
    parser.add_argument("--flag", type=float, default=5.0, help="gap in ps above which a row is flagged")
    parser.add_argument("--sort", choices=["name", "gap"], default="gap")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        setup = read_signoff(args.setup, "max", "setup")
        hold = read_signoff(args.hold, "min", "hold")
    except (OSError, ParseError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    problems = missing(flow, setup, "setup table") + missing(flow, hold, "hold table")
    if problems:
        for problem in problems:
            print(f"error: {problem}", file=sys.stderr)
        return 1

    rows = []
    for pin, gate in flow.items():
        setup_ps, setup_start = setup[pin]
        hold_ps, hold_start = hold[pin]
        setup_gap = gate["setup_ps"] - setup_ps
        hold_gap = gate["hold_ps"] - hold_ps
        notes = []
        if abs(setup_gap) > args.flag or abs(hold_gap) > args.flag:
            notes.append("GAP")
        if plain(gate["setup_start"]) != setup_start:
            notes.append(f"setup from {setup_start}")
        if plain(gate["hold_start"]) != hold_start:
            notes.append(f"hold from {hold_start}")
        rows.append((pin, gate, setup_ps, setup_gap, hold_ps, hold_gap, " ".join(notes)))
    if args.sort == "gap":
        rows.sort(key=lambda row: (-max(abs(row[3]), abs(row[5])), row[0]))
    else:
        rows.sort(key=lambda row: row[0])

    width = max(len(row[0]) for row in rows)
    print("Slacks in ps, setup at SS and hold at FF. A gap is the flow's slack less the sign-off slack.")
    print(f"{'enable':<{width}}  {'cell':<20} {'flow':>8} {'sign-off':>8} {'gap':>7}"
          f"  {'flow':>8} {'sign-off':>8} {'gap':>7}  {'clock':>7}  setup from / notes")
    for pin, gate, setup_ps, setup_gap, hold_ps, hold_gap, notes in rows:
        print(f"{pin:<{width}}  {gate['cell']:<20} {gate['setup_ps']:8.1f} {setup_ps:8.1f} {setup_gap:+7.1f}"
              f"  {gate['hold_ps']:8.1f} {hold_ps:8.1f} {hold_gap:+7.1f}  {gate['clock_ps']:7.1f}"
              f"  {gate['setup_start']} {notes}".rstrip())

    flagged = sum(1 for row in rows if row[6].startswith("GAP"))
    worst_setup = max(rows, key=lambda row: abs(row[3]))
    worst_hold = max(rows, key=lambda row: abs(row[5]))
    print()
    print(f"{len(rows)} clock gate enables, {flagged} with a gap above {args.flag:g} ps")
    print(f"largest setup gap {worst_setup[3]:+.1f} ps on {worst_setup[0]}")
    print(f"largest hold gap {worst_hold[5]:+.1f} ps on {worst_hold[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
