#!/usr/bin/env python3
"""Idle testbench of wcc under Verilator, on the RTL of a design description or on a gate netlist.

usage: scripts/idle_bench.py [--design design.json | --netlist DESIGN.v|DESIGN.odb] [--work DIR] [--vcd FILE]

Exit status 0 when the run ends with BENCH PASS, 1 when it ends with BENCH FAIL, 2 when it cannot run or its
VCD does not cover exactly the idle window.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckFailed, need_tool, run  # noqa: E402
from stream_bench import clock_period, netlist_sources, rtl_sources  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "wcc_idle_tb"
BENCH = ROOT / "tests" / "wcc_idle_tb.sv"
PACKAGE = ROOT / "tests" / "idle_monitor_pkg.sv"
MONITOR = ROOT / "tests" / "idle_macro_monitor.sv"
DUMPER = ROOT / "tests" / "idle_vcd_dump.sv"
BUILD_SECONDS = 1800
RUN_SECONDS = 900


def vcd_span(path):
    """First and last timestamps of a VCD, in ns."""
    scale = None
    first = None
    with open(path, "rb") as vcd:
        for raw in vcd:
            line = raw.decode(errors="replace").strip()
            if scale is None and "$timescale" in line:
                words = line.replace("$timescale", "").replace("$end", "").split()
                if not words:
                    words = vcd.readline().decode().split()
                match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(words))
                if not match:
                    raise CheckFailed(f"{path}: unreadable $timescale")
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match[2]]
                scale = int(match[1]) * unit
            if line.startswith("#"):
                first = int(line[1:])
                break
        if scale is None or first is None:
            raise CheckFailed(f"{path} holds no timescale or no timestamp")
        vcd.seek(0, 2)
        size = vcd.tell()
        vcd.seek(max(0, size - (1 << 20)))
        tail = vcd.read().decode(errors="replace").splitlines()
    stamps = [line for line in tail if line.startswith("#")]
    last = int(stamps[-1][1:])
    return first * scale, last * scale, size


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description whose RTL is simulated, and whose first clock sets +period_ns")
    parser.add_argument("--netlist", help="gate netlist (.v) or database (.odb) simulated instead of the RTL")
    parser.add_argument("--work", help="build folder (default build/idle/rtl or build/idle/netlist)")
    parser.add_argument("--vcd", help="VCD written of the idle window, from its first clk edge to its end")
    parser.add_argument("--bench", default=str(BENCH), help="testbench file, for a changed copy")
    parser.add_argument("--seed", type=int, default=3, help="Verilator's seed for the random start of a netlist")
    arguments = parser.parse_args()

    need_tool("verilator")
    design_path = Path(arguments.design).resolve()
    if not design_path.is_file():
        raise CheckFailed(f"no design description {design_path}")
    design = json.loads(design_path.read_text())
    period = clock_period(design)
    work = Path(arguments.work or ROOT / "build" / "idle" / ("netlist" if arguments.netlist else "rtl")).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = Path(arguments.bench).resolve()

    # sources
    start_plusargs = []
    if arguments.netlist:
        netlist_path = Path(arguments.netlist).resolve()
        if not netlist_path.is_file():
            raise CheckFailed(f"no netlist at {netlist_path}")
        sources, includes = netlist_sources(netlist_path, work), []
        # Gate simulation starts every flop and memory from a random value, as a reset must clear them.
        start_plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    else:
        sources, includes = rtl_sources(design_path, design)
        # A copy of a release brings its own ICG model.
        own_model = design_path.parent / "tests" / "icg_model.v"
        if own_model.is_file():
            sources = [own_model if path.name == "icg_model.v" else path for path in sources]
    bench_files = [PACKAGE, bench, MONITOR] + ([DUMPER] if arguments.vcd else [])
    missing = [str(path) for path in [*bench_files, *sources] if not path.is_file()]
    if missing:
        raise CheckFailed(f"missing source {', '.join(missing)}")

    # build
    started = time.monotonic()
    build = work / "obj"
    # Synthesis names most cells and nets with a leading underscore, which a trace leaves out unless told.
    trace = ["--trace-vcd", "--trace-underscore"] if arguments.vcd else []
    run(["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", *trace, "--top-module", TOP,
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         *[f"-I{folder}" for folder in includes], "-Mdir", str(build), "-o", "idle_sim",
         *map(str, bench_files), *map(str, sources)], work / "verilator.log", BUILD_SECONDS)
    print(f"build: {time.monotonic() - started:.0f} s", flush=True)

    # run
    vcd = Path(arguments.vcd).resolve() if arguments.vcd else None
    argv = [str(build / "idle_sim"), *start_plusargs, f"+period_ns={period:g}"]
    if vcd:
        vcd.parent.mkdir(parents=True, exist_ok=True)
        vcd.unlink(missing_ok=True)
        argv.append(f"+idle_vcd={vcd}")
    log = work / "run.log"
    print("+ " + " ".join(argv), flush=True)
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(argv, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"the run did not end within {RUN_SECONDS} s (log {log})")
    seconds = time.monotonic() - started
    lines = log.read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines if not line.startswith("- ")]
    for line in bench_lines:
        if line.startswith(("FIGURE ", "(a)", "(b)", "(c)", "(d)", "    ", "ERROR", "workload:")):
            print(f"  {line}")
    verdict = bench_lines[-1] if bench_lines else "(no output)"
    print(f"run: {seconds:.1f} s, exit {result.returncode}, last line '{verdict}', log {log}", flush=True)
    if result.returncode or verdict not in ("BENCH PASS", "BENCH FAIL") or any("%Error" in line for line in lines):
        raise CheckFailed(f"the run crashed or ended without a BENCH line (exit {result.returncode})")
    if sum(line.startswith(("(a) ", "(b) ", "(c) ", "(d) ")) for line in bench_lines) != 4:
        raise CheckFailed("the run does not print exactly one line for each of (a) to (d)")

    # VCD of exactly the window
    if vcd:
        figures = dict(re.findall(r"^FIGURE (idle_\w+_ns) (\S+)$", "\n".join(lines), re.M))
        if set(figures) != {"idle_from_ns", "idle_to_ns"}:
            raise CheckFailed("the run gives no FIGURE idle_from_ns and idle_to_ns")
        if not vcd.is_file():
            raise CheckFailed(f"the run wrote no VCD at {vcd}")
        first, last, size = vcd_span(vcd)
        window = float(figures["idle_from_ns"]), float(figures["idle_to_ns"])
        if abs(first - window[0]) > 0.0015 or abs(last - window[1]) > 0.0015:
            raise CheckFailed(f"the VCD spans {first:.3f} to {last:.3f} ns, not the window {window[0]:.3f} to {window[1]:.3f} ns")
        print(f"VCD: {vcd}, {size / 1e6:.1f} MB, {first:.3f} to {last:.3f} ns, the idle window")

    if verdict != "BENCH PASS":
        print("idle bench: FAIL, the run ends with BENCH FAIL")
        return 1
    print("idle bench: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as failure:
        print(f"idle bench: FAIL: {failure}", file=sys.stderr)
        sys.exit(2)
