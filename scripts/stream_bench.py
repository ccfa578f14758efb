#!/usr/bin/env python3
"""Stream testbench of wcc under Verilator, on the RTL of a design description or on a gate netlist.

usage: scripts/stream_bench.py [--design design.json | --netlist DESIGN.v|DESIGN.odb] [--work DIR] [--run PLUSARGS ...]
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckFailed, Netlist, cell_models, kit_dir, need_tool, read_lef_pins, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "wcc_stream_tb"
BENCH = ROOT / "tests" / "wcc_stream_tb.sv"
CONFIG = ROOT / "signoff" / "wcc.toml"
BUILD_SECONDS = 1500
RUN_SECONDS = 300


def bench_runs():
    """The plusargs of the stream bench's [[extra_bench]] entry."""
    config = tomllib.loads(CONFIG.read_text())
    for entry in config.get("extra_bench", []):
        if entry.get("top") == TOP:
            return list(entry.get("plusargs", []))
    raise CheckFailed(f"{CONFIG} has no [[extra_bench]] entry for {TOP}")


def clock_period(design):
    clocks = design.get("clocks") or []
    if not clocks or "period_ns" not in clocks[0]:
        raise CheckFailed("the design description gives no period for its first clock")
    return clocks[0]["period_ns"]


def rtl_sources(design_path, design):
    # A changed copy of the RTL keeps its files and macro models beside its own design.json.
    base = design_path.parent
    sources = [base / name for name in design["files"]]
    sources += [base / "rtl" / "macros" / f"{macro}.sv" for macro in design.get("macros") or []]
    sources.append(ROOT / "tests" / "icg_model.v")
    return sources, [base / folder for folder in design.get("inc") or []]


def netlist_sources(design_path, work):
    need_tool("yosys")
    kit = kit_dir()
    if design_path.suffix == ".odb":
        need_tool("openroad")
        netlist_path = work / "netlist.v"
        env = dict(os.environ, NETLIST_DB=str(design_path), NETLIST_OUT=str(netlist_path))
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(ROOT / "scripts" / "write_netlist.tcl")],
            work / "write_netlist.log", 600, env)
    else:
        netlist_path = design_path
    netlist = Netlist(netlist_path)
    if netlist.module != "wcc":
        raise CheckFailed(f"netlist top is {netlist.module}, not wcc")
    lef_files = sorted((kit / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted((kit / "lef").glob("fake*.lef"))
    lef = read_lef_pins(lef_files)
    return [netlist_path, *cell_models(netlist, lef, kit, work)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description whose RTL is simulated, and whose first clock sets +period_ns")
    parser.add_argument("--netlist", help="gate netlist (.v) or database (.odb) simulated instead of the RTL")
    parser.add_argument("--work", help="build folder (default build/stream/rtl or build/stream/netlist)")
    parser.add_argument("--run", action="append", help="plusargs of one run instead of those of signoff/wcc.toml")
    parser.add_argument("--seed", type=int, default=3, help="Verilator's seed for the random start of a netlist")
    arguments = parser.parse_args()

    need_tool("verilator")
    design_path = Path(arguments.design).resolve()
    if not design_path.is_file():
        raise CheckFailed(f"no design description {design_path}")
    design = json.loads(design_path.read_text())
    period = clock_period(design)
    runs = arguments.run or bench_runs()
    work = Path(arguments.work or ROOT / "build" / "stream" / ("netlist" if arguments.netlist else "rtl")).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # sources
    plan = ROOT / "tests" / "wcc_stream_plan.svh"
    run([sys.executable, str(ROOT / "model" / "stream_plan.py"), "--check"], work / "plan.log", 120)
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
    missing = [str(path) for path in [BENCH, plan, *sources] if not path.is_file()]
    if missing:
        raise CheckFailed(f"missing source {', '.join(missing)}")

    # build
    started = time.monotonic()
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", TOP, "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", f"-I{plan.parent}",
         *[f"-I{folder}" for folder in includes], "-Mdir", str(build), "-o", "stream_sim", str(BENCH),
         *map(str, sources)], work / "verilator.log", BUILD_SECONDS)
    print(f"build: {time.monotonic() - started:.0f} s")

    # runs, from the project's root
    failed = 0
    for number, words in enumerate(runs):
        argv = [str(build / "stream_sim"), *start_plusargs, *shlex.split(words), f"+period_ns={period:g}"]
        log = work / f"run{number}.log"
        started = time.monotonic()
        print("+ " + " ".join(argv), flush=True)
        try:
            with open(log, "w") as output:
                result = subprocess.run(argv, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS, cwd=ROOT)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        seconds = time.monotonic() - started
        lines = log.read_text(errors="replace").splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        last = verdicts[-1] if verdicts else "(no BENCH line)"
        for line in lines:
            if line.startswith("FIGURE "):
                print(f"  {line}")
        passed = (status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and
                  not any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines))
        if not passed:
            failed += 1
            for line in [line for line in lines if "FAIL" in line or "%Error" in line][:5]:
                print(f"  {line}")
        print(f"{words}: {last} ({'pass' if passed else 'FAIL'}, exit {status}, {seconds:.1f} s, log {log})", flush=True)

    if failed:
        raise CheckFailed(f"{failed} of {len(runs)} runs did not end with BENCH PASS")
    print(f"stream bench: pass, {len(runs)} runs")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as failure:
        print(f"stream bench: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
