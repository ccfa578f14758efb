#!/usr/bin/env python3
"""Scan shift simulation of a wcc database or netlist.

usage: scripts/scan_shift.py DESIGN.odb|DESIGN.v [--work DIR] [--used-spares LIST]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 9
VT_TAGS = ("L", "R", "SL")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
BUILD_SECONDS = 1500
RUN_SECONDS = 600
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckFailed(Exception):
    pass


def run(command, log, seconds, env=None):
    print("+ " + " ".join(str(part) for part in command), flush=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, env=env)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} did not finish within {seconds} s (log {log})")
    if result.returncode:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(True)[-20:])
        raise CheckFailed(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")


def need_tool(name):
    if not shutil.which(name):
        raise CheckFailed(f"missing tool: {name}")


def kit_dir():
    platform = os.environ.get("PLATFORM_DIR") or (os.environ.get("FLOW_HOME", "") + "/platforms/asap7")
    path = Path(platform)
    if not (path / "lef").is_dir() or not (path / "lib" / "NLDM").is_dir():
        raise CheckFailed(f"no ASAP7 platform at {path} (set FLOW_HOME)")
    return path


# netlist

def read_lef_pins(paths):
    """Pin directions and uses of every LEF macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro][pin]["direction"] = words[1].rstrip(";")
            elif macro and pin and words[0] == "USE":
                macros[macro][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


class Netlist:
    def __init__(self, path):
        self.tokens = TOKEN.findall(Path(path).read_text())
        self.position = 0
        self.instances = {}
        self.aliases = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise CheckFailed(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def reference(self):
        name = self.next()
        if self.tokens[self.position] == "[":
            self.next()
            index = self.next()
            self.expect("]")
            name = f"{name}[{index}]"
        return name

    def expression(self):
        if self.tokens[self.position] == ")":
            return []
        if self.tokens[self.position] == "{":
            self.next()
            nets = []
            while True:
                nets.append(self.reference())
                if self.next() == "}":
                    return nets
        return [self.reference()]

    def parse(self):
        while self.next() != "module":
            pass
        self.module = self.next()
        self.skip_statement()
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.skip_statement()
            elif token == "assign":
                target = self.reference()
                self.expect("=")
                self.aliases[target] = self.reference()
                self.expect(";")
            else:
                name = self.next()
                pins = {}
                self.expect("(")
                while self.tokens[self.position] != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    pins[pin] = self.expression()
                    self.expect(")")
                    if self.tokens[self.position] == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (token, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def trace_chains(netlist, lef, used):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        directions = lef.get(master, {})
        for pin, nets in pins.items():
            if directions.get(pin, {}).get("direction") == "OUTPUT":
                for net in nets:
                    drivers[netlist.resolve(net)] = (name, pin)

    def single(name, pin):
        nets = netlist.instances[name][1].get(pin, [])
        if len(nets) != 1:
            raise CheckFailed(f"{name} has no single net on {pin}")
        return netlist.resolve(nets[0])

    def clock_root(name):
        net, visited = single(name, "CLK"), set()
        while net in drivers and net not in visited:
            visited.add(net)
            driver, _ = drivers[net]
            master = netlist.instances[driver][0]
            if not master.startswith(("BUF", "INV", "ICG")):
                raise CheckFailed(f"the clock of {name} passes through {driver} ({master})")
            net = single(driver, "CLK" if master.startswith("ICG") else "A")
        return net

    def from_port(net, port):
        for _ in range(64):
            if net == port:
                return True
            if net not in drivers or not netlist.instances[drivers[net][0]][0].startswith(("BUF", "HB")):
                return False
            net = single(drivers[net][0], "A")
        return False

    chains = []
    for chain in range(CHAINS):
        source = f"scan_in[{chain}]"
        net = netlist.resolve(f"scan_out[{chain}]")
        flops, inverters, buffers, visited = [], 0, 0, set()
        while net != source:
            if net not in drivers:
                raise CheckFailed(f"chain {chain}: net {net} has no cell driver and is not {source}")
            name, pin = drivers[net]
            if name in visited:
                raise CheckFailed(f"chain {chain}: the path back from scan_out loops at {name}")
            visited.add(name)
            master = netlist.instances[name][0]
            if master.startswith("SDFH") and pin == "QN":
                flops.append(name)
                net = single(name, "SI")
            elif master.startswith(("BUF", "HB")):
                buffers += 1
                net = single(name, "A")
            elif master.startswith("INV"):
                inverters += 1
                net = single(name, "A")
            elif master.startswith("AND2") and pin == "Y":
                # scan_out gate, open while scan_en is high
                inputs = single(name, "A"), single(name, "B")
                enabled = [from_port(input_net, "scan_en") for input_net in inputs]
                if enabled.count(True) != 1:
                    raise CheckFailed(f"chain {chain}: {name} ({master}) on the scan path is not gated by scan_en")
                net = inputs[enabled.index(False)]
            else:
                raise CheckFailed(f"chain {chain}: {name} ({master}/{pin}) lies on the scan path")
        flops.reverse()
        if not flops:
            raise CheckFailed(f"chain {chain} holds no scan flop")
        clocks = {clock_root(flop) for flop in flops}
        if len(clocks) != 1:
            raise CheckFailed(f"chain {chain} mixes the clocks {', '.join(sorted(clocks))}")
        chains.append({"flops": flops, "inverters": inverters, "buffers": buffers,
                       "flip": (len(flops) + inverters) % 2, "clock": clocks.pop()})

    # every scan flop on exactly one chain
    # Spare flip-flops stay off the chains, with their scan inputs tied, until a change takes them into use.
    absent = sorted(used - netlist.instances.keys())
    if absent:
        raise CheckFailed(f"{len(absent)} listed spares are not in the netlist, for example {absent[0]}")
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if master.startswith("SDFH") and (not name.startswith("spare_") or name in used)}
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    twice = len(on_chains) - len(set(on_chains))
    missing = scan_flops - set(on_chains)
    stray = sorted(set(on_chains) - scan_flops)
    if twice:
        raise CheckFailed(f"{twice} scan flops lie on more than one chain")
    if missing:
        raise CheckFailed(f"{len(missing)} of {len(scan_flops)} scan flops lie on no chain, "
                          f"for example {sorted(missing)[0]}")
    if stray:
        raise CheckFailed(f"{len(stray)} spare flops outside the used list lie on a chain, for example {stray[0]}")
    return chains


def read_used_spares(path):
    if not Path(path).is_file():
        raise CheckFailed(f"no spare list {path}")
    names = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            names.add(words[0])
    return names


# cell models

def cell_models(netlist, lef, kit, work):
    liberty = []
    for group in LIBERTY_GROUPS:
        for vt in VT_TAGS:
            found = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*"))
            if not found:
                raise CheckFailed(f"no SS Liberty for {group} {vt}VT in the kit")
            liberty.append(found[0])
    models = work / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], work / "cells.log", 300)

    icg_model = ROOT / "tests" / "icg_model.v"
    macro_models = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    defined = set()
    for path in [models, icg_model, *macro_models]:
        text = path.read_text()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        # the clock gate models are written through one macro, one line for each cell
        defined.update(re.findall(r"^\s*`WCC_ICG_MODEL\((\w+)\)", text, re.M))

    # physical-only cells (taps, fill, decap) get empty modules
    empty = []
    masters = {master for master, _ in netlist.instances.values()}
    for master in sorted(masters - defined):
        pins = lef.get(master)
        if pins is not None and all(pin["use"] in ("POWER", "GROUND") for pin in pins.values()):
            empty.append(f"module {master}; endmodule\n")
            defined.add(master)
    physical = work / "physical_cells.v"
    physical.write_text("".join(empty))

    unknown = masters - defined
    if unknown:
        raise CheckFailed(f"no simulation model for {', '.join(sorted(unknown))}")
    return [models, physical, icg_model, *macro_models]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="database (.odb) or Verilog netlist (.v)")
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "scan"))
    parser.add_argument("--used-spares", metavar="LIST",
                        help="spares taken into use by a change, one instance a line; their flops must be on a chain")
    arguments = parser.parse_args()
    used = read_used_spares(arguments.used_spares) if arguments.used_spares else set()

    design = Path(arguments.design).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not design.is_file():
        raise CheckFailed(f"no design at {design}")
    for tool in ("yosys", "verilator"):
        need_tool(tool)
    kit = kit_dir()

    # netlist
    if design.suffix == ".odb":
        need_tool("openroad")
        netlist_path = work / "netlist.v"
        env = dict(os.environ, NETLIST_DB=str(design), NETLIST_OUT=str(netlist_path))
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(ROOT / "scripts" / "write_netlist.tcl")],
            work / "write_netlist.log", 300, env)
    else:
        netlist_path = design
    netlist = Netlist(netlist_path)
    if netlist.module != "wcc":
        raise CheckFailed(f"netlist top is {netlist.module}, not wcc")
    lef_files = sorted((kit / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted((kit / "lef").glob("fake*.lef"))
    lef = read_lef_pins(lef_files)

    # chains
    chains = trace_chains(netlist, lef, used)
    print(f"{'chain':>5} {'clock':>6} {'flops':>6} {'inverters':>9} {'buffers':>7} {'inverting':>9}  first flop")
    for number, chain in enumerate(chains):
        print(f"{number:>5} {chain['clock']:>6} {len(chain['flops']):>6} {chain['inverters']:>9} {chain['buffers']:>7} "
              f"{'yes' if chain['flip'] else 'no':>9}  {chain['flops'][0]}")
    print(f"{sum(len(chain['flops']) for chain in chains)} scan flops in {CHAINS} chains")

    # simulation
    sources = [ROOT / "tests" / "scan_shift_tb.sv", netlist_path, *cell_models(netlist, lef, kit, work)]
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         "-Mdir", str(build), "-o", "scan_shift_sim", *map(str, sources)],
        work / "verilator.log", BUILD_SECONDS)
    plusargs = ["+verilator+rand+reset+2", "+verilator+seed+11"]
    for number, chain in enumerate(chains):
        plusargs += [f"+length{number}={len(chain['flops'])}", f"+flip{number}={chain['flip']}"]
    log = work / "simulation.log"
    try:
        run([str(build / "scan_shift_sim"), *plusargs], log, RUN_SECONDS)
    finally:
        if log.exists():
            print(log.read_text(errors="replace"), end="")
    text = log.read_text(errors="replace")
    if "SCAN PASS" not in text or "SCAN FAIL" in text:
        raise CheckFailed("the simulation did not end with SCAN PASS")
    print("scan shift: pass")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as failure:
        print(f"scan shift: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
