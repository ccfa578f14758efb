r21: one clean make signoff at a single commit
==============================================

A build from a clean checkout at commit a069acb into an empty build folder,
started with ``make signoff SIGNOFF_FLAGS=--record`` and left alone to the
end: every stage from synthesis to the views, the whole sign-off run in both
modes, the clock report at every corner and mode, and the own checks. The
checkout sat beside the locked limits, so the sign-off command compared them.
At 4 threads the run took 2 hours 19 minutes.

a069acb differs from r19's flow in one place. The cut-short V8 arrays at the
macro grids' edges are removed by the grid stage right after pdngen, where
r19 removed them in the final stage (doc/physical.rst, Power grid). The
removal reads the same in both:

.. code-block:: text

   stacked top vias: 45 short V8 arrays removed

Run r20 was started from 33aa879 a few minutes earlier and stopped during
synthesis, because r21 replaced it.

Stages
------

Every stage reproduced r19. The placement summary, the clock stage's log
(2,563 hold buffers, 69,264 cells), the route (no overflow, eight detailed
iterations from 29,051 to 0 violations) and both ECO rounds are equal line
for line, and so are the final summary and the layout picture:

.. code-block:: text

   detailed route, extracted  setup WNS     9.5 ps, TNS       0.0 ps, hold WNS   -3.1 ps
   round 1: 310 cells new, resized or moved, 573 nets touched, 76 more with a wire end on a pin at a routing cell edge, 212 trunk-rule clock nets
   round 1: 0 routing violations after 19 minutes
   after round 1   setup WNS    9.3 ps, TNS      0.0 ps, hold WNS   -1.5 ps, TNS    -1.5 ps, 4 slew, 0 capacitance, 0 fanout violations
   round 2: 75 cells new, resized or moved, 148 nets touched, 26 more with a wire end on a pin at a routing cell edge, 212 trunk-rule clock nets
   round 2: 0 routing violations after 25 minutes
   after round 2   setup WNS    5.9 ps, TNS      0.0 ps, hold WNS    3.5 ps, TNS     0.0 ps, 0 slew, 0 capacitance, 0 fanout violations

The route stage's extracted report now reads the constraints after the SPEF
(+9.5 ps, the figure that the ECO stage starts from), where r19's route
stage, with the older script, read +22.8 ps.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 332 s
   PASS  drc          3 of 3 items passed, 738 s
   PASS  routing      6 of 6 items passed, 891 s
   PASS  ir           2 of 2 items passed, 897 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal r19's in every one of the 18 rows of
runs/signoff.csv:

==============================  ===================================
Figure (sign-off)               r21
==============================  ===================================
setup, worst of both modes      +6.8 ps (functional mode, SS)
hold, worst                     +3.9 ps (FF)
static IR drop                  1.49%, 10.5 mV
DRC                             0 in the sampled windows
router violations               0
placed cells                    69,885, 10,431.8 um2, 60.3%
power at the workload           70.9 mW (43.8 mW in the macros)
mutants caught                  90% of 30, 95% of 20 in control logic
==============================  ===================================

The clock report passed at every corner in both modes: insertion 300.8,
246.5 and 220.0 ps (functional mode at SS, TT and FF), skew 46.6 ps at SS,
worst slew 43.0 ps, and 91.2% of 9,126 um of clock wire above the leaf
level on M6 and M7. The own checks passed: the scan shift simulation
through all nine chains (0 mismatches), the four-state reset simulation
(18 control outputs over 600 cycles, 0 unknown) and the cell mix (1.8%
SLVT).

This run's testbench is that of a069acb. The scattered-tag step of the
``tags`` run came later and was judged in the release run below.

The final netlist equals r19's byte for byte, and the DEF and SPEF differ
from r19's only in their date lines.

Hand-off and release
--------------------

``make handoff`` built every view into ``build/wcc/handoff/`` and read each
back with its pins matching the ports. On the SS Liberty view the clock tree
path arcs of ``clk`` read 197.5 to 287.8 ps on the rising edge and 217.8 to
315.3 ps on the falling edge. ``report_clock_latency`` on the final database
with the SS libraries, the SDC's derates and the view's constraints read
198.0 to 286.9 ps and 218.4 to 313.9 ps, so the view is within 1.5 ps.

The release run of the sign-off command judged r21's build from the
checkout at commit 5cbc316, whose testbench adds the scattered-tag step of
the ``tags`` run (``signoff run signoff/wcc.toml --release`` with ``work``
and ``final`` pointing at this build, its own ``--out``, the pending list
empty):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  slack        42 of 42 items passed, 337 s
   PASS  mutants      2 of 2 items passed, 819 s
   PASS  ir           2 of 2 items passed, 905 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants check caught 93.3% of the 30 mutants over all modules (r21's own
run: 90%) and 95% of the 20 in control logic. The three survivors are those
that doc/verification.rst lists as unreachable from the ports. This is
release 1.1 (README, Release 1.1).
