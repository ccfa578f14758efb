r11: the ECO again on r10's route, with the fixes of its misses
================================================================

``make WORK=build/r11 final gds views`` with r10's ``10_route.odb`` and its
SPEF copied in (``-o build/r11/10_route.odb``, so make did not rebuild the
route there), at commit 65cb287 for the ECO stage: the scan_out gate ahead of
the port buffer, repair margins of 15 ps and 15%, and the clock trunk rule
widened to three times the minimum width. The sign-off command, the clock
report and the own checks then ran one by one, as ``make signoff`` runs them,
since its nested ``make clock-report`` would not have kept the ``-o``.

.. code-block:: text

   routed      setup WNS    15.8 ps, hold WNS  -13.8 ps, 221 slew, capacitance and fanout violations
   2357 cells new, resized or moved, 1914 nets routed again
   75400 signal wires destroyed, the block is routed again from its guides
   clock_trunk rule widened to three times the minimum width on M6 M7
   after ECO   setup WNS   -10.4 ps, hold WNS    0.4 ps, 32 slew, capacitance and fanout violations, 0 routing violations

==============================  ==============  ==============
Figure                          r10             r11
==============================  ==============  ==============
setup WNS at SS (sign-off)      -9.2 ps, 6      -21.3 ps, 37
hold WNS                        +1.4 ps         +0.4 ps
data slew pins over 80 ps       22 (92.5 ps)    32 (100.6 ps)
open nets                       2               1
scan_out ports without buffer   9               0
clock insertion at SS           354.0 ps        358.5 ps
clock skew at SS                62.0 ps         62.9 ps
clock-pin slew at SS            68.8 ps, 55     70.0 ps, 53
clock wire on M6 and M7         86.0%           89.0%
cells                           76,854          77,851
==============================  ==============  ==============

The gate ahead of the buffer cured the port-buffer miss. One of the nine new
nets between a gate and its output buffer (``scan_out_gated_4``) is still
left open by the router, although detailed routing reports no violation;
the cause was not found in this run. The wider trunk raised the clock wire on
M6 and M7 from 86% to 89% and added 4.5 ps of insertion. The larger repair
margins did not hold through the full reroute: setup and slew came out worse
than in r10, because the repair itself added 1,049 more cells, whose wires
the reroute then placed. The sign-off verdict and the full list of misses are
in signoff/pending.
