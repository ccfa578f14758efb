# wcc: erasure-coded write context cache

`wcc` is the write context cache of a 200G NVMe-oF storage-offload DPU, one
block per port. Data fragments stream through it unchanged on their way to
the RDMA transport, while it accumulates Reed-Solomon P and Q parity over
GF(2^8) for up to 32 stripes on chip, spills partial parity to host memory
over AXI4 under slot pressure, tracks the target completion of every data
and parity fragment, and sends one host completion per stripe. It is one flat
level in ASAP7, closed at 850 MHz to a ten-year long-life grade, with eight
SRAM macros.

![Routed layout of run r11](runs/layout.png)

Routed and filled layout of run r11: the 2x2 parity macro block east of
centre, the command map and stripe table in the south-west, the context table
on the west edge.

## Status

**Not signed off.** The last complete run through `make signoff` is r11
(ECO stage at commit 65cb287, RTL at 47277ac): SIGNOFF FAIL with 20 checks
passing, and routing, lvs, parasitics, electrical, slack, ir and clocks open.
Every figure in the table below comes from r11 unless another run is named.
Every miss stands in signoff/pending with its figure and cause.

Since r11 the flow has changed at the causes of those misses, and these
changes have not yet been through a complete run:

- The outline is fixed at RTL freeze as constants (217.404 x 146.340 um,
  31,814.9 um2, derived in doc/physical.rst).
- The scan_out gates are inserted at scan stitching, where the dead buffers
  of the old constant are removed too, so they are placed and routed with the
  rest (r12).
- The clock tree is built level by level from the sinks up, with the trunk
  rule at three times the minimum width set in the grade set-up script, and
  nets are named apart from instances in the clock stage.
- The scan chains are stitched again in the order of the clock leaves after
  the tree. Hold buffers at the clock stage fell from 8,589 (r10) to 3,183
  (r14), and the cell count after the tree from 75,126 to 69,950.
- The ECO stage repairs on the route's extracted parasitics and routes only
  the nets that it touched, where it used to route the whole block again.
  On r11's ECO output it gave setup +0.2 ps, hold +4.4 ps and no slew pin
  over 80 ps, and on r10's route +15.3 ps, +3.0 ps and none, in the sign-off
  command's slack and electrical groups (r15).
- The K = 1 to 3 rate is stated as a steady-state figure over a window that
  the specification defines. The bench measures 50.18% at K = 1 with
  shuffled completions there, and the row is closed.

