r50: the build of release 2.1.1 with one ECO round and the swap stage
====================================================================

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

====================================  ===========================  ===========================
Figure                                first trial (extracting)     second trial (e686638)
====================================  ===========================  ===========================
flow after the ECO round              setup +1.7 ps, hold +1.7 ps, 2 slew misses (87.2, 86.0 ps)
cells swapped                         4: two on setup paths (R to L, L to SL), the two drivers of the slow pins (L to SL)
flow after the swaps                  setup +7.2 ps, hold +1.7 ps, no slew miss
sign-off slack, electrical            passed (+7.2 ps, +1.7 ps)    passed (+7.2 ps, +1.7 ps)
sign-off routing                      failed: 21,681 M2 and        passed
                                      1,695 M3 minimum-area
                                      violations and more
sign-off drc                          failed (the same lost        see below
                                      patches)
====================================  ===========================  ===========================

The first trial extracted the database inside the stage, and
``extract_parasitics`` drops the router's patches from memory, so the
database that it wrote had lost them. The stage now reads the ECO stage's
own extraction of the same database (commit e686638). In the first trial the
session's worst setup slack after the swaps read -356 ps, where a new
session on the same database and extraction read +7.2 ps; the stage
therefore reads the extraction once more before it judges the result.
