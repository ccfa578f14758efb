# wcc: erasure-coded write context cache

`wcc` is the write context cache of a 200G NVMe-oF storage-offload DPU, one
block per port. Data fragments stream through it unchanged on their way to
the RDMA transport, while it accumulates Reed-Solomon P and Q parity over
GF(2^8) for up to 32 stripes on chip, spills partial parity to host memory
over AXI4 under slot pressure, tracks the target completion of every data
and parity fragment, and sends one host completion per stripe. It is one flat
level in ASAP7, closed at 850 MHz to a ten-year long-life grade, with eight
SRAM macros.

![Routed layout of release 1.3 from run r28](runs/layout.png)

Routed layout of release 1.3 from run r28 (r29 rebuilt the same database
byte for byte), with the standard cells coloured
by unit, the eight SRAM macros hatched, the M6 and M7 clock trunk in black,
the 42 spare-cell clusters in magenta and the 17 spares that release 1.3
uses in green (beside the refill state register and near the AXI4 pins).
The 2x2 parity macro block sits east of centre, the command map and stripe
table in the south-west and the context table on the west edge. About a
fifth of the cells carry their unit in a name. The rest take the unit of
their neighbours through the nets, so the borders between units are
approximate where their logic mixes. Filler, decap and tap cells are not
drawn.

## Status

**Release 2.0, the 900 MHz grade, is under way, and release 1.3 stays the
signed-off block.** Release 2.0 takes release 1.3's refill read repeat into
the RTL, the model, the testbench and the command files, and the metal-only
ECO stage, its sign-off configuration and the patch folder have left the
head. Release 1.3 builds from commit 68a2075, the last commit before that
fold (`git checkout 68a2075`, then `make signoff`). Its figures below come
from run r29 at commit 0cfa5af.

