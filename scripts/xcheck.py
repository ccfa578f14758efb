#!/usr/bin/env python3
"""Four-state reset check of the wcc RTL under Icarus.

usage: scripts/xcheck.py [--design design.json] [--work DIR] [PLUSARG ...]
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMPILE_SECONDS = 300
RUN_SECONDS = 600


def fail(message):
    print(f"xcheck: FAIL: {message}", file=sys.stderr)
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
                        help="design description; its file names are taken from the repository's top")
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "xcheck"))
    parser.add_argument("plusargs", nargs="*", help="passed to the testbench, for example +preset_periods=0")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"missing tool: {tool}")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # sources: the design's RTL, the macro models and the clock gate model
    # A patched copy of the sources keeps its own macro models beside its design.json.
    design_path = ROOT / arguments.design
    if not design_path.is_file():
        fail(f"no design description {design_path}")
    design = json.loads(design_path.read_text())
    sources = [ROOT / name for name in design["files"]]
    sources += [design_path.parent / "rtl" / "macros" / f"{macro}.sv" for macro in design.get("macros") or []]
    sources += [ROOT / "tests" / "icg_model.v", ROOT / "tests" / "xcheck_tb.sv"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing source {', '.join(missing)}")
    includes = [f"-I{ROOT / path}" for path in design.get("inc") or []]

    image = work / "xcheck.vvp"
    if run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(image), *includes, *map(str, sources)],
           work / "compile.log", COMPILE_SECONDS):
        fail(f"iverilog failed (log {work / 'compile.log'})")

    log = work / "simulation.log"
    status = run(["vvp", "-n", str(image), *arguments.plusargs], log, RUN_SECONDS)
    lines = log.read_text(errors="replace").splitlines()
    print("\n".join(line for line in lines if not line.startswith("VCD")))
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if status or verdicts != ["XCHECK PASS"]:
        fail(f"the simulation did not end with XCHECK PASS (exit {status}, log {log})")

    # assertions of the RTL
    errors = [line for line in lines if line.startswith(("ERROR", "FATAL"))]
    if errors:
        fail(f"{len(errors)} assertion messages from the RTL, the first: {errors[0]}")
    print("xcheck: pass")


if __name__ == "__main__":
    main()
