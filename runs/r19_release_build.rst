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
