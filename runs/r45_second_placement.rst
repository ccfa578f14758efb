r45: the tree round the parity block on a second placement
==========================================================

The second placement of the design review's finding K4: release 2.1's
netlist placed at a global placement density of 0.70 instead of 0.62
(``make ... PLACE_DENSITY=0.70``), which moves 59,377 of 69,346 instances by
29.7 um on average and starts at -32.9 ps of setup after placement. It went
through the clock stage of commit ac6fa65 and the route stage at 4 threads.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_branch_64_net
   Error: route.tcl, 68 the global route took the trunk rule off 1 clock nets: clk_branch_64_net

As on release 2.1's placement (run r46), the route stage stopped on one net
without the trunk rule. The clock stage's figures at SS had given 327.8 ps of
insertion, 67.5 ps of skew and 46.9 ps at the worst clock pin, with the rule
taken off the same net.

The same clock-stage database was then routed outside the build by the route
stage's script with 30 rounds and 6 threads, and read by the clock report on
the routed, extracted layout, before any ECO:

.. code-block:: text

   global route, repaired     setup WNS    10.2 ps, TNS       0.0 ps, hold WNS   -1.7 ps
   detailed route, extracted  setup WNS    -2.5 ps, TNS      -5.4 ps, hold WNS   -2.6 ps
   detailed route             0 violations

================================================  ==================  ==================
Figure, routed and extracted                      release 2.1's       density 0.70
                                                  placement (r46)     (this run)
================================================  ==================  ==================
insertion at SS, FF                               315.5, 231.4 ps     316.2, 228.8 ps
skew at SS, FF                                    70.2, 59.5 ps       62.4, 52.3 ps
worst clock slew at SS, FF                        60.2, 63.6 ps       54.6, 56.8 ps
clock pins over 45 ps at SS                       16                  4
M6 and M7 share                                   89.3%               90.1%
runs off M6 and M7 beyond pin access              1,016 (441.0 um)    942 (362.3 um)
of them under the M9 straps                       694 (291.6 um)      698 (239.4 um)
upper nets over 5 ps from the clock stage, SS     16 of 273           17 of 282
largest difference, SS and FF                     +27.0, +28.5 ps     +8.8, +10.9 ps
static drop, worst rail (``ir`` check)            1.21% (8.5 mV)      1.45% (10.2 mV)
================================================  ==================  ==================

The construction holds its shape on both placements: insertion and skew
within the specification, no long run off the trunk layers, most of the
runs off them under the M9 straps. It misses the same four clock targets on
both, and at the specification's 50 ps it fails on both, at the gates that
the corner spokes drive down the east strip (``clk_gate_copy_27/CLK``
here). The setup of -2.5 ps is that of the route before the ECO, which was
not run.

Not run: the ECO, the final stage and the sign-off command but its ``ir``
check on this layout.
