# wcc: erasure-coded write context cache

`wcc` is the write context cache of a 200G NVMe-oF storage-offload DPU, one
block per port. Data fragments stream through it unchanged on their way to
the RDMA transport, while it accumulates Reed-Solomon P and Q parity over
GF(2^8) for up to 32 stripes on chip, spills partial parity to host memory
over AXI4 under slot pressure, tracks the target completion of every data
and parity fragment, and sends one host completion per stripe. It is one flat
level in ASAP7 with eight SRAM macros, built to a ten-year long-life grade.
Release 2.1.1, the head of this repository, runs the core clock at 900 MHz
(1.110 ns) and clocks each SRAM macro only in the cycles in which it is
accessed. It is release 2.1 with two RTL faults and the scan shift
constraints repaired, laid out again with release 2.1's back end, whose
ECO now ends in a threshold-voltage swap stage. Release
2.2, a back-end revision that lays the upper clock tree round the parity
block, is not signed off and waits at commit 5d6deb0. Release 2.1, release
2.0 (without the macro clock gates) and release 1.3 (850 MHz) stay
buildable from their own commits.

![Routed layout of release 2.1.1 from run r50](runs/layout.png)

Routed layout of release 2.1.1 from run r50, with the standard cells coloured
by unit, the eight SRAM macros hatched, the M6 and M7 clock trunk in black
and the 42 spare-cell clusters in magenta. The 2x2 parity macro block sits
east of centre, the command map and stripe table in the south-west and the
context table on the west edge. About a quarter of the cells carry their
unit in a name. The rest take the unit of their neighbours through the
nets, so the borders between units are approximate where their logic mixes.
Filler, decap and tap cells are not drawn.

## Status

