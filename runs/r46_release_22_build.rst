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

The same clock-stage database was then routed outside the build, by the
route stage's script with 30 rounds instead of 10 and 8 threads, so that the
construction could be read on a detailed route: the global route kept the
rule on every net, and the detailed route converged without violations.

.. code-block:: text

   global route               setup WNS   -24.5 ps, TNS    -265.4 ps, hold WNS   -3.6 ps
   global route, repaired     setup WNS     9.2 ps, TNS       0.0 ps, hold WNS   -3.6 ps
   detailed route, extracted  setup WNS     4.9 ps, TNS       0.0 ps, hold WNS   -8.0 ps
   detailed route             0 violations

==============================================  ==================  ==================
Figure on the routed, extracted layout          r40 (2.1, final)    r46 tree, 30 rounds
==============================================  ==================  ==================
insertion at SS, FF                             309.0, 227.3 ps     315.5, 231.4 ps
skew at SS, FF                                  55.7, 47.9 ps       70.2, 59.5 ps
worst clock slew at SS, FF                      49.7, 49.6 ps       60.2, 63.6 ps
clock pins over 45 ps at SS                     3                   16
M6 and M7 share                                 91.5%               89.3%
pin access                                      539.5 um            592.3 um
runs off M6 and M7 beyond pin access            705 (320.4 um)      1,016 (441.0 um)
of them under the M9 straps                     468 (229.6 um)      694 (291.6 um)
upper nets over 5 ps from the clock stage, SS   19 of 258           16 of 273
largest difference, SS and FF                   -13.6, -8.5 ps      +27.0, +28.5 ps
static drop, worst rail (``ir`` check)          1.48% (10.4 mV)     1.21% (8.5 mV)
==============================================  ==================  ==================

The worst pin is ``clk_gate_copy_26/CLK`` on ``clk_spoke_9_net``, which the
clock stage read at 46.6 ps on its straight route and the detailed route
drew along the detour of the global route. The nets that the clock stage
routed straight and the route stage detoured (``clk_gate_copy_10_net``,
``clk_gate_copy_13_net``, ``clk_spoke_9_net``, ``clk_tap_8_net``) make the
positive differences; the trunk and the tap nets that stayed straight read
5 to 8 ps under the clock stage, on its extracted wire figures. The static
drop of the new tree passed the sign-off command's ``ir`` check (design
review, N3). The r40 column is the final layout after its ECO; this one is
the route before any ECO.

Not run: the ECO, the final stage, the sign-off command (but its ``ir``
check), the own checks, the release run and the hand-off views of release
2.2. Release 2.1 stays the signed-off block (run r40).