Run r14 (a clean build with these changes and an M8 strap on every rail for
the IR drop) reached detailed routing with setup +9.0 ps and hold +0.6 ps at
global route, and stalled there at about 6,000 M6 violations caused by the
dense grid's stacks over the macros. The grid is back at r11's, so the IR
drop at the macros stays open (runs/r14_dense_grid_route.rst). Run r16, a
clean build of the flow as it stands at commit 0e6c3e8 with r11's grid,
routed to 0 violations with setup +15.3 ps and hold -7.0 ps on the extracted
route. Its ECO stage's first round left setup +15.1 ps, hold +4.6 ps and 2
slew violations (the flow's own figures), and its second round was still
running when the time for this landing ran out, so it has no sign-off
verdict (runs/r16_clean_build.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained ingress rate, K = 12 | at least 217.5 Gb/s | 217.71 Gb/s | bench `workload` |
| Line rate for K = 4 to 12 | 100% | 100.00% at K = 4 over the steady-state window | bench `rates` |
| K = 1 rate | 50% of line rate in the steady state | 50.18% with shuffled completions, 66.67% in order (first to last, not compared: 48.68% and 66.75%) | bench `rates` |
| Host completion latency | at most 6 cycles | 4 to 5 cycles | bench `errors` |
| Setup at SS, 0.63 V, 100 C, aging derate, 35 ps uncertainty, extracted | 1.176 ns | **WNS -21.3 ps, 37 endpoints (open)**; -9.2 ps in r10 | r11, sign-off |
| Hold at SS, TT and FF, extracted | no negative slack | +0.5 ps worst | r11, sign-off |
| Cells as placed | about 50,000 | 55,378 cells synthesized (8 of them macros, so the sign-off figure `synth_cells` is 55,370), 77,851 placed with the tree, hold and repair buffers | r10 synthesis, r11 |
| Die | 3:2, 54% at the start | 217.404 x 146.340 um (31,814.9 um2), 62.2% final utilization | r11 |
| SLVT share | at most 25% of cells | 1.4% of the final cells | r11, own cell-mix check |
| Max transition, data | 80 ps | **32 pins over, worst 100.6 ps (open)** | r11, sign-off |
| Clock insertion and skew at SS | at most 350 ps, 80 ps | **insertion 358.5 ps (open)**, skew 62.9 ps | r11, own clock report |
| Clock slew | at most 50 ps | **68.2 to 70.0 ps, 40 to 53 pins over (open)** | r11, own clock report |
| Clock wire on M6 and M7 above the leaf level | at least 90% | **89.0% (open)**; 86.0% in r10 | r11, clock-layer report |
| Static IR drop | within 2% per rail | **11.8% at the context-table macro (open)** | r11, sign-off |
| DRC | no class beyond a stock block's | clean in the sampled windows | r11, sign-off |
| Routing and LVS | no open, no short | **one open net at a scan_out gate (open)** | r11, sign-off |
| Power at the workload | | 71.6 mW | r11, sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90%, 95% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | sign-off `coverage` |

The RTL is frozen at commit 1f3f73c (runs/runs.rst says what that means,
and lists the one later change with its reason). What is closed: the RTL and
its specification, the reference model, the testbench (eleven runs, all
passing on the RTL and, in r11, on the synthesized and final netlists), the
protocol models, mutants and coverage, equivalence of the final netlist with
the synthesized one and with the RTL, clock-domain crossings, the constraints
of both modes with the long-life grade, placement, the macros, the supply
grid's connection, DRC in the sampled windows, and the port budgets. What is
open is listed in signoff/pending. The project's own checks passed on r11's
final netlist: the scan shift simulation through all nine chains (0
mismatches), the four-state reset simulation (no unknown control output) and
the cell mix. runs/signoff.csv holds r11's figures, written by the sign-off
command with `--record`.

Release 1.0 has not been made. It needs one `make signoff` and
`make handoff` from a clean checkout on the changed flow, which neither r14
nor r16 completed.

## Tools

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys
with read_slang, Verilator, KLayout, Python 3, make, and rumur (Debian
package, for `make model` only). The ASAP7 platform is read where it is
installed (`$FLOW_HOME/platforms/asap7`); no kit file is copied here.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command, which CI runs through `.ci/run`: lock, design, bench, mutants and coverage of the sign-off command, the flow through global placement with its checks, the floorplan check and `signoff run --early` |
| `make bench` | The testbench's eleven runs through the sign-off command |
| `make place` | Synthesis, scan flop swap, floorplan, macros, pins, grid, global and detailed placement into `build/wcc/` |
| `make check-place` | check_setup, macro legality, supply connection and the floorplan and scan targets on a placed database |
| `make final gds views` | Clock tree, routing, ECO, fill and extraction, GDS, LEF and Liberty views for three corners, into `build/wcc/` |
| `make signoff` | The above, then the whole `signoff run` in both modes, the clock report and the own checks; `SIGNOFF_FLAGS=--record` also writes runs/signoff.csv |
| `make clock-report` | Insertion, skew and slew of every clock pin at each corner and mode, and the clock-layer report, on the final layout |
| `make handoff` | Copies the final database, GDS and SPEF into `build/wcc/handoff/` and writes beside them the LEF abstract, Liberty at SS, TT and FF with the grade's derates, the netlists with and without supplies, the constraints, the grade files and the clock reports, reading each view back as it is built |
| `make model` | The two Murphi protocol models (outside CI) |
| `make cases` | Rewrites the testbench's command files from the reference model |
| `make picture` | Redraws runs/layout.png from a database (`PICTURE_DB`) |

Each flow stage saves a checkpoint under `build/wcc/` and is redone only
when the content of its inputs changes. `build/` may be a link to a cache
folder. It is never committed.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and behavioral models of the four SRAM types in `rtl/macros/` |
| `tb/`, `tests/cases/` | The self-checking testbench and its generated command files |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes and the generated grade constraints |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the grade set-up script |
| `scripts/` | Own checks of the placed design and the layout picture |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, completion side, physical design, verification, models, design review, integration notes |
| `runs/` | Table of runs, a record of each decisive run, the layout picture |
