r09: first routed database
==========================

``make final gds views`` in ``build/wcc``, from the grid stage on. The grid
and clock stages are those of commit a9ea2a8 (two-cut rail stacks, 1.6 um M8
straps, branch splits); the ECO stage was changed twice while the run stood
at it (see below).

Placement and clock tree
------------------------

.. code-block:: text

   8_place      setup WNS -37.5 ps, TNS -4,945.5 ps (ideal clocks), 65,951 cells, 58.6% utilization
   9_cts        58 branch buffers moved, 18 split
                before repair: worst slack max -86.36, min -54.55
                [INFO RSZ-0032] Inserted 8589 hold buffers.
                after repair:  worst slack max 6.03, min 4.73, tns 0.00, 75,118 cells

Routing
-------

Global routing at an adjustment of 0.10 had no overflow on any layer (M2 at
40.6%, M3 at 30.8%, M6 at 15.0%). Detailed routing converged in 34
iterations and 42 minutes on 8 threads:

.. code-block:: text

   iteration        0       1      2     3     4     5    6   7 ... 33
   violations   31,647   6,113  4,889   358   132   100   15   3 ...  0

   global route               setup WNS   -27.6 ps, TNS   -2930.5 ps, hold WNS  -16.7 ps
   global route, repaired     setup WNS     9.4 ps, TNS       0.0 ps, hold WNS  -16.7 ps
   detailed route, extracted  setup WNS    10.0 ps, TNS       0.0 ps, hold WNS  -10.6 ps
   detailed route             0 violations

So the narrow rail stacks of run r08 cured the M3 shorts: the old grid had
left 29,644 violations after three iterations.

What the routed database showed
-------------------------------

A trial of the sign-off command on ``10_route.odb`` (timing, routing and
electrical groups only) found:

* one VDD-to-VSS short on M8 at (6.16, 46.71) um. A scan of the grid found
  1,055 such shapes: every rail stack passes M8, and a 1.6 um M8 strap covers
  three rails of the other supply. The grid is fixed for the next run (M8
  straps 0.16 um wide on rails of their own net), so this database keeps the
  shorts.
* 359 pins over the 80 ps data slew limit at SS (worst 142.9 ps), which the
  ECO stage repairs.
* hold misses at FF: 101 of 24,904 endpoints, worst -10.6 ps.
* 18 clock nets without parasitics, because each split buffer and its net
  shared a name (``clk_split_N``).

Setup met at every corner and mode there.

ECO stage
---------

The first ECO attempt failed to legalize the nine new ``scan_out`` gates,
because they were created before the list of unchanged cells was taken and
were locked with them. The second attempt stopped in the incremental detailed
route after five minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.u_p_fifo.entry_value\[1589\]$_DFF_P_/SE does not have access point

A retry in the same session, after destroying every signal wire, kept the
stopped route's markers and stalled:

.. code-block:: text

   iteration        0       1      2      3      4 ... 31
   violations   34,513   8,414  7,362  2,621  2,606 ... 2,606
   after ECO   setup WNS   -12.2 ps, hold WNS   -3.2 ps, 71 slew, capacitance and fanout violations, 2606 routing violations

The ECO stage now always destroys every signal wire after its edits and runs
one detailed route from the guides, as the first call of the session. This
database, with its grid shorts and a failed ECO, is not finished: run r10
repeats the flow with the corrected grid.

=======================  ==================  ===================
Figure                   routed (r09)        after the failed ECO
=======================  ==================  ===================
setup WNS, SS            +10.0 ps            -12.2 ps
hold WNS                 -10.6 ps            -3.2 ps
slew, cap, fanout        375                 71
routing violations       0                   2,606
=======================  ==================  ===================