**Release 1.3: SIGNOFF PASS for both sign-off configurations, from run
r29.** Run r29 was one uninterrupted `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout at commit 0cfa5af into an empty build folder, with the
locked limits compared, in 2 h 44 min. It gave SIGNOFF PASS for
`signoff/wcc.toml` (release 1.2's layout, 28 checks passed) and for
`signoff/wcc_eco.toml` (the change, 29 checks passed, the frozen table and
the goals of no cell added, removed, moved or resized and at most 40 nets
rerouted among them), with the clock report passing at every corner and
mode and every own check passing on both layouts. The release run of the
sign-off command on r29's build (`signoff run signoff/wcc_eco.toml
--release`, its own `--out`) gave SIGNOFF PASS with 30 checks passed, the
record check 20 of 20 among them, and `make eco-handoff` built and read
back every view of release 1.3. signoff/pending is empty. Commit dfd8e92
later widened release 1.3's testbench, and `make eco-signoff` with it on a
copy of r29's build (run r30) gave SIGNOFF PASS for the change again. No
clean `make signoff` has been run at a commit after 0cfa5af. The
four-state reset check gained a spill and a refill with a repeat after
r29, and passed on both RTLs at commit a5b51c6 (runs/r30_release_13_bench_signoff.rst).

Release 1.3 adds the refill read repeat as a metal-only ECO on release
1.2's layout (Release 1.3 below). Every figure in the table comes from the
ECO's layout in r29 unless another row says so. r29's databases are byte
for byte those of run r28, and its figures in runs/signoff.csv are r28's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained ingress rate, K = 12 | at least 217.5 Gb/s | 217.71 Gb/s | release 1.3 bench `workload` |
| Line rate for K = 4 to 12 | 100% | 100.00% at K = 4 over the steady-state window | bench `rates` |
| K = 1 rate | 50% of line rate in the steady state | 50.18% with shuffled completions, 66.67% in order (first to last, not compared: 48.68% and 66.75%) | bench `rates` |
| Host completion latency | at most 6 cycles | 4 to 5 cycles | bench `errors` |
| Setup at SS, 0.63 V, 100 C, aging derate, 35 ps uncertainty, extracted | 1.176 ns | +10.7 ps worst (both modes at SS, TT and FF); the repeat logic keeps over +388 ps | r29, sign-off; the repeat logic from an STA session on trial g of r27, the same database |
| Hold at SS, TT and FF, extracted | no negative slack | +3.5 ps worst (FF) | r29, sign-off |
| Cells as placed | about 50,000 | 49,807 logic cells (the sign-off figure `logic_cells`: the synthesized netlist without buffers and ties), 55,370 synthesized (`synth_cells`, every cell but the 8 macros), 69,830 of the design placed with the tree, hold and repair buffers (`placed_cells` 71,090 less the 1,260 spare cells and ties; no fill, decap or taps), and 17 spares wired by release 1.3; the resynthesis of the patched RTL has 55,618 cells (`synth_cells`) | r25, r29 |
| Spare cells | (plan, release 1.2) | 1,260 in 42 clusters (924 gates and flip-flops, 336 ties), 147.0 um2, every logic cell within 25 um of a cluster (farthest 21.8 um); 17 in use by release 1.3, in clusters 23, 34 and 35 | r25, r29, own placement check |
| Decap | (plan, release 1.2) | 34,099 cells, 7,495 um2, 120.2 pF at TT and 104.3 pF at SS by ngspice, against about 700 pF that the estimate of doc/physical.rst asks for the rails | r25 |
| Die | 3:2, 54% at the start | 217.404 x 146.340 um (31,814.9 um2), 60.8% final utilization (cells, spares, taps and macros) | r25 |
| SLVT share | at most 25% of cells | 1.7% of the standard cells | r29, own cell-mix check |
| Max transition, data | 80 ps | met, no pin over | r29, sign-off |
| Clock insertion and skew at SS | at most 350 ps, 80 ps | 302.8 ps, 47.5 ps (functional mode) | r29, own clock report |
| Clock slew | at most 50 ps | 44.7 ps worst at every corner and mode; 28.1 ps at the repeat flag's clock pin (SS) | r29, own clock report; the flag's pin from an STA session on trial g of r27, the same database |
| Clock wire on M6 and M7 above the leaf level | at least 90% | 91.2% of 9,124 um | r29, clock-layer report |
| Static IR drop | within 2% per rail | 1.48% (10.4 mV) | r29, sign-off |
| DRC | no class beyond a stock block's | clean in the sampled windows | r29, sign-off |
| Routing and LVS | no open, no short | clean | r29, sign-off |
| Power at the workload | | 70.9 mW, without the decap cells' 367 nW of leakage | r29, sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 93.3%, 95% | r29 and r30 (the wider bench of dfd8e92), sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches | r29 and r30 (the wider bench of dfd8e92), sign-off `coverage` |
| Metal-only change | no cell added, removed, moved or resized; base layers, placement, pins, outline, ports and clock tree kept | 0 cells added, removed, moved or resized; 40 nets rerouted against a ceiling of 40; frozen check passed | r29, sign-off `frozen` and goals |

The RTL is frozen at commit 1f3f73c (runs/runs.rst says what that means,
and lists the one later change with its reason). The testbench and its
command files are held equal to the locked copies by the sign-off command's
`lock` check. The own checks passed on r29's two final databases: the scan
shift simulation through all nine chains (0 mismatches), the four-state
reset simulation (no unknown control output), the cell mix and the
placement check with the spare plan, which on release 1.3's layout treats
the 17 spares in `eco/spares.txt` as logic. runs/signoff.csv holds the
figures of both configurations (`wcc` and `wcc-eco`), written by the
sign-off command with `--record` in r28 and written again unchanged in r29.

What the sign-off command reads as estimates: the four SRAM types have
typical-only timing views (derated by 10% against 5% for the cells) and no
layout, so paths through them, the macro power and the IR drop at them are
estimates, and DRC and LVS see them as black boxes with their LEF pins. DRC
runs on the windows that the command samples (66 of 330). Peak power and
current density are not measured. The decap cells have no Liberty view, so
the sign-off power leaves out their leakage, which ngspice puts at
367 nW at TT.

Weaknesses that stay listed:

- The decap plan (doc/physical.rst, Decoupling capacitance) estimates that
  the clock-edge burst with the macro reads needs about 700 pF on the rails
  within 5% droop. The cells hold about 198 pF and the decap cells
  120.2 pF, so about 380 pF is left to the chip's grid, as the
  integration notes say. The estimate rests on assumed burst widths and on
  the typical-only macro power, and no dynamic drop analysis was run.
- Three mutants survive, all in logic that no port-level test can reach
  under the Interface specification (doc/verification.rst, Logic that no
  port-level test can reach). Tags 0 to 15 are never a Q tag in the
  scattered-tag walk of the `tags` run (doc/verification.rst).
- Release 1.3's bench leaves some of the repeat untested (the verification
  document, Release 1.3 testbench, What is not covered in release 1.3). The
  length of the stop is held to its figure only in four steps with the
  stripe-table port free, and is only printed elsewhere. A SPILL_BASE write
  is aimed only at the LOAD response cycle and the cycle before it, with
  the port free. The stop during the LOAD is checked only for refills that
  send a read. The checks against a third AR and a repeat from another
  address never fire on the patched RTL. They and the checks of the LOAD,
  the stop's length and the aimed write were each seen failing once on a
  changed copy of the patched RTL. The four-state reset simulation now
  runs one refill with a bad first burst and a good repeat, with every
  control output known and the refill and AXI4 error counters at 1. An
  uncleared repeat flag shows there only in `AXI_ERROR_COUNT`, because
  Icarus takes the else branch of an `if` on an unknown condition.
- Moving SPILL_BASE while a stripe is spilled makes its refill read the
  wrong area without an error (review finding E5). The specification now
  forbids it, and no test can catch software that breaks the rule.

## Release 1.3

- Version 1.3 adds the refill read repeat: a refill read burst with a bad
  response is read once more from the same address, and only a second bad
  burst makes the stripe errored (doc/interface.rst, Spill and refill). A
  release 1.2 part makes the stripe errored on the first bad burst.
- It is made in metal only on release 1.2's final database, as make builds
  it: 17 spare cells of clusters 23, 34 and 35 are wired as the repeat logic
  and the repeat flag, and 40 nets are routed again (doc/physical.rst,
  Refill read repeat in metal only). No cell is added, removed, moved or
  resized. `eco/refill_repeat.tcl` finds every object by query.
- Release 1.2's RTL, testbench, command files, constraints and stages are
  unchanged, and make still builds its database byte for byte (runs r26,
  r28 and r29). The RTL, model and testbench changes are the patches in `eco/`,
  which make applies to a copy under `build/eco/src/`.
- From run r29 (runs/r29_release_13_clean_build.rst): one uninterrupted
  `make signoff` from a clean checkout at commit 0cfa5af into an empty
  build folder, with SIGNOFF PASS for `signoff/wcc.toml` and
  `signoff/wcc_eco.toml`, the clock report passing on both layouts at every
  corner and mode, and the own checks passing on both (scan shift through
  all nine chains with the flag in chain 1, four-state reset on each RTL,
  cell mix, placement check with the used-spare list, and that check
  failing on a copy with one unused spare wired). Both final databases are
  byte for byte those of run r28 (runs/r28_release_13_build.rst), whose
  ECO part needed a continuation after a make fault.
- Release run: `signoff run signoff/wcc_eco.toml --release` on r29's build
  (the r29 checkout, its own `--out`): SIGNOFF PASS, 30 checks passed,
  record 20 of 20; antenna, rebuilt, levels and faults not applicable.
- Commit dfd8e92 widens release 1.3's bench: the stop of the stream is
  checked through the LOAD, the hold of the stalled beat is timed, and
  SPILL_BASE writes are aimed at the LOAD response cycle and the cycle
  before it. `make eco-signoff` at that commit, on a copy of r29's build
  (run r30, runs/r30_release_13_bench_signoff.rst), gave SIGNOFF PASS for
  `signoff/wcc_eco.toml` with the new bench in gatesim, bench, coverage and
  mutants, and the clock report and own checks passed again. No clean
  `make signoff` was run at that commit.
- `make eco-handoff` on r29's build built release 1.3's views from the
  ECO's final database and read each one back with its pins matching the
  ports; the spare report lists the 1,260 spares with 17 in use.
- The ECO was brought up in run r27 (runs/r27_eco_trials.rst), whose
  trials found and fixed a slew miss on the repeat net, the trunk nets'
  rule marks that the detailed router rewrote, and a spacing fault beside
  the clock trunk. The models, the second review of the change and the
  bench are in doc/models.rst, doc/design_review.rst and
  doc/verification.rst.
- CI (`make test`) also runs release 1.3's testbench, twelve runs, on the
  patched RTL. It passed on a clean clone with an empty HOME at commit
  a50aa20 in 16 min 57 s.

## Release 1.2

- Version 1.2, from run r25 (runs/r25_release_build.rst): one `make
  signoff` from a clean checkout at commit bad6916 into an empty build
  folder, beside the locked limits, with `SIGNOFF PASS`, the clock report
  passing at every corner and mode and the own checks passing. It took
  2 h 38 min at 4 threads.
- Release run: `signoff run signoff/wcc.toml --release` on r25's build,
  from the checkout at commit 5e02296 with its own `--out` and the pending
  list empty: `SIGNOFF PASS`, 29 checks passed, the record check among them
  against r25's runs/signoff.csv; frozen, antenna, rebuilt, levels and
  faults not applicable.
- `make handoff` built the views (routed database, GDS, SPEF, LEF abstract,
  Liberty at SS, TT and FF with the grade's derates, netlists with and
  without supplies, constraints, grade files, clock reports, the spare-cell
  report, integration notes) and read each one back with its pins matching
  the ports.
- Changes from release 1.1: 42 clusters of spare cells on a 9 by 6 grid,
  placed after detailed placement with inputs tied and outputs open
  (doc/physical.rst, Spare cells); decap cells in the free rows ahead of the
  detailed route, sized by the decoupling estimate (doc/physical.rst,
  Decoupling capacitance); the ECO clears decap around the cells it adds;
  the CI placement check holds the spare plan; the layout picture colours
  the cells by unit. RTL, testbench and constraints are unchanged.
- The commits after bad6916 change documents, run records, the layout
  picture, runs/signoff.csv (r25's, as the run recorded it) and the
  placement check that CI runs (`flow/check_place.tcl`,
  `scripts/check_floorplan.py`), which no stage of the build reads.
- Open items: none in the pending list. The estimates named under Status
  stand, and the decap shortfall against the decoupling estimate is listed
  there.

Release 1.1 came from run r21 (runs/r21_clean_build.rst): one clean
`make signoff` at commit a069acb with SIGNOFF PASS, and the release run from
the checkout at commit 5cbc316. A checkout of a069acb still gives its flow,
which has no spare or decap cells. Release 1.0 came from run r19
(runs/r19_release_build.rst).

## Tools

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys
with read_slang, Verilator, KLayout, Python 3, make, rumur (Debian
package, for `make model` only) and ngspice with OSDI (for
`make decap-figures` only). The ASAP7 platform is read where it is
installed (`$FLOW_HOME/platforms/asap7`, and the transistor models and cell
netlists in `$PDK_ROOT/asap7`); no kit file is copied here.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command, which CI runs through `.ci/run`: lock, design, bench, mutants and coverage of the sign-off command (with the stream testbench as an extra bench), the stream testbench on the RTL, the flow through spare placement with its checks, the floorplan check and `signoff run --early` |
| `make bench` | The testbench, twelve runs, through the sign-off command |
| `make stream-bench` | The stream testbench, five runs, on the RTL; `make stream-bench-netlist` runs it on the final netlist (or on `CHECK_DESIGN`) |
| `make place` | Synthesis, scan flop swap, floorplan, macros, pins, grid, global and detailed placement into `build/wcc/` |
| `make spares` | The above, then the spare-cell clusters in free sites of the placement (`8_spares.odb`) |
| `make check-place` | check_setup, macro legality, supply connection and the floorplan, scan and spare-cell targets on a placed database (`8_spares.odb` unless `CHECK_DB` names another) |
| `make worst-paths` | The violating setup endpoints of a stage's database (`PATHS_DB`, default `8_place.odb`) at SS, grouped by start and end register |
| `make final gds views` | Clock tree, routing with decap, ECO, fill and extraction, GDS, LEF and Liberty views for three corners, into `build/wcc/` |
| `make signoff` | The above, then the whole `signoff run` in both modes, the clock report, the own checks on the final layout (scan shift, four-state reset, cell mix, placement check with the spare plan, stream testbench on the final netlist) and the placement check on a copy with one spare wired, which must fail; `SIGNOFF_FLAGS=--record` also writes runs/signoff.csv |
| `make clock-report` | Insertion, skew and slew of every clock pin at each corner and mode, and the clock-layer report, on the final layout |
| `make handoff` | Copies the final database, GDS and SPEF into `build/wcc/handoff/` and writes beside them the LEF abstract, Liberty at SS, TT and FF with the grade's derates, the netlists with and without supplies, the constraints, the grade files, the clock reports and the spare-cell report, reading each view back as it is built |
| `make model` | The two Murphi protocol models, the context model with the refill read repeat (outside CI) |
| `make cases` | Rewrites the testbench's command files from the reference model |
| `make picture` | Redraws runs/layout.png from a database (`PICTURE_DB`) |
| `make decap-figures` | Supply capacitance and leakage of the kit's DECAP cells from ngspice, into `doc/decap_figures.csv` (outside CI) |

Each flow stage saves a checkpoint under `build/wcc/` and is redone only
when the content of its inputs changes. `build/` may be a link to a cache
folder. It is never committed.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and behavioral models of the four SRAM types in `rtl/macros/` |
| `tb/`, `tests/cases/` | The self-checking testbench and its generated command files, held equal to the locked copies |
| `tests/` | The stream testbench, the scan shift and four-state reset benches of the own checks, and the clock gate model |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes and the generated grade constraints |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the grade set-up script |
| `scripts/` | Own checks of the placed design and the layout picture |
| `signoff/` | Sign-off configuration and the specification's limits (the list of open items is `tb/pending`) |
| `doc/` | Specification, interface, completion side, physical design, verification, models, design review, integration notes |
| `runs/` | Table of runs, a record of each decisive run, the layout picture |
