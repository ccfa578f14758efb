r33: release 2.0 with fewer gate copies and the tree buffers under the straps
=============================================================================

A clean ``make signoff SIGNOFF_FLAGS=--record`` of commit e7452dc, from a
checkout into an empty build folder, started at 03:50 UTC at 4 threads (8 in
the detailed routes). It builds r32's RTL and placement with the clock tree
changes that r32's misses called for: a gate is copied only where its region
buffers lie more than 100 um apart, and each tap, spoke, feed and region
buffer stands between the VSS and VDD straps of the nearest M9 pair.

The run's sign-off command gave SIGNOFF PASS, and its figures are in
runs/signoff.csv (written with ``--record``). The clock report of ``make
signoff`` then passed at SS, TT and FF in both modes (90.3% on M6 and M7).
Its own checks passed when they were run again on its build (Own checks and
hand-off, below).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1199 s
   PASS  clocks       16 of 16 items passed, 1318 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tree had 6 gate copies, 22 spokes and 6 tap buffers (r32: 20, 29 and 8),
and 88 buffers moved under a strap pair. The flow's figures:

.. code-block:: text

   after round 2   setup WNS   14.4 ps, TNS      0.0 ps, hold WNS    3.6 ps, TNS     0.0 ps, 0 slew, 0 capacitance, 0 fanout violations
   stage         final (11_final.odb), extracted
   setup WNS     14.4 ps
   hold WNS      3.6 ps

The clock report, run on the final database in the functional mode at SS
and FF (``scripts/clock_report.tcl``, its own output folder):

.. code-block:: text

   insertion    312.9 ps, limit 350 ps, met
   skew          56.3 ps, limit 80 ps, met
   worst slew    46.4 ps at clk_branch_13/A, limit 50 ps, met
   M6 and M7 share: 90.3% of 10262.5 um, limit 90%, met
   PASSED (SS)
   worst slew    45.9 ps at clk_spoke_21/A, limit 50 ps, met
   PASSED (FF)

Both clock misses of r32 are cleared at these two corners: the worst slew at
FF falls from 51.3 ps to 45.9 ps, and the share on M6 and M7 rises from
89.4% to 90.3%, just over the limit. TT and the shift mode were not run
here, and ``make signoff``'s own clock report then passed at every corner
in both modes.

The sign-off command's ``ir`` check alone on the same database
(``signoff run signoff/wcc.toml --only ir``, its own ``--out``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 616 s
   Worstcase IR drop: 1.18e-02 V    Percentage drop  : 1.69 %   (VDD)
   Worstcase IR drop: 9.95e-03 V    Percentage drop  : 1.42 %   (VSS)

The VDD drop falls from r32's 2.07% (14.5 mV) to 1.69% (11.8 mV), against
the 2% limit and the plan's estimate of about 1.6%. So all three of r32's
misses are cleared on r33's final database, by these partial checks.

Own checks and hand-off
-----------------------

The run was stopped from outside during the scan shift simulation of its
own checks, after the sign-off command and the clock report had finished.
The own checks were then run again on its build (``make -k own-checks
spare-fault-check CHECK_DESIGN=build/wcc/11_final.odb``), and every one
passed:

.. code-block:: text

   scan shift: pass
   xcheck: pass
   cell mix: pass, SLVT is 1.8% of standard cells (limit 25%)
   check_floorplan: 77 passed, 0 failed
   stream bench: pass, 5 runs
   spare-fault-check: pass, the copy with spare_22_nand2x1_0 wired fails the placement check

``make handoff`` on the same build wrote every view and read each one back
with its pins matching the ports. Since the run itself did not end, release
2.0 was signed off from run r34, a clean build at a later commit.
