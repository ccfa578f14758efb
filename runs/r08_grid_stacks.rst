r08: narrow rail stacks, a route trial on the r07 tree
======================================================

A development detailed route on an earlier placement
converged slowly (73,278, 31,285 and 29,644 violations after iterations 0 to
2), and most of what was left were shorts on M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4 ...
   Short                0    679     47  18230      8    184
   Metal Spacing      169    232      0   2347      0     54

Global routing had M3 at 32% usage with no overflow, so the shorts were not
demand. The cause was the power grid. Each stack from an M9 strap down to a
rail was as wide as the 1.6 um strap, with a 1.5 um pad on every layer from
M3 to M8 at each rail, 3,867 stacks on each net. Under a strap there is a pad
every 0.54 um, so no vertical M3 wire can pass, and with two straps in every
10.8 um a third of the vertical tracks belonged to the grid. Global routing
reduces the capacity of an edge only by the blockage on it and saw the tracks
between the pads as free. The stacks are now at most two cuts wide
(``add_pdn_connect -max_columns 2``, about 0.16 um).

For a quick trial the grid of the run r07 clock-tree database was ripped up
and rebuilt with narrow stacks (scratch script, same placement and tree), and
the route stage was run on it:

.. code-block:: text

   routing resources     before (r07 grid)   after
   M3                    852,678             1,129,629
   M5                    743,169               951,410
   M7                    688,026               842,255

   adjustment 0.0    no overflow (r07 had stopped with GRT-0229 at 0.0)
   adjustment 0.10   no overflow, setup WNS -28.7 ps at global route, +11.2 ps after repair

==========================  ==============================  ====================
Detailed route, violations  development route (old grid)    r08 trial (new grid)
==========================  ==============================  ====================
after iteration 0           73,278                          29,957
iteration 1 at 80%          40,787                          10,379
after iteration 1           31,285                          5,479
==========================  ==============================  ====================

The adjustment is set to 0.10 for the flow. The trial's detailed route was
left running beside the real run only as an early look at convergence; it is
not a result of the committed flow.
