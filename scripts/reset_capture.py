#!/usr/bin/env python3
"""Split capture of the core reset on pclk: the bench of tests/reset_capture_tb.sv on the RTL of a design.

usage: scripts/reset_capture.py [--design design.json] [--work DIR] [--seed N] [--trials N] [--simulator NAME]
"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_capture_tb.sv"
TOP = "reset_capture_tb"
BUILD_SECONDS = 600
RUN_SECONDS = {"verilator": 120, "icarus": 1800}


def fail(message):
    print(f"reset_capture: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, seconds):
    print("+ " + " ".join(command), flush=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {seconds} s (log {log})")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json",
                        help="design description; its file names are taken from its own folder")
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "reset_capture"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    arguments = parser.parse_args()

    tools = ["yosys", "verilator"] if arguments.simulator == "verilator" else ["yosys", "iverilog", "vvp"]
    for tool in tools:
        if not shutil.which(tool):
            fail(f"missing tool: {tool}")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # sources
    design_path = (ROOT / arguments.design).resolve()
    if not design_path.is_file():
        fail(f"no design description {design_path}")
    design = json.loads(design_path.read_text())
    base = design_path.parent
    sources = [base / name for name in design["files"]]
    sources += [base / "rtl" / "macros" / f"{macro}.sv" for macro in design.get("macros") or []]
    sources += [ROOT / "tests" / "icg_model.v", BENCH]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing source {', '.join(missing)}")
    includes = [f"-I{base / path}" for path in design.get("inc") or []] + [f"-I{work}"]

    # pclk flip-flops of this RTL
    flops = work / "pclk_flops.svh"
    flops.unlink(missing_ok=True)
    if run([sys.executable, str(ROOT / "scripts" / "pclk_flops.py"), "--design", str(design_path), "--out", str(flops)],
           work / "pclk_flops.out", 600) or not flops.is_file():
        fail(f"no list of pclk flip-flops (log {work / 'pclk_flops.out'})")
    print((work / "pclk_flops.out").read_text().splitlines()[-1])

    # build
    started = time.monotonic()
    plusargs = [f"+seed={arguments.seed}", f"+trials={arguments.trials}"]
    if arguments.simulator == "verilator":
        build = work / "obj"
        shutil.rmtree(build, ignore_errors=True)
        if run(["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "--top-module", TOP,
                "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", *includes,
                "-Mdir", str(build), "-o", "reset_capture_sim", *map(str, sources)],
               work / "build.log", BUILD_SECONDS):
            fail(f"verilator failed (log {work / 'build.log'})")
        command = [str(build / "reset_capture_sim"), *plusargs]
    else:
        image = work / "reset_capture.vvp"
        image.unlink(missing_ok=True)
        if run(["iverilog", "-g2012", "-s", TOP, "-o", str(image), *includes, *map(str, sources)],
               work / "build.log", BUILD_SECONDS):
            fail(f"iverilog failed (log {work / 'build.log'})")
        command = ["vvp", "-n", str(image), *plusargs]
    print(f"build: {time.monotonic() - started:.0f} s")

    # run
    started = time.monotonic()
    log = work / "simulation.log"
    status = run(command, log, RUN_SECONDS[arguments.simulator])
    lines = log.read_text(errors="replace").splitlines()
    print("\n".join(line for line in lines if not line.startswith("- ")))
    print(f"run: {time.monotonic() - started:.0f} s")
    verdicts = [line for line in lines if line.startswith("RESET CAPTURE ")]
    if status or len(verdicts) != 1 or not verdicts[0].startswith("RESET CAPTURE PASS"):
        fail(f"the simulation did not end with RESET CAPTURE PASS (exit {status}, log {log})")

    # assertions of the RTL
    errors = [line for line in lines if line.startswith(("ERROR", "FATAL", "%Error", "[%0t] %Error"))
              or "Assertion failed" in line]
    if errors:
        fail(f"{len(errors)} assertion messages from the RTL, the first: {errors[0]}")
    print("reset_capture: pass")


if __name__ == "__main__":
    main()
