r46: the build of release 2.2 stops at the route stage
=====================================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
ac6fa65 into an empty build folder, started at 06:22:39 UTC, stopped with
exit status 2 at 06:47:13 in its route stage. Two earlier starts of the same
build were stopped by hand: one at commit ac526a8, with 30 rounds of the
global route's overflow removal everywhere, after its clock stage's figures
gave 337.3 ps of insertion, 80.2 ps of skew and 72.7 ps at a corner spoke's
input, and one at commit 6c93528, with 10 rounds, at its route stage, once
the same figures showed the same detours (run r43).

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_gate_copy_10_net
   Error: route.tcl, 68 the global route took the trunk rule off 1 clock nets: clk_gate_copy_10_net

The route stage stops, as it must, when the global route takes the trunk
rule off a net. ``clk_gate_copy_10_net`` is a copy of a gate north of the
parity block, at x 111.6, y 122.0, driving three branch buffers along the
block's north edge (x 107 to 160). The clock stage's own global routes had
taken the rule off ``clk_branch_113_net`` (the east strip's north end) and
``clk_gate_copy_10_net``, and its figures' route the same net again, so the
stop was foreseen by the clock stage.

Clock stage figures at SS and FF (global route with the route stage's
settings, the extracted wire figures of a trunk-rule wire):

====================================  ============  ============  ============
Figure                                r40 (2.1)     r46 at SS     r46 at FF
====================================  ============  ============  ============
insertion                             321.6 ps      322.8 ps      236.6 ps
skew                                  58.7 ps       66.0 ps       55.8 ps
worst slew                            50.4 ps       51.8 ps       53.1 ps
pins over 45 ps                       7             6             5
trunk rule dropped (GRT-0273)         7             1             1
low guides beyond pin access          48.5 um       4.6 um        
hold buffers at the clock stage       3,042         922           
====================================  ============  ============  ============

The r40 column is release 2.1's clock-stage database read the same way, with
its own route settings (run r41), and its low guides are its route stage's.
The worst pins are the clock pins of the gate copies that the corner spokes
drive down the east strip (``clk_gate_copy_28`` and ``clk_gate_copy_30``,
51.8 and 51.5 ps) and the corner spokes' inputs at the end of the 96 um tap
nets (45.3 to 46.9 ps). The construction keeps the tree off the block: 4.6 um
of low guides beyond pin access against release 2.1's 48.5 um, and no
upper net over the block or the channel but the channel's branches.

Three different attempts built this construction through the clock stage
and the route (runs r43, r44 and this one). With 10 rounds of overflow
removal the global route takes the trunk rule off one net in every one of
them, and with more rounds it keeps the rule by detouring the trunk nets
along the block's north edge, which took the routed slew to 61.3 ps and the
share on M6 and M7 to 89.7% (run r44). Under the M9 straps no M6 track
passes the rails' stacks of both supplies (Physical design, Clocking), so
the lanes along the block's edges, which cross a strap pair every 10.8 um,
take the most routing cells that the global router sees as full.

Not run: the detailed route, the ECO, the final stage, the sign-off command,
the clock reports, the own checks, the release run and the hand-off views of
release 2.2. Release 2.1 stays the signed-off block (run r40).
