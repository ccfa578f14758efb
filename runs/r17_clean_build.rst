r17: clean build with the clock tree of commit b44e30f, on r11's grid
=====================================================================

A build from a clean checkout at commit fb16155 into an empty build folder,
started with ``make signoff SIGNOFF_FLAGS=--record``: the clock tree as
committed in b44e30f (tap fanout 4, a shorter last trunk leg, crowded leaves
in the parity channel, leaves split on a global route at 38 ps, ICGx5 and
ICGx8DC gates) on r11's grid (M9 and M8 straps every 10.8 um).

The run was stopped at the start of its ECO stage, once r16's sign-off run
had shown that the ECO's incremental route breaks the spacing to the trunk
wires. It went on in the same build folder from a branch of fb16155 with the
later fixes of the ECO stage and of the own checks only (commits 6158a14,
c5f6cec, 10ad3e6 and fa54320 picked onto it); the stamps kept every stage up
to the route, whose inputs those commits do not change.

Clock stage and route
---------------------

.. code-block:: text

   12 leaves split after the global route
   212 clock nets above the leaf level take the trunk rule, 639 leaf nets keep the default rule
   627 leaves, 625 shift pairs cross from one leaf to another
   [INFO RSZ-0032] Inserted 2561 hold buffers.
   Total cells:                   69258
   global route               setup WNS   -27.0 ps, TNS   -2973.4 ps, hold WNS   -4.3 ps
   global route, repaired     setup WNS    12.0 ps, TNS       0.0 ps, hold WNS   -4.3 ps
   detailed route, extracted  setup WNS    27.5 ps, TNS       0.0 ps, hold WNS  -14.1 ps
   detailed route             0 violations

Global routing had no overflow and took the trunk rule off 5 clock nets
(``GRT-0273``). Detailed routing converged in eight iterations (29,033,
5,256, 4,289, 211, 8, 1, 1, 0 violations).

The own clock report on the extracted route (``make clock-report`` with
``CLOCK_DB`` and ``CLOCK_SPEF`` set to the route's database and extraction)
met every target at every corner and in both modes:

==================  ========  ========  ========  ==============
func / shift        SS        TT        FF        limit
==================  ========  ========  ========  ==============
insertion           295.3 ps  242.0 ps  216.1 ps  350 ps at SS
skew (func)         47.2 ps   42.7 ps   41.2 ps   80 ps at SS
skew (shift)        32.2 ps   30.8 ps   31.2 ps
worst slew          48.8 ps   46.2 ps   47.0 ps   50 ps
==================  ========  ========  ========  ==============

The worst slew is at ``u_regs.counter[2][16]``, and the M6 and M7 share of
the clock wire above the leaf level is 90.8% of 9,102.5 um. Against r16
(earlier settings), the tap inputs went from 52.6 to below 48.8 ps and the
insertion from 301.8 to 295.3 ps.

ECO stage
---------

.. code-block:: text

   routed          setup WNS   27.5 ps, TNS      0.0 ps, hold WNS  -14.1 ps, TNS -1213.5 ps, 144 slew, 0 capacitance, 0 fanout violations
   round 1: 680 cells new, resized or moved, 1319 nets touched, 82 more with a wire end on a pin at a routing cell edge, 212 trunk-rule clock nets
   round 1: 0 routing violations after 22 minutes
   after round 1   setup WNS   16.0 ps, TNS      0.0 ps, hold WNS    1.2 ps, TNS     0.0 ps, 0 slew, 0 capacitance, 0 fanout violations

One round left nothing to repair. Detailed routing of the round converged in
seven iterations (3,930, 517, 350, 13, 2, 2, 0 violations).
