r19: build on the grid as built (M9 straps every 10.8 um)
=========================================================

A build at commit e67e8af (r18's flow with the M9 straps every 10.8 um, grid
trial e), started with ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout. Its build folder began with r18's synthesis, scan, floorplan,
macro and pin stages copied in, whose inputs that commit does not change,
so the stamps kept them and the run started at the grid stage.

The route stage ran with ``flow/route.tcl`` as at fa54320. The ECO stage and
everything after it ran at commit dd628c5, whose ``flow/route.tcl`` differs
only in reading the constraints again before the extracted report that
closes the stage; the checkout kept the route stage's own script, so that
its stamp stays current. The ECO stage was stopped once in its first round
and started again from the route.

Clock stage and route
---------------------

.. code-block:: text

   [INFO RSZ-0032] Inserted 2563 hold buffers.
   Total cells:                   69264
   Total          4661635        929924           19.95%             0 /  0 /  0
   global route               setup WNS   -25.1 ps, TNS   -2909.4 ps, hold WNS   -4.4 ps
   global route, repaired     setup WNS    10.0 ps, TNS       0.0 ps, hold WNS   -4.4 ps
   detailed route, extracted  setup WNS    22.8 ps, TNS       0.0 ps, hold WNS  -13.6 ps
   detailed route             0 violations

Global routing had no overflow (4 nets lost the trunk rule, ``GRT-0273``),
and detailed routing converged in eight iterations (29,051, 5,281, 4,270,
166, 9, 7, 7, 0). The setup figure of the extracted route still has the
constraints read before the extraction (see above).

The own clock report on the extracted route met every target at every
corner and in both modes, and the clock wire's M6/M7 share is back above the
limit (r18: 86.8%):

==================  ========  ========  ========  ==============
func / shift        SS        TT        FF        limit
==================  ========  ========  ========  ==============
insertion           300.6 ps  246.1 ps  219.4 ps  350 ps at SS
skew (func)         49.1 ps   43.7 ps   41.3 ps   80 ps at SS
skew (shift)        33.2 ps   31.5 ps   31.2 ps
worst slew          45.8 ps   44.3 ps   45.8 ps   50 ps
==================  ========  ========  ========  ==============

.. code-block:: text

   M4          457.4    5.0%
   M5          245.7    2.7%
   M6         4311.8   47.2%
   M7         3939.3   43.1%

   M6 and M7 share: 90.4% of 9132.1 um, limit 90%, met

ECO stage
---------

The ECO stage read its constraints again on the route's extraction, so its
first figure is the one that sign-off sees at the ports (+9.5 ps, where the
route stage's report, with the constraints read before the extraction, said
+22.8 ps):

.. code-block:: text

   routed          setup WNS    9.5 ps, TNS      0.0 ps, hold WNS   -3.1 ps, TNS   -11.9 ps, 203 slew, 0 capacitance, 0 fanout violations
   round 1: 310 cells new, resized or moved, 573 nets touched, 76 more with a wire end on a pin at a routing cell edge, 212 trunk-rule clock nets
   round 1: 0 routing violations after 20 minutes
   after round 1   setup WNS    9.3 ps, TNS      0.0 ps, hold WNS   -1.5 ps, TNS    -1.5 ps, 4 slew, 0 capacitance, 0 fanout violations
   round 2: 75 cells new, resized or moved, 148 nets touched, 26 more with a wire end on a pin at a routing cell edge, 212 trunk-rule clock nets
   round 2: 0 routing violations after 24 minutes
   after round 2   setup WNS    5.9 ps, TNS      0.0 ps, hold WNS    3.5 ps, TNS     0.0 ps, 0 slew, 0 capacitance, 0 fanout violations
   stacked top vias: 45 short V8 arrays removed

Both rounds' detailed routes converged (4,192, 380, 243, 5, 2, 2, 0 and
2,650, 243, 94, 2, 2, 0 violations). The final stage removed 45 V8 arrays
cut short at the macro grids' edges (doc/physical.rst, Power grid).

Sign-off
--------

``make signoff``: ``SIGNOFF FAIL``, 25 checks passed; failed: ir, slack;
not applicable: lock (no lock folder beside this checkout), frozen, antenna,
rebuilt, levels, faults, record (written with ``--record``). Both failures
were the pending rows of run r17, which nothing failed under any more:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 290 s
           fail pending/setup/*/SS: nothing fails under the pending row wcc:slack:setup/*/SS: remove the row
   FAIL  ir           2 of 3 items passed, 860 s
           fail pending/drop/*: nothing fails under the pending row wcc:ir:drop/*: remove the row

==============================  ===================================
Figure (sign-off)               r19
==============================  ===================================
setup, worst of both modes      +6.8 ps (functional mode, SS)
hold, worst                     +3.9 ps (FF)
static IR drop                  1.49%, 10.5 mV
DRC                             0 in 66 of 330 windows
router violations               0
placed cells                    69,885, 10,431.8 um2, 60.3%
power at the workload           70.9 mW (43.8 mW in the macros)
==============================  ===================================

The own clock report on the final layout met every target at every corner
and in both modes:

==================  ========  ========  ========  ==============
func / shift        SS        TT        FF        limit
==================  ========  ========  ========  ==============
insertion (func)    300.8 ps  246.5 ps  220.0 ps  350 ps at SS
insertion (shift)   298.9 ps  245.3 ps  219.0 ps
skew (func)         46.6 ps   41.3 ps   40.2 ps   80 ps at SS
skew (shift)        33.8 ps   32.1 ps   31.7 ps
worst slew          43.0 ps   41.2 ps   42.8 ps   50 ps
==================  ========  ========  ========  ==============

The ECO's reroute of the trunk nets raised the M6 and M7 share from 90.4% on
the route to 91.2% of 9,126 um. The own checks passed: the scan shift
simulation through all nine chains (0 mismatches; chain 8, 80 flops, 4,359
bits compared), the four-state reset simulation (18 control outputs over 600
cycles, 0 unknown), and the cell mix (1.8% SLVT).

Hand-off and release
--------------------

``make handoff`` built every view into ``build/wcc/handoff/`` and read each
back: the database, LEF, both netlists, GDS and the SS, TT and FF Liberty
views, each with its pins matching the ports.

The release run of the sign-off command then judged the same build from the
repository's checkout at commit f9a98b8 (``signoff run signoff/wcc.toml
--release`` with ``work`` and ``final`` pointing at this build, its own
``--out``), with the pending list empty and runs/signoff.csv holding this
run's recorded figures. It compared the locked files too:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 23 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 31 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  crossings    6 of 6 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 261 s
   PASS  electrical   13 of 13 items passed, 261 s
   PASS  slack        42 of 42 items passed, 263 s
   PASS  corners      11 of 11 items passed, 263 s
   PASS  power        4 of 4 items passed, 341 s
   PASS  gatesim      22 of 22 items passed, 482 s
   PASS  macros       19 of 19 items passed, 501 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  constrained  19 of 19 items passed, 758 s
   PASS  exceptions   3 of 3 items passed, 758 s
   PASS  clocks       16 of 16 items passed, 758 s
   PASS  sdc          23 of 23 items passed, 760 s
   PASS  routing      6 of 6 items passed, 776 s
   PASS  rtl          6 of 6 items passed, 780 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 838 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.0 (README, Release 1.0).
