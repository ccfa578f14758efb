r16: clean build of the changed flow on r11's grid
==================================================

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

=================================  ==============  ==============
Figure                             r10             r16
=================================  ==============  ==============
hold buffers at the clock stage    8,589           3,183
cells after the clock stage        75,126          69,950
setup at global route              -20.9 ps        -66.4 ps
setup, extracted route             n/a             +15.3 ps
hold, extracted route              n/a             -7.0 ps
router violations                  0               0
=================================  ==============  ==============

The ECO stage (at 0e6c3e8, before its slew margin went from 10% to 5%) ran
two rounds. The run was stopped while it wrote the GDS, and ``make signoff``
later went on in the same checkout and build folder from that point (the stamps showed every earlier stage current), through the GDS,
the views, the whole sign-off run, the clock report and the own checks.

.. code-block:: text

   routed          setup WNS   15.3 ps, TNS      0.0 ps, hold WNS   -7.0 ps, TNS   -67.2 ps, 183 slew, 0 capacitance, 0 fanout violations
   round 1: 586 cells new, resized or moved, 1046 nets touched, 92 more with a wire end on a pin at a routing cell edge
   round 1: 0 routing violations after 19 minutes
   after round 1   setup WNS   15.1 ps, TNS      0.0 ps, hold WNS    4.6 ps, TNS     0.0 ps, 2 slew, 0 capacitance, 0 fanout violations
   round 2: 16 cells new, resized or moved, 29 nets touched, 26 more with a wire end on a pin at a routing cell edge
   round 2: 0 routing violations after 18 minutes
   after round 2   setup WNS   15.4 ps, TNS      0.0 ps, hold WNS    5.1 ps, TNS     0.0 ps, 1 slew, 0 capacitance, 0 fanout violations

Sign-off
--------

``SIGNOFF FAIL``, 20 checks passed; failed: routing, lvs, parasitics, slack,
clocks, record; open: ir, electrical.

- **lvs, parasitics, slack, clocks** failed only on their pending rows, which
  nothing fails under any more: the scan_out_gated_4 open net is gone (the
  gates are placed and routed with the rest), setup is met at SS in both
  modes with the grade (+4.4 ps, where the flow read +15.4 ps), hold is met,
  and the clock pins' slew at TT is met in the command's own check.
- **routing**: 119 M6 and 16 M7 ``Metal Spacing`` violations, each between a
  net that the ECO routed and an upper clock net, such as ``_21690_`` and
  ``clk_spoke_15_net`` at (146.816, 93.408) um. The same check on the route
  before the ECO (``--only routing`` on ``10_route.odb``, its own ``--out``)
  found none. Cause: the incremental detailed route held its new wires to the
  kept 0.096 um trunk-rule wires at the default spacing, where the kit's
  table asks 0.072 um. Fix: the ECO stage routes the trunk-rule clock nets again with its own
  nets (doc/backend.rst, ECO stage); a spacing rule on the ECO's nets, tried
  first, stalled (record r18).
- **electrical**: one pin over the data slew limit, ``_65255_/B`` at 85.35 ps
  at SS (80.39 at TT), where r11 had 32 pins. It is the one pin that the
  ECO's second round left: a BUFx10 (``place28086``) drives this one OA21
  59 um away. Fix: a buffer halfway on each net that ``repair_design`` leaves
  over the limit (doc/backend.rst, ECO stage).
- **ir**: 11.80% on VDD and 11.58% on VSS at the context table, as in r11,
  since r16 has r11's grid.
- **record**: the figures differ from runs/signoff.csv, which holds r11's
  (this run was not started with ``--record``).

The own clock report on the final layout:

=====================  ========  ========  ========  ======================
Clock report           SS        TT        FF        limit
=====================  ========  ========  ========  ======================
insertion (func)       301.8 ps  246.5 ps  220.8 ps  350 ps at SS
skew (func)            55.2 ps   47.1 ps   44.2 ps   80 ps at SS
worst slew (func)      52.6 ps   52.5 ps   56.0 ps   50 ps
pins over 50 ps        12        6         8
=====================  ========  ========  ========  ======================

The slew misses are the inputs of the six clock taps (52.3 to 56.0 ps) and,
at SS and FF, a few ``u_regs.counter`` flops (up to 51.4 ps). The M6 and M7
share of the clock wire above the leaf level is 90.2% of 9,630 um (met).
The settings of commit b44e30f (a shorter last trunk leg, among others) came
after this run for the tap inputs.

The own checks stopped at the scan shift simulation: the clock stage's
ICGx5 and ICGx8DC gates had no simulation model. With models for every ICG
drive strength of the kit, the scan shift check passed on this final database
(all nine chains), run on its own after the sign-off run. The four-state reset
simulation and the cell mix did not run in this run, since ``make signoff``
stopped the own checks at the first failure; it now runs all of them.
