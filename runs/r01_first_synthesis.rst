r01: first synthesis and the spill buffer depth
===============================================

The first flat synthesis of the whole RTL, with ``SPILL_DEPTH`` at its
planned 4 beats, mapped to ASAP7 LVT and RVT cells at the slow corner:

.. code-block:: text

       63902 1.62E+04 cells
   Chip area for module '\wcc': 16175.525760
     of which used for sequential elements: 3718.716480 (22.99%)

That is 28% over the specification's estimate of 50,000 cells as placed,
before any placement buffering. The depth of the spill and refill buffers is
the one parameter that the specification lets us move, within 2 to 6
beats, and every depth serves the function, because the buffers only pace
spills. Each beat of depth costs a 256-bit register in each buffer. A quick
synthesis of the RTL at three depths gave:

===========  ======  ==========
Depth        Cells   Flip-flops
===========  ======  ==========
2            47,264  11,733
4            51,748  12,771
6            54,177  13,803
===========  ======  ==========

(RVT only, before the flow's own synthesis script, so these counts are lower
than the flow's.) Depth 2 is the only one below the estimate in this quick
synthesis, and it comes nearest, so we set ``SPILL_DEPTH`` to 2, the bottom of
the range. The flow's own synthesis (LVT and RVT, mapped for speed) gives
more cells for the same RTL: 55,378 at depth 2 in run r10, of which 8 are the
macros, so the sign-off command's ``synth_cells`` reads 55,370. The miss
against the estimate changes the estimate, never the logic.

The testbench passes at depth 2 with the same figures as at 4 (all eleven
runs, ``FIGURE ingress_gbps 217.71``).
