r10: first full pass to GDS and the whole sign-off run
======================================================

A clean ``make WORK=build/r10 final gds views`` from synthesis, at commit
481757b for every stage up to routing and c598d98 for the ECO stage and after (the
ECO changes came while the route ran; nothing before the ECO depends on
them), then ``make signoff WORK=build/r10 SIGNOFF_FLAGS=--record``.

The grid is the corrected one of run r09: rail stacks two cuts wide, and M8
straps 0.16 um wide on rails of their own net. Placement and the tree are
the same as in r09, cell for cell.

Stages
------

.. code-block:: text

   8_place       setup WNS -37.5 ps, TNS -4,945.5 ps (ideal clocks), 65,951 cells
   9_cts         8,589 hold buffers; setup +6.03 ps, hold +4.73 ps, 75,118 cells
   global route  no overflow (M2 39.6%, M3 29.7%, M6 16.3%)
                 setup WNS -20.9 ps, TNS -2,005.3 ps, +10.2 ps after repair
   detailed      31,083  5,686  4,817  309  109  88  13 ... 0 violations (12 iterations)
   route, extracted   setup WNS 15.8 ps, hold WNS -13.8 ps, 221 slew, cap and fanout violations
   ECO           18 dead buffers and ties removed, 9 scan_out gates
                 [INFO RSZ-0038] Inserted 240 buffers in 180 nets.
                 [INFO RSZ-0032] Inserted 1047 hold buffers.
                 1,308 cells new, resized or moved; all 76,061 signal wires routed again
                 from the guides, 0 violations after 17 iterations (28 minutes)
                 after ECO   setup WNS 1.0 ps, hold WNS 1.4 ps, 22 slew, cap and fanout violations
   11_final      setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 1.4 ps
                 76,854 cells, 10,909.3 um2 without fill and taps

A trial of the sign-off command on ``10_route.odb`` before the ECO found no
short and a clean grid, so the M8 fix of r09 holds. It also found the faults
that the whole run below repeats on the final database.

Sign-off
--------

The whole run's verdict and items are in the README and in
signoff/pending, which lists every miss with its figure.
