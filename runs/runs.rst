Runs
====

One row for each run of the flow that decided something. Slack figures are
at SS with OCV, the aging derate and uncertainty; before the clock tree they
use ideal clocks. Figures that rest on the typical-only SRAM views are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - cba9269
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 16,176 (cells and macros)
     - first synthesis, 63,902 cells, ``SPILL_DEPTH`` set to 2
   * - r02
     - cba9269
     - detailed placement
     - -63.5
     - -119.6
     - not timed
     - not routed
     - not routed
     - core 32,123
     - first placement: ``hcpl_ready`` into the sequence adder
   * - r03
     - 69fdcb4
     - detailed placement
     - -86.0
     - -229.3
     - not timed
     - not routed
     - not routed
     - core 30,143
     - same path, enable folded into the carry
   * - r04
     - 58bd21d
     - detailed placement
     - +3.3
     - 0.0
     - not timed
     - not routed
     - not routed
     - core 30,143, cells 9,938
     - placement meets setup
   * - r05
     - 1f3f73c
     - detailed placement
     - -114.6
     - -12,142
     - not timed
     - not routed
     - not routed
     - core 30,262
     - frozen RTL: tag take decoded from the I1 stall
   * - r06
     - 47277ac
     - detailed placement
     - -38.7
     - -8,366
     - not timed
     - not routed
     - not routed
     - core 30,262, cells 10,011
     - take registered; the I1 stall tree is left
   * - r07
     - 47277ac
     - clock tree; global route failed
     - +0.4 (after the tree)
     - 0.0
     - +4.9 (8,710 hold buffers)
     - GRT-0229 at adjustment 0.0
     - not routed
     - 75,053 cells
     - tree and repair meet setup and hold; the router stopped
   * - r08
     - 47277ac
     - trial: r07 tree on a rebuilt grid, global and detailed route
     - +11.2 (global route, repaired)
     - 0.0
     - -10.3 (global route)
     - none at 0.0 and 0.10
     - 5,479 after iteration 1 (stopped)
     - as r07
     - narrow rail stacks free a third of M3
   * - r09
     - 47277ac
     - detailed route, ECO, finish (see record)
     - +10.0 (routed, extracted)
     - 0.0
     - -10.6 (routed, extracted)
     - none
     - 0 after 34 iterations
     - 75,118 cells after the tree
     - first routed database; grid shorts on M8 found
   * - r10
     - 47277ac
     - GDS, views, whole sign-off run (SIGNOFF FAIL, 20 passed)
     - -9.2 (sign-off)
     - -0.018
     - +1.4
     - none
     - 0 router; M6.W.3 204, M7.W.3 27 (sampled)
     - 76,854 cells, 10,909 um2, 61.9%
     - first full pass; misses in signoff/pending
   * - r11
     - 47277ac
     - ECO again on r10's route, GDS, views, sign-off run (20 passed)
     - -21.3 (sign-off)
     - -0.360
     - +0.5
     - none
     - 0 router; DRC clean in the sampled windows
     - 77,851 cells, 10,985 um2, 62.2%
     - DRC and port buffers fixed; setup, slew worse
   * - r12
     - 47277ac
     - detailed placement (two trials)
     - -37.5 (ideal clock)
     - -4.95
     - not timed
     - not routed
     - not routed
     - 65,904 cells, 58.6%
     - grid on every rail, scan_out gates at stitching; transport FIFO region dropped (DPL-0036)
   * - r13
     - 47277ac
     - clock tree of r10, chains stitched again (trial)
     - not repaired
     - not repaired
     - 1,532 misses before repair (6,332)
     - not routed
     - not routed
     - r10's
     - scan chains in leaf order: shift hold misses 5,018 to 219
   * - r14
     - 47277ac
     - detailed route, stopped in its fifth iteration
     - +9.0 (global route)
     - 0
     - +0.6 (global route)
     - none after extra iterations
     - 6,266 router violations, M6 (stalled)
     - 69,950 cells after the tree
     - new clock tree, 3,183 hold buffers; dense M8 grid fails on M6 over the macros
   * - r15
     - 47277ac
     - ECO stage alone on the routes of r10 and r11 (trials)
     - +15.3 and +0.2 (sign-off, slack only)
     - 0
     - +3.0 and +4.4
     - none
     - 0 router
     - r10's and r11's
     - incremental ECO; DRT-1231 traced to wire ends at routing cell edges
   * - r16
     - 47277ac
     - GDS, views, whole sign-off run (SIGNOFF FAIL, 20 passed)
     - +4.4 (sign-off)
     - 0
     - +5.1 (sign-off)
     - none after extra iterations
     - 0 router; 135 M6/M7 spacing after the ECO (sign-off route check); DRC clean
     - 69,950 cells after the tree
     - clean build of the changed flow on r11's grid; open net and slew fixed; ECO spacing to clock wires found
   * - r17
     - 47277ac
     - GDS, views, whole sign-off run (SIGNOFF FAIL, 20 passed; only ir and setup miss)
     - -3.1 (sign-off)
     - -0.006
     - +1.4 (sign-off)
     - none
     - 0 router and in the sign-off route check; DRC clean
     - 69,258 cells after the tree
     - clock tree of b44e30f meets every clock target; ECO routes the trunk nets again
   * - r18
     - 47277ac
     - GDS, views, whole sign-off run (SIGNOFF FAIL, 19 passed)
     - -6.2 (sign-off)
     - -0.019
     - +4.5 (sign-off)
     - none
     - 0 router; V8.S.1-2 36, V8.W.1 12 (sampled)
     - 69,263 cells after the tree
     - new grid: IR met; clock-layer share 86.8%; short V8 arrays at macro grid edges
   * - r19
     - 47277ac
     - GDS, views, whole sign-off run, hand-off views, release run
     - +6.8 (sign-off)
     - 0
     - +3.9 (sign-off)
     - none
     - 0 router; DRC clean (sampled)
     - 69,885 cells, 10,432 um2, 60.3%
     - grid as built (M9 every 10.8 um); every check passes; release 1.0
   * - r20
     - 47277ac
     - synthesis (stopped, replaced by r21)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
     - none
   * - r21
     - 47277ac
     - one clean ``make signoff`` at a069acb (SIGNOFF PASS, lock compared), hand-off views, release run
     - +6.8 (sign-off)
     - 0
     - +3.9 (sign-off)
     - none
     - 0 router; DRC clean (sampled)
     - 69,885 cells, 10,432 um2, 60.3%
     - V8 repair in the grid stage; reproduces r19 in every figure; release 1.1
   * - r22
     - 47277ac
     - spares, clock tree, route with decap, ECO and final stage on r21's placement; sign-off run
     - +10.5 (sign-off)
     - 0
     - +1.9 (sign-off)
     - none
     - 0 router
     - 69,753 cells and 1,218 spares, 34,186 decap cells
     - trial of the spare stage and the decap step; first ECO stopped at DPL-0036, ECO again with decap cleared around changed cells; SIGNOFF PASS, own clock report 54.2 ps slew at two spare leaves
   * - r23
     - 47277ac
     - clean ``make signoff`` at 6d5e6c0, stopped in the first ECO round (DPL-0036)
     - +1.4 (route, extracted)
     - 0
     - -3.3 (route, extracted)
     - none
     - 0 router
     - 1,218 spares, 34,948 decap cells before the ECO
     - six free sites per interval left no room for the ECO's slew and wire buffers
   * - r24
     - 47277ac
     - clean ``make signoff`` at 61a95a3, stopped in the ECO stage
     - not finished
     - not finished
     - not finished
     - none
     - 0 router
     - as r22
     - stopped once r22's clock report showed the spare leaves over 50 ps of clock slew (runs/r22_spares_decap_trial.rst)
   * - r25
     - 47277ac
     - one clean ``make signoff`` at bad6916 (SIGNOFF PASS, lock compared), hand-off views, release run
     - +11.0 (sign-off)
     - 0
     - +3.5 (sign-off)
     - none
     - 0 router; DRC clean (sampled)
     - 69,830 cells and 1,260 spares, 10,572 um2 with spares, 60.8%; 34,099 decap cells
     - spare clocks tied; release 1.2
   * - r26
     - 47277ac
     - release 1.2 built again from a clean clone of 1992842, to GDS
     - as r25
     - as r25
     - as r25
     - none
     - as r25
     - as r25
     - final database, DEF and netlist byte for byte r25's (runs/r26_release_12_rebuild.rst)
   * - r27
     - 47277ac with eco/rtl.patch
     - ECO trials a to g on r25's final database, sign-off of d and e
     - +10.7 (sign-off, trial d)
     - 0
     - +3.5 (sign-off, trial d)
     - none
     - 0 router in d to g; 2 M6 spacing in e
     - 69,830 cells, 17 of the 1,260 spares in use from trial e
     - slew buffer on the repeat net, rule wires put back, trunk layers closed to the ECO's guides (runs/r27_eco_trials.rst)
   * - r28
     - 47277ac with eco/rtl.patch
     - clean ``make signoff`` at 6c13489: release 1.2 SIGNOFF PASS; the ECO's views failed (make race), ECO sign-off continued at ad8de3b
     - +10.7 (sign-off, ECO)
     - 0
     - +3.5 (sign-off, ECO)
     - none
     - 0 router; DRC clean (sampled)
     - 69,830 cells, 17 of the 1,260 spares in use; 40 nets rerouted, no cell changed
     - release 1.3 layout (runs/r28_release_13_build.rst)
   * - r29
     - 47277ac with eco/rtl.patch
     - one clean ``make signoff`` at 0cfa5af: SIGNOFF PASS for release 1.2 and for the ECO, hand-off views, release run
     - +10.7 (sign-off, ECO)
     - 0
     - +3.5 (sign-off, ECO)
     - none
     - 0 router; DRC clean (sampled)
     - as r28
     - release 1.3, both databases byte for byte r28's (runs/r29_release_13_clean_build.rst)
   * - r30
     - 47277ac with eco/rtl.patch
     - ``make eco-signoff`` at dfd8e92 on a copy of r29's build: SIGNOFF PASS for the ECO with the wider bench
     - as r29
     - as r29
     - as r29
     - none
     - as r29
     - as r29
     - gatesim, bench, coverage and mutants with the bench of dfd8e92 (runs/r30_release_13_bench_signoff.rst)
   * - r31
     - b028893 to cd13d97
     - placement trials a to d at 1.110 ns, clock tree on c, d and e (e: d's placement with copied gates)
     - -48.4 placed (d); +11.8 after the tree (e)
     - -922.8 placed (d)
     - +4.7 after the tree (e)
     - not routed
     - not routed
     - 9,717 cells (d, placed)
     - ready pins behind payload gates, I1 data behind gates, gate copies for spread gate nets (runs/r31_placement_trials_1110.rst)
   * - r32
     - cd13d97
     - clean ``make signoff`` at 9c2c6b9 to GDS, views and sign-off (SIGNOFF FAIL, 27 passed, ``ir`` failed; clock report misses at FF and the M6 and M7 share)
     - +11.6 (sign-off)
     - 0
     - +3.9 (sign-off)
     - none after extra iterations
     - 0 router; DRC clean (sampled)
     - 70,010 placed cells, 60.2%
     - release 2.0's first build: VDD drop 2.07%, tap-net slew 51.3 ps at FF, 89.4% on M6 and M7, all from the gate copies (runs/r32_release_20_first_build.rst)
   * - r33
     - cd13d97
     - clean ``make signoff`` at e7452dc: SIGNOFF PASS and the clock report; stopped in its own checks, which passed when run again on its build
     - +14.4
     - 0
     - +3.5 (FF)
     - none
     - 0 router, clean in the sampled windows
     - cells 10,371
     - 6 gate copies and 6 taps; clears r32's IR, clock slew and M6/M7 misses (runs/r33_release_20_clock_fix.rst)
   * - r34
     - cd13d97
     - clean ``make signoff`` at 0a3e78b: SIGNOFF PASS, clock report and own checks pass; release run and hand-off
     - +14.4
     - 0
     - +3.5 (FF)
     - none
     - 0 router, clean in the sampled windows
     - cells 10,371
     - release 2.0 signed off, byte for byte r33's layout (runs/r34_release_20_signoff.rst)
   * - r35
     - cd13d97
     - idle power check on r34's final layout, no build
     - +14.4
     - 0
     - +3.5 (FF)
     - none
     - not run
     - cells 10,371
     - release 2.0 at idle: 56.615 mW with 24 mW for the macros, the reference of release 2.1's idle bar; hold buffers grouped, gate enables against sign-off (runs/r35_release_21_reference.rst)
   * - r36
     - df7aa6c
     - release 2.1's first build to the views, ``make signoff`` on it (staged, not clean): sign-off fails only ``record``, the clock report misses the slew at 3 leaf inputs
     - +20.7
     - 0
     - +3.9 (FF)
     - none
     - 0 router, clean in the sampled windows
     - cells 10,360
     - macro clocks gated: 64.147 mW at the workload, 37.050 mW at idle, 3,362 hold buffers; a branch of ten leaves at 55.0 ps (runs/r36_release_21_first_build.rst)
   * - r37
     - df7aa6c
     - clock tree with the branch split on r36's placement, through the final stage (flow timing, clock report; no sign-off run)
     - +17.6 (flow)
     - 0
     - +4.0 (flow)
     - none
     - 0 router
     - not measured
     - three branches split and r36's leaf slews cleared, but 51.1 ps at a region-net input and 89.3% on M6 and M7 after 17 nets lost the trunk rule on the route (runs/r36_release_21_first_build.rst, Run r37)
   * - r38
     - df7aa6c
     - clean ``make signoff`` at 85a5ef4: the sign-off command fails only ``record`` (a stale pending row), the clock report misses slew and M6/M7 share, every other own check passes; release run and hand-off
     - +17.6
     - 0
     - +4.0 (FF)
     - none
     - 0 router, clean in the sampled windows
     - cells 10,389
     - release 2.1's clean build, byte for byte r37's layout: 64.381 mW at the workload, 37.084 mW at idle, 51.1 ps at one region-net input, 89.3% on M6 and M7 (runs/r38_release_21_clean_build.rst)
   * - r39a
     - df7aa6c
     - clock stage with the slowest region nets split, on r38's placement, through the detailed route (flow timing, clock report on the route)
     - +19.9 (route)
     - 0
     - -4.0 (route)
     - none
     - 0 router
     - not measured
     - region-net pin cleared, but a tap net of four spokes at 52.5 ps at SS and 53.6 ps at FF (runs/r39_clock_trials.rst)
   * - r39b
     - df7aa6c
     - r39a with three spokes a tap, through the final stage, ``make signoff`` on it (staged, not clean): SIGNOFF PASS, all six clock reports and every own check pass
     - +12.7
     - 0
     - +3.0 (FF)
     - none
     - 0 router, clean in the sampled windows
     - cells 10,395
     - the clock change of the head: 49.7 ps worst clock slew, 91.5% on M6 and M7, 64.430 mW (runs/r39_clock_trials.rst)
   * - r40
     - df7aa6c
     - clean ``make signoff SIGNOFF_FLAGS=--record`` at 114735c: SIGNOFF PASS, all six clock reports and every own check pass; release run at 761ec46 and hand-off
     - +12.7
     - 0
     - +3.0 (FF)
     - none
     - 0 router, clean in the sampled windows
     - cells 10,395
     - release 2.1 signed off, byte for byte r39b's layout: 64.430 mW at the workload, 37.141 mW at idle, 49.7 ps worst clock slew, 91.5% on M6 and M7 (runs/r40_release_21_signoff.rst)
   * - r41
     - df7aa6c
     - no stage run: r40's final layout read by the extended clock report and clock-layer report
     - +12.7
     - 0
     - +3.0 (FF)
     - none
     - 0 router
     - cells 10,395
     - release 2.1's reference for 2.2: 91.5% on M6 and M7 with 539.5 um of pin access, 705 runs off M6 and M7 (320.4 um, 468 runs under the M9 straps), 3 pins over 45 ps at SS, 19 upper nets more than 5 ps from the clock stage (runs/r41_release_21_clock_layers.rst)
   * - r42
     - df7aa6c
     - RTL only: ``refill_repeat`` of the locked testbench at 1.110, 1.111, 1.1115 and 1.112 ns
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - the watchdog stop at 1.111 ns is the testbench's phase search, not the design (runs/r42_watchdog_1111.rst)
   * - r43
     - df7aa6c
     - clock stage, trials t1 to t8 of the tree round the parity block on two placements
     - not routed
     - not routed
     - not routed
     - 0 to 26 trunk-rule drops
     - not routed
     - cells about 10,400
     - t8 chosen: 324.3 ps insertion, 66.7 ps skew, 47.2 ps worst slew on the clock stage's figures on release 2.1's placement (runs/r43_clock_trunk_trials.rst)
   * - r44
     - df7aa6c
     - t8's route stage at 30 rounds of overflow removal, detailed route and extraction; ECO stopped
     - +9.4
     - 0
     - -6.7 (before the ECO)
     - none, no rule dropped
     - 0 router
     - cells about 10,400
     - 61.3 ps worst clock slew, 89.7% on M6 and M7, 980 runs off them (692 under the M9 straps); the trunk nets detoured along the north edge (runs/r44_first_route_round_block.rst)
   * - r45
     - df7aa6c
     - release 2.2's stages at a placement density of 0.70: route stage stopped (trunk rule off clk_branch_64_net); then routed with 30 rounds outside the build
     - -2.5
     - -5.4
     - -2.6 (before the ECO)
     - none at 30 rounds
     - 0 router
     - cells about 10,400
     - second placement of K4: 54.6 ps worst clock slew, 90.1% on M6 and M7, 942 runs off them, 62.4 ps skew (runs/r45_second_placement.rst)
   * - r46
     - df7aa6c
     - clean ``make signoff`` at ac6fa65 stopped in the route stage (trunk rule off clk_gate_copy_10_net); its tree routed with 30 rounds outside the build
     - +4.9
     - 0
     - -8.0 (before the ECO)
     - none at 30 rounds
     - 0 router
     - cells about 10,400
     - release 2.2 not signed off: 60.2 ps worst clock slew, 89.3% on M6 and M7, 1,016 runs off them, 1.21% static drop (runs/r46_release_22_build.rst)
   * - r47
     - dcd6054
     - spare cells, then stopped (RTL changed under it); its placed database judged the shift constraints
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - trial of release 2.1.1 (runs/r47_r48_release_211_trials.rst)
   * - r48
     - 580792c
     - detailed route, stopped so that r49 had the cores
     - not timed
     - not timed
     - not timed
     - not measured
     - not measured
     - not measured
     - trial of release 2.1.1, same netlist and clock stage as r49 (runs/r47_r48_release_211_trials.rst)
   * - r49
     - 580792c
     - clean ``make signoff`` at 4dec2ad, through the sign-off command and most own checks
     - -0.7
     - -0.7
     - +2.9 (FF)
     - none
     - 1 (V1.S.2)
     - cells 10,311
     - release 2.1.1 not signed off: setup and one DRC marker (runs/r49_release_211_build.rst)
   * - r50
     - 580792c
     - clean ``make signoff`` at e686638 (checkout brought to cb84fca during the route; no stage input differs), every own check, release run and hand-off
     - +7.2
     - 0.0
     - +1.7 (FF)
     - none
     - none in the sampled windows
     - cells 10,308
     - release 2.1.1 signed off: one ECO round and the swap stage (runs/r50_release_211_build.rst)

RTL freeze
----------

The RTL is frozen at commit 1f3f73c. The last changes before the freeze
came from the first placements (the host completion sequence number, runs r02
to r04) and from the four-state reset simulation (the ``last`` bits of the
output registers). From here on an RTL change needs a reason from a report, a
review or a failing test, and is recorded here.

- 47277ac: the tag take is held for a cycle before its decode, because run r05
  failed setup on that path after the freeze (record r05).

Release 2.0 changes the RTL again, each change from a placed trial at
1.110 ns (record r31):

- 2947068: release 1.3's refill read repeat becomes ordinary RTL of
  ``refill`` (the fold of release 1.3's patches).
- 2678d57: the payload of each output register loads through its own clock
  gate, with the valid flop on the ungated clock. Trial r31a had 242
  endpoints behind ``frag_out_ready`` at -76.7 ps, the pin fanning out to the
  load enables of about 280 flops (design review, finding G1, for the valid
  flop).
- 7f761d2: the beat 0 stall selects among three terms that need no field of
  the context-table entry. Trials r31a and r31b had the I1 hold of
  ``transport_data`` at -71 ps and -47 ps behind the context table's read.
- cd13d97: ``head_data`` and ``i1_data`` load through clock gates opened by
  their load enables. Trial r31c still had 256 endpoints at -80.7 ps on the
  I1 hold, 260 ps of the path in the enable tree and the hold mux.

Release 2.1 changes the RTL once more:

- df7aa6c: each SRAM wrapper clocks its macro through a ``clock_gate``
  opened by the macro's own ``ce_in`` with ``scan_en`` low, and in simulation
  makes its read data unknown after any ungated cycle that is not a read.
  Run r35's idle power on release 2.0's layout gave each macro 2.552 mW of
  its own at idle, 2.423 mW of it the clock energy of both edges, 19.4 mW
  for the eight, and the sign-off power of r34 gave the macros 20.9 mW at
  the workload with ``ce_in`` high in 3.4% to 75% of the cycles (record r35).
  The same commit starts the RTL checks after the first reset: the locked
  testbench's run ``refill_repeat`` from a random start (seed 13) failed the
  ingress check at the first clock edge, before the reset had acted.
- No register gate was added. The largest groups of 32 flops or more under
  one load enable that run r35 found clocked at idle draw about 0.29 mW
  each, and run r36 met both power bars with the macro gates alone.

Release 2.1.1 changes the RTL to repair three faults of release 2.1:

- 47313aa: the stripe-table request fields of ``ingress`` load only when a
  request is raised. A plain fragment that passed while a SEAL waited for
  the table (held by a full host completion queue) rewrote it into an ERROR
  for its own slot, which the table ignored, so the waiting stripe never
  retired and its slot stayed sealed until ``rst_n``. The directed
  testbench's ``seal_wait`` run repeats the case.
- 5c6e1e4, dcd6054 and 580792c: the core reset reaches the APB bridge
  through ``reset_data_sync``, the reset synchronizer's output ANDed with a
  flop that samples it, and the core reset sets the acknowledge error. Read
  directly, the synchronizer's asynchronous assertion could reach
  ``request`` and ``apb_pready`` as different values on one edge and leave
  a request high that the core side ignores for good (``make
  reset-capture``). A second two-stage synchronizer (5c6e1e4) let the locked
  ``reset_sweep`` run read 0 without an error from an access whose
  acknowledge was crossing, which dcd6054 answers, and delayed the release so
  that the locked stream testbench's first STATUS read after ``rst_n`` ended
  with PSLVERR, which 580792c answers.
- 27500c6: the comment above ``acknowledge_error`` in ``apb_bridge`` says
  that an access ends with the core's answer when the ``pclk`` edge that
  ends it comes before the first ``clk`` edge after ``rst_n`` falls. No logic
  changes, and synthesis writes r50's netlist byte for byte
  (runs/r50_release_211_build.rst, Release run at commit 27500c6).
