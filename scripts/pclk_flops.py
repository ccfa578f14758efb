#!/usr/bin/env python3
"""List every flip-flop of wcc clocked by pclk, as an include file of hierarchical names and widths.

usage: scripts/pclk_flops.py [--design design.json] --out FILE [--work DIR]
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
YOSYS_SECONDS = 300
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
MEMORY_TYPES = {"$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2"}
# cells that pass a clock on bit by bit, with their input and output
CLOCK_BUFFERS = {"$not": ("A", "Y"), "$pos": ("A", "Y"), "$buf": ("A", "Y")}
CLOCK_PORTS = ("clk", "pclk")


def fail(message):
    print(f"pclk_flops: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def elaborate(design_path, work):
    """Flat netlist of the top after proc, as Yosys JSON, and the Q connection of each cell from RTLIL."""
    if not shutil.which("yosys"):
        fail("missing tool: yosys")
    design = json.loads(design_path.read_text())
    if design.get("top") != "wcc":
        fail(f"{design_path} does not describe wcc")
    base = design_path.parent
    sources = [base / name for name in design["files"]]
    sources += [base / "rtl" / "macros" / f"{macro}.sv" for macro in design.get("macros") or []]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing source {', '.join(missing)}")

    # The kit's clock gates stay black boxes, so that a gated clock is traced through them by name.
    netlist = work / "pclk_flops.json"
    rtlil = work / "pclk_flops.il"
    slang = ["--top", "wcc", "--ignore-assertions"]
    slang += [f"-I{base / path}" for path in design.get("inc") or []]
    script = "\n".join([
        f"read_verilog -lib {ROOT / 'tests' / 'icg_model.v'}",
        "read_slang " + " ".join(slang + [str(path) for path in sources]),
        "hierarchy -check -top wcc",
        "proc",
        "flatten",
        f"write_json {netlist}",
        f"write_rtlil {rtlil}",
    ])
    (work / "pclk_flops.ys").write_text(script + "\n")
    log = work / "pclk_flops.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / "pclk_flops.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=YOSYS_SECONDS,
                                cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"yosys did not finish within {YOSYS_SECONDS} s (log {log})")
    if result.returncode or not netlist.is_file() or not rtlil.is_file():
        fail(f"yosys failed (log {log})")
    return json.loads(netlist.read_text()), rtlil.read_text()


def q_connections(rtlil):
    """Q sigspec of every cell of the top, as written by proc before any renaming."""
    connections = {}
    module = None
    cell = None
    for line in rtlil.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1]
        elif module == "\\wcc" and words[0] == "cell":
            cell = words[2]
        elif cell and words[0] == "end":
            cell = None
        elif cell and words[:2] == ["connect", "\\Q"]:
            connections[cell.lstrip("\\")] = " ".join(words[2:])
    return connections


def clock_domains(top):
    """Clock port name of every net bit that carries clk or pclk, through buffers, inverters and clock gates."""
    domain = {}
    for port in CLOCK_PORTS:
        if port not in top["ports"]:
            fail(f"wcc has no port {port}")
        domain[top["ports"][port]["bits"][0]] = port
    changed = True
    while changed:
        changed = False
        for cell in top["cells"].values():
            if cell["type"] in CLOCK_BUFFERS:
                source, sink = CLOCK_BUFFERS[cell["type"]]
            elif cell["type"].startswith("ICG"):
                source, sink = "CLK", "GCLK"
            else:
                continue
            for input_bit, output_bit in zip(cell["connections"][source], cell["connections"][sink]):
                clock = domain.get(input_bit)
                if clock and output_bit not in domain:
                    domain[output_bit] = clock
                    changed = True
    return domain


def register_name(sigspec, netnames):
    """Hierarchical name and width of a Q sigspec: a whole wire or one slice of a wire."""
    match = re.fullmatch(r"\\(\S+)(?: \[(\d+)(?::(\d+))?\])?", sigspec)
    if not match or match.group(1) not in netnames:
        fail(f"flip-flop output {sigspec} is not a wire or a slice of one")
    wire = netnames[match.group(1)]
    path = ".".join(wire["attributes"].get("hdlname", match.group(1)).split())
    width = len(wire["bits"])
    if match.group(2) is None:
        return path, width
    if wire.get("upto"):
        fail(f"flip-flop output {sigspec} is a slice of an ascending range")
    offset = wire.get("offset", 0)
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    if high == low:
        return f"{path}[{high + offset}]", 1
    return f"{path}[{high + offset}:{low + offset}]", high - low + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json",
                        help="design description; its file names are taken from its own folder")
    parser.add_argument("--out", required=True, help="include file to write")
    parser.add_argument("--work", help="folder for the netlist and log, by default the include file's folder")
    arguments = parser.parse_args()

    design_path = (ROOT / arguments.design).resolve()
    if not design_path.is_file():
        fail(f"no design description {design_path}")
    out = Path(arguments.out).resolve()
    work = Path(arguments.work).resolve() if arguments.work else out.parent
    work.mkdir(parents=True, exist_ok=True)
    netlist, rtlil = elaborate(design_path, work)
    top = netlist["modules"].get("wcc")
    if top is None:
        fail("no module wcc in the flat netlist")
    domain = clock_domains(top)
    q_of = q_connections(rtlil)

    # flip-flops by clock
    flops = []
    counts = {port: 0 for port in CLOCK_PORTS}
    for name, cell in sorted(top["cells"].items()):
        if cell["type"] in MEMORY_TYPES:
            clock_bits = [bit for port in ("CLK", "RD_CLK", "WR_CLK") for bit in cell["connections"].get(port, [])]
            clocks = {domain.get(bit) for bit in clock_bits} - {None}
            if "pclk" in clocks:
                fail(f"memory {name} is written or read on pclk, which the bench can't split bit by bit")
            continue
        if cell["type"] not in FLOP_TYPES:
            continue
        clock = domain.get(cell["connections"]["CLK"][0])
        if clock is None:
            fail(f"flip-flop {name} has a clock that is neither clk nor pclk")
        if name not in q_of:
            fail(f"no Q connection of flip-flop {name} in the RTLIL netlist")
        width = len(cell["connections"]["Q"])
        counts[clock] += width
        if clock == "pclk":
            path, named_width = register_name(q_of[name], top["netnames"])
            if named_width != width:
                fail(f"flip-flop {name} is {width} bits wide but its output {path} is {named_width}")
            flops.append((path, width))
    if not flops:
        fail("no flip-flop on pclk")

    # include file
    lines = [f"// pclk flip-flops of wcc, {sum(width for _, width in flops)} bits in {len(flops)} registers"]
    lines += [f"`WCC_PCLK_FLOP({path}, {width})" for path, width in flops]
    out.write_text("\n".join(lines) + "\n")
    for path, width in flops:
        print(f"  {path} [{width}]")
    print(f"pclk_flops: {counts['pclk']} bits in {len(flops)} registers on pclk, {counts['clk']} bits on clk; "
          f"written to {out}")


if __name__ == "__main__":
    main()
