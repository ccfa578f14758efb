r50: the build of release 2.1.1 with one ECO round and the swap stage, signed off
=================================================================================

Run r49 (runs/r49_release_211_build.rst) missed two items after the ECO's
second round: one setup endpoint at SS by 0.74 ps, and one V1.S.2 marker on
``clk_branch_25_net``, a trunk-rule clock net that the second round had
routed again (its V1 at (130.509, 119.691) is not in the database of the
first round). The second round had run only for two slew misses, and took
56 minutes. Commits 3bb4697 and e686638 change the back end to one ECO
round (``ECO_ROUNDS``) followed by a threshold-voltage swap stage
(``flow/eco_swap.tcl``, doc/backend.rst), which repairs the last setup and
slew misses with no cell moved and no wire changed. ``make signoff`` also
runs the sign-off command beside the own checks instead of before them.

Trials on r49's first ECO round
-------------------------------

The stage ran in work folders of its own on r49's ``10_eco_round1.odb``,
the database that one ECO round gives on r49's route. The sign-off command
then ran its slack, electrical, routing and drc groups on the result after
``flow/finish.tcl`` and the stream-out.

.. list-table::
   :header-rows: 1

   * - Figure
     - first trial (extracting)
     - second trial (e686638)
   * - flow after the ECO round
     - setup +1.7 ps, hold +1.7 ps, 2 slew misses (87.2, 86.0 ps)
     - the same
   * - cells swapped
     - 4: two on setup paths (R to L, L to SL), the two drivers of the slow pins (L to SL)
     - the same
   * - flow after the swaps
     - setup +7.2 ps, hold +1.7 ps, no slew miss
     - the same
   * - sign-off slack, electrical
     - passed (+7.2 ps, +1.7 ps)
     - passed (+7.2 ps, +1.7 ps)
   * - sign-off routing
     - failed: 21,681 M2 and 1,695 M3 minimum-area violations and more
     - passed
   * - sign-off drc
     - failed (the same lost patches)
     - passed, default sample and ``--seed 1``

The first trial extracted the database inside the stage, and
``extract_parasitics`` drops the router's patches from memory, so the
database that it wrote had lost them. The stage now reads the ECO stage's
own extraction of the same database (commit e686638). In the first trial the
session's worst setup slack after the swaps read -356 ps, where a new
session on the same database and extraction read +7.2 ps; the stage
therefore reads the extraction once more before it judges the result.

The second trial's ``11_final.odb`` is the database that run r50 builds
below, byte for byte. Its drc group passed on the command's default sample
of windows and on a second sample (``--seed 1``), and neither sample has a
V1.S.2 marker.

The clean build
---------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit
e686638 into an empty build folder, started at 05:13 UTC at 4 threads (8 in
the route), and ended at 10:01 UTC with exit status 0. During its detailed
route, at 08:03, its checkout was fast-forwarded to commit cb84fca, which
changes only ``tb/pending`` (emptied) and this record. No stage of the flow
reads either file, so every stage ran on the inputs of e686638, and the
sign-off command read the emptied ``tb/pending``.

The synthesized netlist and the databases of scan insertion, global and
detailed placement, the clock tree, the global route and the detailed route
are byte for byte those of run r49 (compared with ``cmp``). The ECO's one
round changed 417 cells, touched 791 nets, 76 more at a routing cell edge
and 235 trunk-rule clock nets, and left no routing violation after 48
minutes. The swap stage then read:

.. code-block:: text

   routed ECO    setup WNS    1.7 ps, TNS     0.0 ps, hold WNS    1.7 ps, TNS     0.0 ps, 2 slew violations
   swap _81794_       OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_L    +1.7 ps -> +9.6 ps, hold 57.9 ps
   swap _62279_       AND4x1_ASAP7_75t_L  -> AND4x1_ASAP7_75t_SL    +2.7 ps -> +7.2 ps, hold 116.0 ps
   swap place36129    BUFx3_ASAP7_75t_L   -> BUFx3_ASAP7_75t_SL    -87.2 ps -> -77.7 ps, hold 46.0 ps
   swap place32766    BUFx3_ASAP7_75t_L   -> BUFx3_ASAP7_75t_SL    -86.0 ps -> -76.5 ps, hold 44.9 ps
   after swaps   setup WNS    7.2 ps, TNS     0.0 ps, hold WNS    1.7 ps, TNS     0.0 ps, 0 slew violations

The sign-off command began at about 09:13 and gave its verdict at 09:47
(excerpt; every check passed):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 550 s
   PASS  electrical   13 of 13 items passed, 544 s
   PASS  routing      6 of 6 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1941 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2024 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS wcc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay where the locked limits cannot be reached from the checkout,
so ``lock`` was not applicable in this run. The release run below compared
them (``lock`` 3 of 3).

=================================================  ==================  ==================================
Figure                                             r40 (release 2.1)   r50 (release 2.1.1)
=================================================  ==================  ==================================
setup at SS, functional mode                       +12.7 ps            +7.2 ps
hold at FF                                         +3.0 ps             +1.7 ps
setup in shift at SS                               +5,017 ps           +851.3 ps
hold in shift at FF                                not timed behind    +1.7 ps, every chain link timed
                                                   the register gates
