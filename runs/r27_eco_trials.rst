r27: ECO trials on release 1.2's database
=========================================

The metal-only ECO of the refill read repeat (``eco/refill_repeat.tcl``)
was brought up on r25's final database, the release 1.2 layout, one trial at
a time. Each trial read the database, found the refill registers and nets by
query, wired the spares and routed the touched nets. The queries and the
spare choice were right from the first trial. What changed from trial to
trial was the routing and one slew fix.

Trials
------

==========  ================================================  ==========================================
Trial       Change                                            Result
==========  ================================================  ==========================================
a           first run                                         stopped at the detailed route, DRT-0509
b           layers given by ``set_routing_layers`` only       stopped at the detailed route, DRT-0415
c           detailed router back on M2 to M7                  routed, 0 violations, database not written
d           the same, run again                               routed, 0 violations; sign-off FAIL
e           spare buffer on ``repeat``; clock layers kept     routed, 0 violations; sign-off FAIL
f           wires of the kept rule nets put back              routed, 0 violations; 212 of 212 put back
g           trunk layers without global-route capacity        routed, 0 violations; 40 nets changed
==========  ================================================  ==========================================

In trial a the detailed router refused its own layer options:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

With M2 to M5 given to ``set_routing_layers`` for both the global and the
detailed route (trial b), the detailed router stopped on a kept wire of a
net that the ECO did not touch:

.. code-block:: text

   [ERROR DRT-0415] Net apb_paddr[10] already has routes.

That net's port is on M7 at the south edge, and its wire comes down through
M6, above the router's top layer. The script now gives the global route M2 to M5 for the ECO's
guides, and the detailed route the route stage's M2 to M7. Trial c routed
with 0 violations, then stopped at its last line with a Tcl error, before
the database was written. The script had been edited while the run was
reading it, so trial d ran it again unchanged.

Trial d and its sign-off
------------------------

Trial d wired 16 spares, routed 39 nets again (8 of them spare tie nets)
and ended with 0 routing violations after 13 minutes of detailed routing at
8 threads. The finish stage of release 1.2 placed 0 filler cells, as no
site had come free. The sign-off command on that layout, with release 1.2's
final database as the frozen start, gave:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 230 s
           fail slew/func/SS: 6 pins over; worst spare_34_ao22x1_1/B1 0.1512 ns (at most 0.08), spare_23_ao22x1_0/B1 0.1502 ns (at most 0.08)
   PASS  frozen       8 of 8 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 982 s
   PASS  rtl          6 of 6 items passed, 979 s
   PASS  gatesim      24 of 24 items passed, 822 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 171 (at most 40)
   SIGNOFF FAIL wcc-eco (not signed off): 27 passed; failed: electrical, goals, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, among them slack (setup +10.7 ps, hold +3.5 ps),
clocks, drc, lvs, routing and ir. The record check failed only because
``runs/signoff.csv`` had no row for ``wcc-eco`` yet.

The six slew violations are all on one net, ``repeat``, which the NOR2x1 of
cluster 23 drove to four gates in its own cluster and to the ``arvalid``
AO22 of cluster 34, 60 um further north. A spare BUFx2 of cluster 23 now
drives that far load, which adds one net and one spare.

The 171 rerouted nets were mostly clock nets. A comparison of the two DEF
files showed ``clk``, the trunk nets (``clk_branch_*``) and the gated clock
nets with changed wires, beside the 39 nets of the ECO. We first took the
cause to be the global route, which the script had given M2 to M5 for clock
nets as well as for signal nets, so trial e kept the trunk's layers for
clock nets. Trial e changed the same 212 nets.

A closer look at trial e's DEF showed that the shapes of those 212 nets had
not moved. Only the ``TAPER`` mark was gone from their pin stubs and vias:
the wire now carried the trunk rule on segments that had been routed at the
default width. Of all nets of the design, exactly the 40 nets of the ECO
differ in shape from r25's DEF. An incremental global route alone, run on
r25's database, left the rule marks as they were, so the detailed router
writes them. The 212 nets are the clock nets of the trunk rule.

Trial f keeps the wire of every untouched net with a non-default rule in a
spare wire object of the block before the detailed route, and puts it back
after the route wherever the router left the shapes the same.

Trials e to g
-------------

Trial e's sign-off passed the electrical check, so the buffer cleared the
slew, but failed two others:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1147 s
           fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: clk_branch_14_net and eco_repeat_north at 42.185 84.448 um, clk_branch_14_net and eco_repeat_north at 44.087 84.640 um
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 172 (at most 40)

The new net from the buffer to ``arvalid`` had one global-route guide on M6
and five wire paths there, beside a trunk wire. That is the spacing fault of
run r16: the incremental detailed route holds new wires to the default
spacing from a kept wide wire. Narrowing the layers to M2 to M5 had not
kept the guide off M6.

Trial f put the 212 rule wires back and changed nothing else. Its log reads
``212 of 212 kept rule nets put back as they were, 0 moved by the router``.
Its repeat net still ran on M6, so it was not signed off.

Trial g gives M6 and M7 no global-route capacity for the ECO's nets and
leaves the routing layers as the route stage's. The repeat net's guides and
wires now stay on M1 to M5. The DEF of the final database differs from
r25's in exactly the 40 nets of the ECO, and in no other net.

The sign-off command on trial g, with only the checks that trials d and e
had failed or that the routing could move:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 211 s
   PASS  slack        42 of 42 items passed, 211 s
   PASS  routing      6 of 6 items passed, 340 s
   PASS  clocks       16 of 16 items passed, 687 s

Its figures give ``nets_rerouted`` 40, ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, setup +10.7 ps and hold +3.5 ps.
The goals check itself ended in an error there, because ``--only`` left out
the bench and size figures that two of the specification's goals need. The
clock report passed at every corner and mode (91.2% of the clock wire on M6
and M7), the placement check with the used-spare list passed its 82 checks
and the scan shift simulation passed on all nine chains. Trial g's script
is the one that the clean run r28 uses.

================================  =================  ================  ================
Figure                            r25 (release 1.2)  trial d           trial g
================================  =================  ================  ================
spares in use                     0                  16                17
nets changed against r25          0                  251 in the DEF    40
sign-off slew violations          0                  6 pins            0
setup, worst (SS)                 +11.0 ps           +10.7 ps          +10.7 ps
hold, worst (FF)                  +3.5 ps            +3.5 ps           +3.5 ps
route check                       clean              clean             clean
================================  =================  ================  ================
