r44: the first detailed route of the tree round the parity block
================================================================

Trial t8's clock stage on release 2.1's placement (run r43) went through the
route stage at 4 threads, with 30 rounds of the global route's overflow
removal, as an early check of the route and ECO scripts before a build. The
ECO stage was stopped after it started, so the figures below are those of the
routed and extracted database (``10_route.odb``), read by the clock report
against the clock stage's own figures.

.. code-block:: text

   global route               setup WNS   -20.5 ps, TNS    -249.9 ps, hold WNS   -4.7 ps
   global route, repaired     setup WNS     9.6 ps, TNS       0.0 ps, hold WNS   -4.7 ps
   detailed route, extracted  setup WNS     9.4 ps, TNS       0.0 ps, hold WNS   -6.7 ps
   detailed route             0 violations

The global route kept the trunk rule on every net (no GRT-0273), and the
detailed route converged without violations. The clock report at SS:

.. code-block:: text

   insertion    314.6 ps, limit 350 ps, met
   skew          69.0 ps, limit 80 ps, met
   worst slew    61.3 ps at clk_gate_copy_26/CLK, limit 50 ps, bar 45 ps, MISSED at 14 pins
   upper nets  273, largest difference from the clock stage +17.0 ps on clk_gate_copy_13_net, limit 5 ps, MISSED on 18 nets
   M2           50.6    0.5%
   M3          170.1    1.8%
   M4          499.1    5.2%
   M5          268.9    2.8%
   M6         4515.5   47.1%
   M7         4088.7   42.6%
   pin access      573.2 um on M1 to M5, within 1.0 um of a pin of the net
   runs off        415.5 um on M1 to M5 beyond pin access, 980 runs on 157 nets
                   292.1 um of them in 692 runs under the M9 straps
   M6 and M7 share: 89.7% of 9592.8 um, 95.4% without pin access, limit 92%, MISSED

No run off M6 and M7 is longer than 6.1 um, where release 2.1 had 25 um runs
over the P odd macro (run r41): the tree stays off the block. But 692 of its
980 runs lie under the M9 straps, where no M6 track clears the rails' stacks
of both supplies, and the lanes along the block's edges cross a strap pair
every 10.8 um.

The slowest nets are those that the global route had detoured. With 30
rounds the router cleared the clock stage's overflow by moving the trunk
nets along the block's north edge: ``clk_spoke_9_net``, 48.3 um between its
pins, took 115.7 um of M6 and M7 guides, and ``clk_gate_copy_13_net`` 116.8
um for 57.5 um. They read 61.3 and 52.2 ps here, against 44.6 and 35.2 ps
on the clock stage's route, and the tap nets to the far corners 48 to 55 ps.
A report of the clock-stage database with the route at 11, 12, 15, 20 and 30
rounds gave the same detours every time, and at 10 rounds none, with the
rule taken off one net, and at 8 rounds off eight (run r43). The flow went
back to 10 rounds, which leaves the route stage to stop if the rule is
taken off a net.

Not run: the ECO, the final stage and the sign-off command on this layout.
