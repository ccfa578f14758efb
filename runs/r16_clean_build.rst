r16: clean build of the changed flow, to detailed routing
=========================================================

A build from a clean checkout at commit 0e6c3e8 into an empty build folder,
started with ``make signoff SIGNOFF_FLAGS=--record``: the flow of r14 with
the grid back at r11's (M8 straps every 10.8 um). Placement, the clock tree
and the restitched chains came out exactly as in r14, since the grid does
not enter placement.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3183 hold buffers.
   global route               setup WNS   -66.4 ps, TNS   -3532.8 ps, hold WNS   -2.1 ps
   global route, repaired     setup WNS    10.1 ps, TNS       0.0 ps, hold WNS   -2.1 ps
   detailed route, extracted  setup WNS    15.3 ps, TNS       0.0 ps, hold WNS   -7.0 ps
   detailed route             0 violations

Global routing again took the trunk rule off some clock nets to remove
overflow (8 nets, ``GRT-0273``). Detailed routing converged in eight
iterations (29,263, 5,271, 4,573, 296, 43, 2, 2, 0 violations), where r14
on the dense grid stalled at 6,266. This confirms that the dense grid, not
the clock tree or the restitch, stalled r14.

==============================  ==============  ==============
Figure                          r10             r16
==============================  ==============  ==============
hold buffers at the clock stage 8,589           3,183
cells after the clock stage     75,126          69,950
setup at global route           -20.9 ps        -66.4 ps
setup, extracted route          n/a             +15.3 ps
hold, extracted route           n/a             -7.0 ps
router violations               0               0
==============================  ==============  ==============

The ECO stage (at 0e6c3e8, before its slew margin went from 10% to 5%)
finished its first round and was in its second when the time for this
landing ran out:

.. code-block:: text

   routed          setup WNS   15.3 ps, TNS      0.0 ps, hold WNS   -7.0 ps, TNS   -67.2 ps, 183 slew, 0 capacitance, 0 fanout violations
   round 1: 586 cells new, resized or moved, 1046 nets touched, 92 more with a wire end on a pin at a routing cell edge
   round 1: 0 routing violations after 19 minutes
   after round 1   setup WNS   15.1 ps, TNS      0.0 ps, hold WNS    4.6 ps, TNS     0.0 ps, 2 slew, 0 capacitance, 0 fanout violations
   round 2: 16 cells new, resized or moved, 29 nets touched, 26 more with a wire end on a pin at a routing cell edge

The run therefore has no final database, no sign-off verdict, no clock report
and no own checks, and every figure above is the flow's own. The 8 clock nets
that lost the trunk rule in global routing were not checked against the
clock-layer target.
