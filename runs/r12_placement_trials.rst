r12: grid, scan_out gates and a transport FIFO region at placement
==================================================================

Two placement trials on r10's frozen scan netlist, in a work folder of their
own (stages from the floorplan to detailed placement), before the next full
build.

The first trial carried the new grid (an M8 strap on every rail), the nine
scan_out gates inserted at scan stitching, and an inclusive region that kept
the 1,125 registers and clock gates of ``u_egress.u_transport_fifo`` east of
the parity block's east column. The region was meant for the r11 setup miss
from ``frag_out_ready``: ABC merges the ready-gated load enable of the output
register into the head select of every entry, and a third of the entries sat
100 um west of their output registers.

The global placer treated the region as a fence for every other cell too.
Cells east of x = 152 um fell from 12,121 to 1,569, and the transport output
registers themselves, which are not in the group, were pushed out to
x = 0 to 140 um. Detailed placement then failed:

.. code-block:: text

   Rip-up and replace Failure:     4793
   [ERROR DPL-0036] Detailed placement failed.

The combinational half of the FIFO has no instance names that could join the
group, so a region can't hold the FIFO together, and it was dropped. The
setup miss is left to the clock tree (the output registers take the clock
57 ps before the mean arrival that the port budget counts from) and to the
ECO.

The second trial, without the region, placed cleanly:

==============================  ==============  ==============
Figure                          r10             r12
==============================  ==============  ==============
placed setup WNS (ideal clock)  -37.5 ps        -37.5 ps
placed cells                    65,951          65,904
utilization                     58.6%           58.6%
scan_out gates                  none            9, legalized
dead scan_out buffers           9               0
==============================  ==============  ==============

The sign-off command's ``ir`` check was tried on this placed database and
stopped at extraction ("extraction found no routed net"), so the grid could
not be judged before routing. Its sizing is derived in the physical design
document (Power grid), and the next routed build judges it.
