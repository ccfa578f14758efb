r14: clean build with the new clock tree, restitched chains and an M8 strap on every rail
=========================================================================================

A build from a clean checkout at commit a4ca120 into an empty build folder,
``make place`` and then ``make route``: the outline fixed as constants, the
scan_out gates inserted at scan stitching, an M8 strap on every rail
(commit 70a1738), the clock tree built level by level from the sinks up
(commit cab1494), and the chains stitched again in leaf order after the tree.

Up to global routing the run went as planned:

=================================  ==============  ==============
Figure                             r10             r14
=================================  ==============  ==============
placed setup WNS (ideal clock)     -37.5 ps        -37.5 ps
shift pairs across leaves          8,195           667 (668 leaves)
hold buffers at the clock stage    8,589           3,183
cells after the clock stage        75,126          69,950
setup, hold after the tree         n/a             +10.2 ps, +5.0 ps
setup at global route              -20.9 ps        -100.9 ps
setup, hold after its repair       n/a             +9.0 ps, +0.6 ps
=================================  ==============  ==============

Global routing needed its extra iterations to remove overflow, and took the
trunk rule off 13 clock nets (``GRT-0273 Disabled NDR (to reduce
congestion)``), so the final guides had no overflow. Detailed routing then
stalled on M6:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37164.
   [INFO DRT-0199]   Number of violations = 13247.
   [INFO DRT-0199]   Number of violations = 12047.
   [INFO DRT-0199]   Number of violations = 7019.
   [INFO DRT-0199]   Number of violations = 6453.
   [INFO DRT-0199]   Number of violations = 6266.
   Viol/Layer          M3     M5     V5     M6     V6     M7
   Metal Spacing        2      0      0   5356      0     19
   Short                0      1      0    761      0      0

The run was stopped after the fifth iteration. The same clock tree on r10's
placement and grid (the clock-stage trial) routed from 32,034 violations to
0, so the tree and its trunk rule are not the cause. The grid is: with an M8
strap on every rail, each M5 macro strap meets an M8 strap of its own net
every 0.54 um, and the grid had 13,438 single-cut M5-to-M8 stacks over the
macros, against 646 on r10's grid. Each leaves a 54 x 32 nm pad on an M6
track (42,018 supply pads on M6 against 16,434), which global routing does
not count as a blockage and which the detailed router could not route
around. The violation markers themselves were not written, since the stage
was stopped, so their places over the macros are inferred, not read.

The grid went back to r10's M8 straps every 10.8 um, and the static IR drop
at the macros stays open. The next grid carries continuous M6 and M7 straps
in the macro grid, which global routing sees as blockages, instead of
isolated stacks.
