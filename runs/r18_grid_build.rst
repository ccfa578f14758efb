r18: clean build on the new grid (M9 straps every 5.4 um)
=========================================================

A build from a clean checkout at commit 08a2ff7 into an empty build folder,
started with ``make signoff SIGNOFF_FLAGS=--record``: r17's flow with the
grid of grid trial d (doc/physical.rst, Power grid): M9 straps every 5.4 um
at an offset of 0.94 um, M8 straps every 2.16 um, and continuous M6 and M7
straps over every macro with via arrays at each crossing. Like r17, it was
stopped at the start of its ECO stage and went on from commit fa54320, which
changes only the ECO stage, the own checks and documents; the stamps kept
every stage up to the route.

Grid trials
-----------

The grid was chosen from five trials on run r16's final database, each with
its supply grid rebuilt by ``scripts/grid_trial.tcl`` and judged by the
sign-off command's ``ir`` check alone (``--only ir`` with its own ``--out``);
the signal wires were not routed against the trial grids. The table of
trials a to d is in doc/physical.rst.

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 8.26e-02 V
   Percentage drop  : 11.80 %          (r16's own grid)
   Percentage drop  : 0.96 %           (trial d, VDD; VSS 1.02 %)

Clock stage and route
---------------------

.. code-block:: text

   14 leaves split after the global route
   629 leaves, 627 shift pairs cross from one leaf to another
   [INFO RSZ-0032] Inserted 2564 hold buffers.
   Total cells:                   69263
   Total          4580671        932411           20.36%             0 /  0 /  0
   global route               setup WNS   -26.9 ps, TNS   -3071.0 ps, hold WNS   -4.4 ps
   global route, repaired     setup WNS     9.5 ps, TNS       0.0 ps, hold WNS   -4.4 ps
   detailed route, extracted  setup WNS    11.5 ps, TNS       0.0 ps, hold WNS  -18.8 ps
   detailed route             0 violations

The grid's stacks and straps took 2.8% of the global-routing resource
(4,580,671 against r17's 4,711,308), and global routing had no overflow.
Detailed routing converged in eight iterations (32,357, 7,345, 5,868, 311,
8, 6, 6, 0 violations), with more M3 shorts in the early iterations than
r17 (1,004 against 568 in the third), where the rail stacks under the
doubled M9 straps stand.

The own clock report on the extracted route met insertion (308.9 ps at SS),
skew (50.9 ps) and slew (48.9 ps at SS, 46.6 ps at TT, 48.8 ps at FF) in the
functional mode, but the clock-layer share fell to 86.8% of 9,250 um, against
90% and r17's 90.8% on the same tree:

.. code-block:: text

   layer          um   share
   M2           69.4    0.8%
   M3          135.4    1.5%
   M4          666.8    7.2%
   M5          353.6    3.8%
   M6         4123.9   44.6%
   M7         3901.3   42.2%

   M6 and M7 share: 86.8% of 9250.4 um, limit 90%, MISSED

Of the trunk-rule wire on M4 and M5, 976 um lies outside the macros and
their halos (r17: 643 um), and 45 um over the parity macros (r17: 15 um). The
cause is the rail stacks under the M9 straps, twice as many as in r17, whose
pads on M6 and M7 block the three tracks that a trunk wire needs near the
clock buffers, so that global routing takes those connections down to M4 and
M5. The M9 pitch goes back to 10.8 um in run r19.

ECO stage
---------

.. code-block:: text

   routed          setup WNS   11.5 ps, TNS      0.0 ps, hold WNS  -18.8 ps, TNS -3171.7 ps, 232 slew, 0 capacitance, 0 fanout violations
   round 1: 968 cells new, resized or moved, 1873 nets touched, 76 more with a wire end on a pin at a routing cell edge, 212 trunk-rule clock nets
   round 1: 0 routing violations after 21 minutes
   after round 1   setup WNS   11.6 ps, TNS      0.0 ps, hold WNS   -0.7 ps, TNS    -0.7 ps, 2 slew, 0 capacitance, 0 fanout violations
   round 2: 33 cells new, resized or moved, 63 nets touched, 26 more with a wire end on a pin at a routing cell edge, 212 trunk-rule clock nets

Before this ECO stage, a trial of the ECO on r16's route in a work folder of
its own gave the nets that the ECO routes a spacing rule of their own
(``eco_spacing``: default width, 0.072 um spacing on M6 and M7). Its detailed
route stalled at 19 to 23 violations of that rule on M6 and M7 (metal
spacing, rect-only, shorts) from its sixth iteration on, and the trial was
stopped; the ECO stage now routes the 212 trunk-rule clock nets again with
its own nets instead, which converged to 0 in seven iterations here.

.. code-block:: text

   round 2: 0 routing violations after 19 minutes
   after round 2   setup WNS   11.5 ps, TNS      0.0 ps, hold WNS    4.5 ps, TNS     0.0 ps, 0 slew, 0 capacitance, 0 fanout violations

Sign-off
--------

``SIGNOFF FAIL``, 19 checks passed; failed: routing, ir, drc, lvs,
parasitics, clocks, electrical; open: slack. Routing, ir, lvs, parasitics,
clocks and electrical failed only on pending rows that nothing fails under
any more (the pending list was still r11's): the static IR drop is within
2% on both rails (1.02% on VSS), the data slew limit is met, and the route
check finds no violation after the ECO's trunk reroute.

- **drc**: 36 markers of V8.S.1-2 (57 nm between V8 cuts) at (150.47,
  103.41) um and 12 of V8.W.1 (a V8 cut of no legal width) at (20.91,
  40.75) um, in the sampled windows. Both lie where an M9 strap crosses a
  macro grid's edge (the halos of the parity macro p_odd and of the second
  completion map bank): the rail ending there under the strap keeps a stack
  whose V8 array is cut short at the edge (0.776 um of the 1.6 um crossing)
  inside the crossing's own array. The final stage now removes such arrays
  (101 on this database); the same check on a copy of this final database
  with them removed, and its GDS written again, passed (``--only drc``, its
  own ``--out``, 66 of 330 windows).
- **slack**: setup -6.2 ps at SS from ``par_p_ready`` to ``par_p_data[63]``,
  5 endpoints, where the flow read +11.5 ps: the ECO stage still read its
  constraints before the extraction (fixed in bd3f8a2, after this ECO).

The own checks passed (scan shift through all nine chains, the four-state
reset simulation, the cell mix with 1.8% SLVT). The clock report met
insertion (305.0 ps), skew (48.8 ps) and slew (46.9 ps) at SS, and every
corner and mode, except the clock-layer share, which the ECO's trunk reroute
raised from 86.8% to 89.7% of 9,256 um, still under 90%.