**Release 2.1.1 is signed off.** Its figures come from run r50
(runs/r50_release_211_build.rst): one `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout at commit e686638 into an empty build folder, with
SIGNOFF PASS for `signoff/wcc.toml` (27 checks passed; `record` not
applicable while it writes, and `lock` not applicable because the clone lay
where the locked limits could not be reached) and all three goals met
(`power_mw` 63.653 mW against at most 66.0, `period_ns` 1.110,
`bench_ingress_gbps` 230.66). During its detailed route the run's checkout
was brought to commit cb84fca, which changes only `tb/pending` (emptied)
and a run record; no stage of the flow reads either, and the sign-off
command read the emptied list. The clock report passed at SS, TT and FF in
both modes, and every own check passed on the final layout: the scan shift
through all nine chains, the four-state reset, the reset capture check on
the RTL (200 trials), the cell mix, the placement check with the spare
plan, the stream testbench on the final netlist, the idle power with its
bar (36.947 mW, 19.668 mW below release 2.0's 56.615 mW, at least 18.0 mW
needed), the clock-gate fault check, the placement check failing on a copy
with one spare wired, and the gate enable comparison. Commit cfdc7bc took
the `runs/signoff.csv` that the run wrote, and `tb/pending` is empty. The
release run of the sign-off command on r50's build at commit cfdc7bc
gave SIGNOFF PASS (29 checks, `lock`
3 of 3 against the locked limits and `record` 20 of 20 against r50's
runs/signoff.csv), and `make handoff` built every view and read each one
back. Commit 27500c6 changed the statement of an APB access answered
before `rst_n` falls, a comment in `apb_bridge` and two crossing reasons,
and no logic: its synthesis writes r50's netlist byte for byte, and the
release run at that commit on r50's build gave SIGNOFF PASS again (29
checks, `lock` 3 of 3, `record` 20 of 20, `crossings` 6 of 6). The figures
of release 2.1.1 in this README come from r50, and the layout picture is
r50's. The power figures are estimates (below), and the
weaknesses listed below stay.

The build repeats run r49's databases byte for byte through the detailed
route. Run r49, the clean build at commit 4dec2ad with two ECO rounds,
missed setup by 0.74 ps at one endpoint and left one V1 spacing marker
after its second round (runs/r49_release_211_build.rst). Since commit
3bb4697 the flow runs one ECO round and then a threshold-voltage swap
stage, which in r50 took four cells to a faster flavour of the same cell
(setup from +1.7 to +7.2 ps, two slew misses repaired) with no cell moved
and no wire changed. In scan shift every register has a clock arrival now,
the 7,152 flops behind the register gates included, and every chain link
has its setup and hold check at SS and FF (hold +1.7 ps at FF, setup +851
ps at SS).

**Release 2.1** is the signed-off block before 2.1.1, with the same
targets. Its figures come from run r40 at commit 114735c
(runs/r40_release_21_signoff.rst), and it builds from commit d41b967
(`git checkout d41b967`, then `make signoff`). Its ingress, APB bridge and
shift constraints carry the three faults that release 2.1.1 repairs.

**Release 2.0** is the signed-off block before 2.1. Its figures come from
run r34 (runs/r34_release_20_signoff.rst), one clean `make signoff
SIGNOFF_FLAGS=--record` at commit 0a3e78b with SIGNOFF PASS, the clock
report passing and every own check passing, and a release run and `make
handoff` on its build. Release 2.0 builds from commit 00bc594 (`git checkout
00bc594`, then `make signoff`), the last commit before release 2.1's RTL
changes, whose design files and stages equal those of 0a3e78b.

Release 1.3 builds from commit 68a2075 (`git checkout 68a2075`, then
`make signoff`), and its figures come from run r29 at commit 0cfa5af
(Release 1.3 below).

| Target | Specification | Release 2.1.1, r50 | Release 2.0, r34 | Release 2.1, r40 | Release 1.3, r29 |
|---|---|---|---| --- |---|
| Clock period, functional mode | 1.110 ns for releases 2.0 to 2.1.1 (goal `period_ns`), at most 1.176 ns (the locked limit) | 1.110 ns | 1.110 ns | 1.110 ns | 1.176 ns |
| Sustained ingress rate, K = 12 | at least 230.0 Gb/s for releases 2.0 to 2.1.1, at least 217.5 Gb/s (locked) | 230.66 Gb/s | 230.66 Gb/s | 230.66 Gb/s | 217.71 Gb/s |
| Line rate for K = 4 to 12 | 100% | 100.00% at K = 4 (230.63 Gb/s) | 100.00% at K = 4 over the steady-state window (230.63 Gb/s) | 100.00% at K = 4 (230.63 Gb/s) | 100.00% |
| K = 1 rate | 50% of line rate in the steady state | 50.48%, 66.67% | 50.48% with shuffled completions, 66.67% in order | 50.48%, 66.67% | 50.18%, 66.67% |
| Host completion latency | at most 6 cycles | passed the 6-cycle check in the quiet step of `errors`, on the RTL and on r50's final netlist | 4 cycles in the quiet step of `errors` | the same runs as r34 | 4 to 5 cycles |
| Drain after a refill with its repeat, 218 Gb/s source | stop at most 38 + 2L cycles, drain within 17.26 x the stop plus 19 cycles | 46-cycle stop, 45 beats of backlog, drained in 789 cycles (17.15 x), on the RTL and on r50's final netlist | 46-cycle stop at L = 4, 45 beats of backlog, drained in 789 cycles (17.15 x), on the RTL and on r34's final netlist | 46-cycle stop, drained in 789 cycles (17.15 x), on the RTL and on r40's final netlist | not tested |
| Setup at SS, 0.63 V, 100 C, aging derate, 35 ps uncertainty, extracted | no negative slack | +7.2 ps (+851 ps in shift) | +14.4 ps worst (functional mode; +5,030 ps in shift) | +12.7 ps (+5,017 ps in shift) | +10.7 ps |
| Hold at SS, TT and FF, extracted | no negative slack | +1.7 ps (FF), every scan chain link timed in shift | +3.5 ps worst (FF) | +3.0 ps (FF) | +3.5 ps |
| Inputs to their registers and gates, setup at SS | no negative slack | +37.3 ps | +76.0 ps | +100.0 ps | +10.7 ps |
| `rst_n` to the output ports, setup at SS | no negative slack | +115.2 ps | +90.3 ps | +135.8 ps | +191.4 ps |
| Cells | about 50,000 | 48,295 logic cells, 53,441 synthesized, 69,437 placed | 48,266 logic cells (`logic_cells`), 53,467 synthesized, 70,013 placed (`placed_cells`, with 1,260 spare cells and ties) | 48,495, 53,719, 70,024 | 50,000, 55,618, 71,090 |
| SLVT share | at most 25% of cells | 1.9% | 1.8% of the standard cells | 1.9% | 1.7% |
| Clock insertion and skew at SS | at most 350 ps, 80 ps | 303.4 ps, 54.4 ps | 312.9 ps, 56.3 ps | 309.0 ps, 55.7 ps | 302.8 ps, 47.5 ps |
| Clock slew | at most 50 ps | 44.6 ps at SS, 44.3 ps at FF | 46.4 ps at SS, 45.9 ps at FF | 49.7 ps at SS, 49.6 ps at FF | 44.7 ps |
| Clock wire above the leaf level on M6 and M7 | at least 90% | 91.6% of 9,322 um | 90.3% of 10,262 um | 91.5% of 10,095 um | 91.2% of 9,124 um |
| Static IR drop | within 2% per rail | 1.07% on VDD (7.5 mV), 1.41% on VSS (9.9 mV) | 1.69% on VDD (11.8 mV), 1.42% on VSS | 1.05% on VDD (7.4 mV), 1.48% on VSS (10.4 mV) | 1.48% |
| Max transition, data | 80 ps | met, 79.4 ps at the slowest pin (SS) | met, no pin over | met | met |
| DRC | no class beyond a stock block's | clean in the sampled windows | clean in the sampled windows | clean in the sampled windows | clean |
| Routing and LVS | no open, no short | clean | clean | clean | clean |
| Die | 217.4 x 146.3 um | 217.404 x 146.340 um, 59.9% final utilization | 217.404 x 146.340 um, 60.1% final utilization | the same, 60.2% | the same, 60.8% |
| Power at the workload | at most 66.0 mW for releases 2.1 and 2.1.1 (goal `power_mw`) | 63.7 mW (macros 36.1 mW, clock 6.5 mW, leakage 1.17 mW) | 73.0 mW (clock 7.0 mW, leakage 1.17 mW), without the decap cells' leakage | 64.4 mW (macros 36.0 mW, clock 7.1 mW, leakage 1.17 mW) | 70.9 mW |
| Power at idle, 2,000 cycles after the workload | at least 18.0 mW below release 2.0's 56.615 mW for releases 2.1 and 2.1.1 (own check) | 36.947 mW, 12.947 mW without | 56.615 mW (run r35), 32.615 mW without the 24 mW for the macros | 37.141 mW, 13.141 mW without | not measured |
| Decap | (plan, release 1.2) | 34,729 cells, 7,770 um2 | 34,508 cells, 7,782 um2, 125.2 pF at TT by the kit's per-cell figures | 34,514 cells, 7,733 um2 | 34,099 cells, 120.2 pF at TT |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 93.3%, 95% | 93.3%, 95% | 96.7%, 95% | 93.3%, 95% |
| Coverage | 90% of lines and branches | 99.8%, 99.8% | 99.8%, 99.8% | 99.8%, 99.8% | 99.8%, 99.8% |

The own checks ran on r34's final layout: the scan shift simulation through
all nine chains passed, the four-state reset simulation passed, the cell mix
passed, the placement check with the spare plan passed 77 of 77, the stream
testbench passed its five runs on the final netlist (the drain the same as
on the RTL), and the placement check failed, as it must, on a copy with one
spare wired. Release 2.1's own checks on r40's final layout gave the same
results, and also passed the idle power with its bar, the clock-gate fault
check and the gate enable comparison. Release 2.1.1's own checks on r50's
final layout passed all of these, and the reset capture check on the RTL
too. runs/signoff.csv now holds r50's figures, written by the sign-off
command with `--record`; r40's and r34's stand in their records.

What the sign-off command reads as estimates: the four SRAM types have
typical-only timing views (derated by 10% against 5% for the cells) and no
layout, so paths through them, the macro power and the IR drop at them are
estimates, and DRC and LVS see them as black boxes with their LEF pins. DRC
runs on the windows that the command samples (66 of 330). Peak power and
current density are not measured. The decap cells have no Liberty view, so
the sign-off power leaves out their leakage (383 nW at TT by the kit's
ngspice figures for each cell).

Weaknesses that stay listed:

- The reset capture check accepts either ending for an access that the core
  had answered before `rst_n` fell. It does not check that such an access,
  ended after the first `clk` edge after the fall, carries `apb_pslverr`,
  as the Interface gives.
- The decap plan (doc/physical.rst, Decoupling capacitance) estimates that
  the clock-edge burst with the macro reads needs about 700 pF on the rails
  within 5% droop, also at 1.110 ns. The cells and the decap cells hold
  about 320 pF, so about 380 pF is left to the chip's grid. The estimate
  rests on assumed burst widths and on the typical-only macro power, and no
  dynamic drop analysis was run.
- Three mutants survive in release 2.0's draw and two in those of releases
  2.1 and 2.1.1, all
  in logic that no port-level test can reach under the Interface
  specification (doc/verification.rst, Logic that no port-level test can
  reach). The third, `init_done` stuck at 1 in the stripe-table arbiter, is
  set aside by the sign-off command's rule in release 2.1, since behind the
  macro gate it changes only the stripe table's pins while idle. Tags 0 to 15 are never a Q tag in the
  scattered-tag walk of the `tags` run.
- The testbench's clock is only right at a period with a whole number of
  picoseconds in its half period. At 1.111 ns its run `refill_repeat` stops
  on its watchdog, because its phase search computes the `pclk` phase from
  the given period and not from the simulated 1.112 ns clock (run r42).
- The stream testbench holds the stop of a refill to 38 + 2L cycles only
  with the stripe-table port free. A LOAD that meets a completion update
  stops the line one or two cycles longer, which the specification's refill
  spacing now states.
- The flow's final stage read its constraints before its extraction, so
  its port paths counted from another register than the sign-off timing,
  and the four gate enables launched from a ready input read 6.1 ps
  pessimistic in run r34 (runs/r35_release_21_reference.rst). Release 2.1
  reads them on the extraction, and in run r36 every gate enable agrees
  with the sign-off timing to 0.7 ps. Run r32's gap of about 20 ps on a gate
  copy's enable could not be examined again, since its build is gone.
- The share of the clock wire above the leaf level on M6 and M7 is 90.3%
  in release 2.0, 91.5% in release 2.1 (run r40) and 91.6% in release 2.1.1
  (run r50; 90.1% after run r49's second ECO round), against its 90%
  floor, and release 2.1's earlier build missed it at 89.3% (run r38). The
  global route lays parts of some trunk nets on M4 and M5, outside the
  layers that the flow gives the clock. Global routes of r40's clock-stage
  database show that this happens only where the trunk rule's wide tracks
  and the signals compete for M6 and M7 over and beside the parity macros:
  with the rule taken off, or with the signals held to M2 to M5, the guides
  stay on M6 and M7 (run r40's record). No fix was built, so any change of
  the placement or the tree moves the share by a point or two.
- The upper nets of the clock tree run at 45 to 53 ps of slew against the
  50 ps limit on several tap and region nets, and which of them is worst
  changes from route to route (runs r36 to r40). Release 2.1's worst pin has
  0.3 ps to spare (49.7 ps at SS on `clk_region_28_net`, which the clock
  stage read at 29.9 ps, just under the 30 ps at which it splits a region
  net). Release 2.1.1's worst is 44.6 ps at SS (run r50).
- Release 2.1.1 meets its timing with small margins (run r50): setup +7.2 ps
  at SS after the swap stage, hold +1.7 ps at FF on a scan input, and 79.4 ps
  of data slew at SS against 80 ps. The swap stage judges its swaps on the
  ECO stage's extraction, since a swap changes no wire; the sign-off
  command's own extraction of the final layout gives the figures above.
- Release 2.0 has about 900 more hold buffers than release 1.3. About 390
  come from the ingress head and I1 gates on different spokes, which release
  2.1 puts under one spoke (3,411 in run r40), and the port-input groups of
  `axi_rdata` and `frag_in_data` move by about 370 from build to build with
  the register that the port budgets count from, which was not proved.
- The power figures of releases 2.1 and 2.1.1 rest on the macro views, which are
  typical-only and whose clock energy does not depend on the enable. The idle
  check's simulation has no delays, so glitches are not counted.
- Moving SPILL_BASE while a stripe is spilled makes its refill read the
  wrong area without an error (review finding E5). The specification
  forbids it, and no test can catch software that breaks the rule.

## Release 2.1.1

- Version 2.1.1 repairs two faults of release 2.1's RTL and one of its shift
  constraints, and lays the block out once more with release 2.1's back end,
  whose last stages now run one ECO round and then a threshold-voltage swap
  stage (`flow/eco_swap.tcl`, doc/backend.rst) in place of release 2.1's
  two ECO rounds. The swap stage takes the last setup and slew misses to a
  faster flavour of the same cell, with no cell moved and no wire changed.
  Every target, port, register, mode and cycle figure of a normal transfer
  stays as release 2.1 signed it off.
- `ingress` loads the stripe-table request fields only when it raises a
  request (a SEAL for a final fragment, an ERROR for a bad fragment of a
  sealed stripe). In release 2.1 a plain fragment that passed while a SEAL
  waited for the table, which a full host completion queue can hold, rewrote
  it into an ERROR for its own slot. The waiting stripe then never retired,
  and its slot stayed sealed until `rst_n`. The directed testbench's runs
  `seal_wait` and `seal_wait_random` fail on release 2.1's ingress.
- The core reset reaches the APB bridge through `reset_data_sync`, the reset
  synchronizer's output ANDed with a flop that samples it, so its
  asynchronous assertion reaches `request`, `apb_pready` and `apb_pslverr`
  on one `pclk` edge, one edge later than before, and the release passes at
  once. The core reset also sets the acknowledge error at the first `clk`
  edge after `rst_n` falls, so an access whose acknowledge is still crossing
  then ends with `apb_pslverr`, or with the core's answer when the `pclk`
  edge that ends it comes before that `clk` edge, as the Interface says. In
  release 2.1 a split capture of the assertion could leave a request high
  that the core side ignores, and every later APB access waited for ever.
  `make reset-capture` fails on release 2.1's RTL, and the directed
  testbench's run `reset_apb_edge` holds the bridge to the edges at which
  the Interface says it sees the reset.
- The shift constraints hold `scan_en` at 1 on the scan flops' SE pins and
  the macro gates' enables at 0, not at the port. The timer passes no clock
  through a clock gate whose SE input is a constant, so in release 2.1 the
  7,152 flops behind the register gates had no clock in shift and no chain
  link into, out of or between them was timed. `make check-place` now fails
  in shift on a register without a clock arrival (it fails with release
  2.1's shift constraints), and the clock report allows no arrival only at
  the macro pins.
- The Interface and the specification also state the APB access length
  (five `pclk` cycles, six right after the previous access), the error
  response to a cancelled spill's burst, the edge at which `tcpl_ready`
  rises after `rst_n`, the cost of a refill stop at `frag_in`, the order of
  P and Q beats against the finishing fragment, and the modes in which the
  RTL checks hold.
- Runs r47 and r48 were trials of the RTL and the shift constraints on
  placed and routed databases (runs/r47_r48_release_211_trials.rst). Run
  r49, the clean build at commit 4dec2ad with two ECO rounds, gave SIGNOFF
  FAIL on one setup endpoint (-0.74 ps) and one V1.S.2 marker, both left by
  the second round (runs/r49_release_211_build.rst). Run r50, the clean
  build at commit e686638 with one round and the swap stage, is signed off
  (Status above, runs/r50_release_211_build.rst).
- Release run: `signoff run signoff/wcc.toml --release` on r50's build (the
  r50 checkout at commit cfdc7bc, its own `--out`): SIGNOFF PASS, 29 checks
  passed, `lock` (3 of 3) and `record` (20 of 20) among them; frozen,
  antenna, rebuilt, levels and faults not applicable. The same at commit
  27500c6 (runs/r50_release_211_build.rst, Release run at commit 27500c6).
- `eco/` holds release 1.3's metal-only ECO of the refill read repeat (its
  script, spare list, patches and sign-off configuration) as it was. No
  layout since release 2.0 needs it, the build and CI of the head do not
  read it, and it runs at commit 68a2075 (eco/README.rst).
- `make handoff` on r50's build built every view and read each one back
  with its pins matching the ports. The views' `clk` clock tree path arcs
  are 192.6 to 289.3 ps on the rising edge at SS, within 1.5 ps of the
  final database at every corner. doc/integration.rst gives release 2.1.1's
  pins, clock arcs, power and drop.
- CI ran on a clean clone with an empty HOME at commit cfdc7bc in 28 min 12
  s, beside the release run: the function checks in 5 min 16 s, the stream,
  idle and reset capture benches in 39 s, 28 s and 27 s, beside the flow
  through spare placement in 25 min 14 s, then the floorplan check and the
  early run side by side in 3 min. That is above the 20 minutes that CI aims
  at; the flow through spare placement takes most of it, and the release
  run on the same machine slowed it. Alone, on a clean clone at commit
  09da642, CI passed in 25 min 49 s (the flow through spare placement in
  23 min 28 s). At commit 27500c6, beside the release run of that commit,
  it passed in 23 min 21 s (the flow through spare placement in 20 min
  42 s), also above the aim.

## Release 2.2, waiting

Release 2.2 is a back-end revision of release 2.1 that lays the clock tree
above the leaf level round the parity block and its channel, to give the
clock slew and the M6 and M7 share a margin. It is not signed off, and it
waits while release 2.1.1 repairs the RTL. Its flow, its extended clock
report, its physical notes and its open items stand at commit 5d6deb0, and
runs r41 to r46 record what it built. The build at commit ac6fa65 (run r46)
stopped in its route stage when ten rounds of the global route took the
trunk rule off one clock net. Routed with 30 rounds outside the build, its
tree read 315.5 ps of insertion, 70.2 ps of skew, 60.2 ps at its worst clock
pin at SS and 89.3% on M6 and M7. Under the M9 straps the rails' stacks
leave no M6 track clear for a trunk wire, which detours the trunk nets and
puts them on M4 and M5. M5 straps under the M9 straps, joined to M8 only at
its crossings, or a minimum-width trunk wire are the next step written at
that commit.

## Release 2.1

- Version 2.1 cuts the power at the same grade and function: each SRAM
  wrapper clocks its macro through a clock gate whose enable is the macro's
  own `ce_in` with `scan_en` low, so a macro sees an edge only in a cycle
  with an access (doc/specification.rst, Macro clock gates). No unit,
  register, cycle figure or target changes.
- Each macro gate is the macro's leaf in the clock tree, an ICGx8DC next to
  the clock pin where release 2.0 had a leaf buffer, never copied (design
  review, P2). The clock report requires an arrival at every macro pin in
  `func` and counts the macro pins with the other gated sinks in `shift`
  (P1), and `make clock-gate-fault-check` sees it fail on a copy with one
  gate tied closed.
- The idle power check (`make idle-power`, in `make signoff`) runs a
  testbench of its own on the final netlist (doc/verification.rst, Idle
  testbench) and measures 2,000 idle cycles at TT. Release 2.0 draws
  56.615 mW there (run r35), and release 2.1 must draw at least 18.0 mW
  less. `signoff/wcc.toml` adds the goal `power_mw` at most 66.0.
- Before the first build, release 2.0's hold buffers were grouped and its
  gate enables compared with the sign-off timing (run r35). The ingress head
  and I1 gates now share a spoke, and the final stage reads its constraints
  on its extraction. `make gate-enables` compares every gate enable in each
  build.
- No register gate was added: the bars were met by the macro gates alone,
  and the largest idle candidates draw about 0.29 mW each (run r36).
- A second review of the change (Q1 to Q7) is in doc/design_review.rst.
  The RTL checks now start after the first reset, since a random start
  failed one of them at the first edge.
- CI adds the idle testbench on the RTL. It passed on a clean clone with an
  empty HOME at commit 404c906 in 9 min 48 s: the function checks in
  2 min 28 s, the stream and idle testbenches in 20 s and 9 s, beside the
  flow through spare placement in 8 min 53 s, then the floorplan check and
  the early run side by side in 55 s.
- Run r36 was the first build, and run r37 split the branches that the
  leaf splits overload. Run r38, the clean build of commit 85a5ef4, passed
  the sign-off command but missed the clock slew at one region-net input
  and the M6 and M7 share. Run r39 tried the clock stage with a split of the
  slowest region nets, and with three spokes a tap, on the same placement.
  Run r40 is the clean build of that clock stage at commit 114735c, signed
  off with the release run and the hand-off views (Status above,
  runs/r40_release_21_signoff.rst).
- Release run: `signoff run signoff/wcc.toml --release` on r40's build (the
  r40 checkout at commit 761ec46, its own `--out`): SIGNOFF PASS, 29 checks
  passed, the `record` check among them (20 of 20) against r40's
  runs/signoff.csv; frozen, antenna, rebuilt, levels and faults not
  applicable.
- `make handoff` on r40's build built every view and read each one back
  with its pins matching the ports. The views' `clk` clock tree path arcs
  are 196.5 to 295.2 ps on the rising edge at SS. doc/integration.rst gives
  release 2.1's pins, clock arcs, power and drop.

## Release 2.0

- Version 2.0 runs the core clock at 900 MHz, constrained at 1.110 ns, at
  the same long-life grade, with every other target of the specification
  unchanged. One beat per cycle is then 230.6 Gb/s against the 218 Gb/s of
  the 200G port, so 5.5% of the cycles are spare and a stop of S cycles
  drains in about 17.3 x S cycles (doc/specification.rst, Line rate).
- Release 1.3's refill read repeat is ordinary RTL of `refill`, and its
  testbench and command files are those of the lock. The metal-only ECO
  stage, its sign-off configuration and the patch folder have left the head.
- The RTL changes for the period, each from a placed trial (runs/runs.rst
  lists them with their reports, runs/r31_placement_trials_1110.rst gives
  the trials): the payload of each output register loads through a clock
  gate, with the valid flop on the ungated clock (design review, G1); the
  beat 0 stall is selected by the late entry fields; the ingress head and
  I1 data registers load through clock gates. Placed timing went from
  -76.7 ps to -48.4 ps, within 5% of the period.
- The clock tree copies a gate whose region buffers lie more than 100 um
  apart, on the same enable, and stands each buffer above the branch level
  between the VSS and VDD straps of the nearest M9 pair (doc/physical.rst,
  Clock tree). Run r32, the first build, had 20 copies and missed the VDD
  drop (2.07%), the clock slew at FF (51.3 ps) and the M6 and M7 share
  (89.4%). Run r33, with 6 copies and the buffers under the straps, passed
  all three, and run r34 is r33 again at the release commit
  (runs/r32_release_20_first_build.rst, runs/r33_release_20_clock_fix.rst).
- The constraints put `clk` at 1.110 ns in both modes' SDCs and in
  design.json, and `signoff/wcc.toml` adds the goals `period_ns` at most
  1.110 and `bench_ingress_gbps` at least 230.0.
- A second testbench, `tests/wcc_stream_tb.sv`, written from the
  specification, runs a 218 Gb/s source through a refill with its repeat
  and holds the drain to the specification's figure, resets each domain
  alone under held sinks, and toggles each sink's ready every cycle and at
  random (doc/verification.rst, Stream testbench). The sign-off command
  counts it for coverage and mutants, CI runs it on the RTL and `make
  signoff` on the final netlist.
- The plan's review of the grade (G1 to G4) and a second review (T1 to T3)
  are in doc/design_review.rst.
- Release run: `signoff run signoff/wcc.toml --release` on r34's build (the
  r34 checkout, its own `--out`): SIGNOFF PASS, 29 checks passed, the
  `record` check among them against r34's runs/signoff.csv; frozen,
  antenna, rebuilt, levels and faults not applicable.
- `make handoff` on r34's build built the views (routed database, GDS,
  SPEF, LEF abstract, Liberty at SS, TT and FF with the grade's derates,
  each written in a run of its own, netlists with and without supplies,
  constraints, grade files, clock reports, the spare-cell report,
  integration notes) and read each one back with its pins matching the
  ports. The views' clock arcs lie within 1.7 ps of the final database's
  latency at every corner (doc/integration.rst).
- 1,923 of the 1,932 signal pins lie elsewhere along their edge than in
  release 1.3, and `presetn` moved from M7 to M5. doc/integration.rst
  gives release 2.0's pins, clock arcs, power and drop.
- CI (`make test`) runs the sign-off command's lock, design, bench,
  mutants and coverage checks with the stream testbench as an extra bench,
  and then the stream testbench on the RTL, beside the flow through spare
  placement; then the floorplan check and `signoff run --early` side by
  side. It passed on a clean clone with an empty HOME at commit 0a3e78b in
  19 min 9 s, beside a flow run on the same machine, and at 924f440 in
  21 min 5 s alone. In the second run the function checks and the stream
  testbench took 4 min 24 s, the flow 19 min 11 s (11 min 18 s of it in
  global placement at the flow's pinned 4 threads), and the two placed
  checks 1 min 54 s.

## Release 1.3

Release 1.3 is built from commit 68a2075, whose README, flow and `eco/`
folder the notes below describe.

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
| `make test` | The test command, which CI runs through `.ci/run`: lock, design, bench, mutants and coverage of the sign-off command (with the stream and directed testbenches as extra benches), the stream and idle testbenches and the reset capture check on the RTL, beside the flow through spare placement with its checks; then the floorplan check and `signoff run --early` side by side. Each step's log is printed in order under `=== step`, and the steps' logs stay in `build/ci/logs/` |
| `make bench` | The testbench, twelve runs, through the sign-off command |
| `make stream-bench` | The stream testbench, five runs, on the RTL; `make stream-bench-netlist` runs it on the final netlist (or on `CHECK_DESIGN`) |
| `make place` | Synthesis, scan flop swap, floorplan, macros, pins, grid, global and detailed placement into `build/wcc/` |
| `make spares` | The above, then the spare-cell clusters in free sites of the placement (`8_spares.odb`) |
| `make check-place` | check_setup, a clock arrival at every register in scan shift, macro legality, supply connection and the floorplan, scan and spare-cell targets on a placed database (`8_spares.odb` unless `CHECK_DB` names another) |
| `make reset-capture` | Two copies of the RTL in which every `pclk` flop takes either value at the edge where the core reset's assertion arrives, and every APB access after the reset must end normally |
| `make worst-paths` | The violating setup endpoints of a stage's database (`PATHS_DB`, default `8_place.odb`) at SS, grouped by start and end register |
| `make final gds views` | Clock tree, routing with decap, ECO, threshold-voltage swap, fill and extraction, GDS, LEF and Liberty views for three corners, into `build/wcc/` |
| `make signoff` | The above, then the whole `signoff run` in both modes, and beside it the clock report, the own checks on the final layout (scan shift, four-state reset, reset capture on the RTL, cell mix, placement check with the spare plan, stream testbench on the final netlist), the placement check on a copy with one spare wired and the clock report on a copy with one macro gate tied closed, which must both fail, the idle power with its bar, and the gate enable comparison; the command's output (`build/signoff/wcc.log`) is printed once the rest has ended; `SIGNOFF_FLAGS=--record` also writes runs/signoff.csv |
| `make idle-bench` | The idle testbench on the RTL: every stripe completed, no transfer and no macro clock edge in 2,000 idle cycles, and no macro clock edge without its access |
| `make idle-power` | The idle testbench on the final netlist (or `CHECK_DESIGN`) with a VCD of the idle window, the power over it at TT, and the bar of 18.0 mW below release 2.0's 56.615 mW |
| `make gate-enables` | Every clock gate enable, setup at SS and hold at FF, from the flow's timing of the final layout against the sign-off timing |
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
| `tests/` | The stream testbench, the directed testbench, the idle testbench with its macro clock monitor, the reset capture bench, the scan shift and four-state reset benches of the own checks, and the clock gate model |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes and the generated grade constraints |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the grade set-up script |
| `scripts/` | Own checks of the placed design and the layout picture |
| `signoff/` | Sign-off configuration and the specification's limits (the list of open items is `tb/pending`) |
| `doc/` | Specification, interface, completion side, physical design, verification, models, design review, integration notes |
| `runs/` | Table of runs, a record of each decisive run, the layout picture |