clock insertion and skew at SS                     309.0 ps, 55.7 ps   303.4 ps, 54.4 ps
worst clock slew at SS and FF                      49.7 ps, 49.6 ps    44.6 ps, 44.3 ps
clock wire above the leaf level on M6 and M7       91.5%               91.6% of 9,322 um
worst data slew at SS                              under 80 ps         79.4 ps
static IR drop, worse rail                         1.48%               1.41% (9.9 mV, VSS)
power at the workload                              64.430 mW           63.653 mW
clock power                                        7.1 mW              6.5 mW
power at idle                                      37.141 mW           36.947 mW
logic cells, placed cells                          48,495, 70,024      48,295, 69,437
utilization                                        60.2%               59.9%
ingress rate at K = 12                             230.66 Gb/s         230.66 Gb/s
mutants caught, all and control                    96.7%, 95%          93.3%, 95%
=================================================  ==================  ==================================

The slowest data pin at SS, ``place27998/A`` at 79.4 ps, has 0.6 ps to
spare against 80 ps. The mutant survivors are those of the list of logic
that no port-level test can reach (doc/verification.rst): ``init_done`` in
the stripe-table arbiter, the valid bit of the spill pick, and the reset
priority over the slot-state write.

Clock report and own checks
---------------------------

The clock report passed at SS, TT and FF in both modes. In shift every
register has a clock arrival, and only the macro clock pins have none. The
other checks of ``make signoff`` passed on the final layout:

.. code-block:: text

   clock-gate-fault-check: pass, the copy with the gate of u_parity_store.u_q_odd.u_macro tied closed fails the clock report
   SCAN PASS                      (nine chains, 0 mismatches)
   XCHECK PASS                    (18 control outputs over 1377 clk cycles, 0 unknown)
   RESET CAPTURE PASS: 200 trials, every access after the core reset ended normally
   cell mix: pass, SLVT is 1.9% of standard cells (limit 25%)
   check_floorplan: 77 passed, 0 failed
   stream bench: pass, 5 runs     (on the final netlist; drain 46-cycle stop, 789 cycles, 17.15 x)
   spare-fault-check: pass, the copy with spare_22_nand2x1_0 wired fails the placement check
   idle-power: bar met: 36.947 mW at idle, 19.668 mW below the reference of 56.615 mW, at least 18.000 mW needed
   40 clock gate enables, 0 with a gap above 5 ps

With ``--record`` the command wrote ``runs/signoff.csv`` and did not compare
it. Commit cfdc7bc took that file.

Release run and hand-off
------------------------

``make handoff`` ran on the same build (at commit cb84fca), rebuilt no
stage, and built every view from the final database and read it back:

.. code-block:: text

   odb: read back, pins match the ports
   lef: read back, pins match the ports
   netlist: read back, pins match the ports
   supply_netlist: read back, pins match the ports
   gds: read back, pins match the ports
   liberty_ss: read back, pins match the ports
   liberty_tt: read back, pins match the ports
   liberty_ff: read back, pins match the ports

The views' ``clk`` clock tree path arcs, against the latency that OpenSTA
reports on the final database with the corner's libraries, the grade's
derates and the final SPEF, lie within 1.5 ps of each other at every corner
(doc/integration.rst).

The release run of the sign-off command judged r50's build from the r50
checkout brought to commit cfdc7bc, with an output folder of its own
(``signoff run signoff/wcc.toml --release -j 6 --out
build/signoff/release``, 15:06 to 15:45), beside CI on a clean clone. The
clone now reached the locked limits, so ``lock`` was compared. Excerpt, in
the order in which the checks ended, with the run's elapsed time, and its
verdict (the other checks passed too):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 478 s
   PASS  routing      6 of 6 items passed, 1634 s
   PASS  gatesim      24 of 24 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 2130 s
   PASS  mutants      2 of 2 items passed, 2286 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI on a clean clone at commit cfdc7bc with an empty HOME passed in 28 min
12 s beside it.

Release run at commit 27500c6
-----------------------------

Commit 27500c6 rewrites the statement of an APB access that the core had
answered before ``rst_n`` fell, in the documents and in the comment above
``acknowledge_error`` in ``apb_bridge``, and the reasons of the ``reset``
and ``qualified`` crossing entries of ``signoff/wcc.toml``. It changes no
logic. Synthesis at that commit, in a clone of its own, wrote a netlist
byte for byte r50's (SHA-256
6d7b65623b86ff4ba18f6ebb3f1cd9858816b832447edea706eec9c1a7623e3d). The r50
checkout was then brought to 27500c6, and ``make final gds views`` on r50's
build remade synthesis alone (its stamp follows the RTL's content) and
reported nothing to be done for the rest.

The release run at that commit (``signoff run signoff/wcc.toml --release
-j 6 --out build/signoff/release2``, 16:59 to 17:35), beside CI on a clean
clone at the same commit:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 292 s
   PASS  crossings    6 of 6 items passed, 396 s
   PASS  drc          3 of 3 items passed, 1906 s
   PASS  mutants      2 of 2 items passed, 2012 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of r50's clean run (setup +7.2 ps, hold +1.7 ps,
63.653 mW, 230.66 Gb/s). CI at 27500c6 with an empty HOME passed in 23 min
21 s: the function checks in 4 min 26 s, the stream, idle and reset capture
benches in 36 s, 19 s and 25 s, beside the flow through spare placement in
20 min 42 s, then the floorplan check and the early run side by side in
2 min 39 s.
