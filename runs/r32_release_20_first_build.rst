r32: release 2.0, first clean build at 1.110 ns
===============================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
9c2c6b9 into an empty build folder, beside the locked limits, started at
01:03:13 UTC and ended at 03:56:32 with exit status 2, after 2 h 53 min at 4
threads (8 in the detailed routes).
It is the first build of release 2.0: release 1.3's repeat in the RTL, the
gated output registers and ingress data registers, ``clk`` at 1.110 ns and
the clock tree with gate copies of trial r31e. Setup and hold close at every
corner in both modes, and 27 of the sign-off command's checks pass. The
static drop on VDD misses by 0.07 points, and the clock report misses two of
its targets. Release 2.0 is therefore not signed off by this run.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 788 s
           fail drop/VDD: 2.0737 % (at most 2), 14.5 mV at clk_spoke_22 (129.006, 95.85)
   PASS  slack        42 of 42 items passed, 336 s
   PASS  clocks       16 of 16 items passed, 1115 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL wcc (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock report func ss: FAILED, 1 misses
   clock report func tt: PASSED
   clock report func ff: FAILED, 8 misses
   clock report shift ss: PASSED
   clock report shift tt: PASSED
   clock report shift ff: FAILED, 8 misses
   scan shift: pass
   xcheck: pass
   cell mix: pass, SLVT is 1.9% of standard cells (limit 25%)
   check_floorplan: 77 passed, 0 failed
   +test=drain: BENCH PASS (pass, exit 0, 0.3 s, log .../build/stream/netlist/run0.log)
   ...
   stream bench: pass, 5 runs
   FAIL: 1 spare inputs not on a tie net of their cluster: ['spare_22_nand2x1_0/A on _03389_']
   spare-fault-check: pass, the copy with spare_22_nand2x1_0 wired fails the placement check

The goals of release 2.0 pass: ``period_ns`` is 1.110 and the workload gives
230.66 Gb/s against the 230.0 Gb/s bar (and the locked 217.5).

The three misses
----------------

The VDD drop peaks at the west end of the rails in the channel between the
parity macros, where the tree pushes spoke and feed buffers out of the
macros' keepout. Four BUFx24 buffers (``clk_spoke_14``, ``clk_spoke_22``,
``clk_spoke_23`` and ``clk_feed_5``) stand in four rows at x = 128.2 um,
where the rails start at the macro's halo. The nearest VDD stack is under
the M9 strap at x = 134.7 um, 5.7 um away, and VSS has one 3.7 um away
(VSS peaks at 1.51%). Release 1.3 had its worst VDD node at the same place
(``clk_spoke_13``, 10.4 mV), with fewer buffers there.

The clock report misses on the net from the trunk to the tap buffers (51.3 ps
at their inputs at FF, 49.1 ps at SS, against 50 ps) and on the layer share
of the clock wire above the leaf level:

.. code-block:: text

   worst slew    51.3 ps at clk_tap_7/A, limit 50 ps, MISSED at 8 pins
   M6 and M7 share: 89.4% of 9977.2 um, limit 90%, MISSED

Both come from the gate copies. With a copy for every group of region
buffers within 50 um, the tree made 20 copies, each a feed of its own, and
went from release 1.3's 16 spokes and 4 taps to 29 spokes and 8 taps. The
tap net then drives twice the load: the last trunk buffer
(``clk_trunk_139745``, x = 55.3 um) feeds eight BUFx24 inputs stacked at
x = 90.9 um, 35.6 um away, and the copies' short nets, routed
largely below M6, add about 850 um of clock wire. The same spokes pile up
beside the parity macro, which is the IR miss above. The global route of the
route stage also took the trunk rule off 13 clock nets to ease congestion
(``GRT-0273``), the tap net ``clk_tap_8_net`` among them, against 5 in
release 1.3's route, which adds to both clock misses.

Run r33 (commit e7452dc) copies a gate only where its region buffers lie
more than 100 um apart, which keeps the copies to the transport FIFO's
spread entries (6 copies in a clock-tree trial on r32's placement), and
moves each tap, spoke, feed and region buffer sideways to stand between the
VSS and VDD straps of the nearest M9 pair, unless that lands in a keepout
(88 buffers in the same trial). The three misses stand in ``tb/pending``
with their figures until a run clears them.

The flow's own timing report of the final stage showed -6.2 ps on the
enable of ``clk_gate_copy_3``, a copy of the transport register's payload
gate 103 um from ``frag_out_ready``. The sign-off command, with its own
extraction, times the same path at +14.6 ps at SS, and that is the figure
that counts. The two extractions differ by about 20 ps on that wire-bound
path, which was not examined further.

Before and after
----------------

Release 1.3 is run r29's ECO layout at 1.176 ns. Slacks are from the
sign-off command's timing, in the functional mode unless named.

==============================================  =====================  =====================
Figure                                          r29 (1.3, 1.176 ns)    r32 (2.0, 1.110 ns)
==============================================  =====================  =====================
setup, SS / TT / FF                             +10.7 / +145 / +217    +11.6 / +139 / +206
hold, SS / TT / FF                              +28.0 / +13.6 / +3.5   +26.7 / +13.4 / +3.9
setup in shift, SS                              +4,889                 +4,951
inputs to registers, setup at SS                +10.7                  +14.6
registers to outputs, setup at SS               +352.8                 +293.6
``rst_n`` to the ports, setup at SS             +191.4                 +94.3
clock insertion and skew at SS (clock report)   302.8 ps, 47.5 ps      310.1 ps, 51.1 ps
clock slew, worst pin                           44.7 ps                49.1 ps (SS), 51.3 ps (FF)
clock wire above the leaf on M6 and M7          91.2% of 9,124 um      89.4% of 9,977 um
SLVT share of standard cells                    1.7%                   1.9%
synthesized cells (``synth_cells``)             55,618                 53,467
placed cells (``placed_cells``)                 71,090                 70,010
hold buffers in the final database             2,708                  3,535
utilization                                     60.8%                  60.2%
power at the workload                           70.9 mW                73.2 mW
clock power                                     6.46 mW                7.14 mW
leakage                                         1.169 mW               1.174 mW
static IR drop, VDD                             1.48% (10.4 mV)        2.07% (14.5 mV)
decap cells                                     34,099, 7,495 um2      34,751, 7,840 um2
==============================================  =====================  =====================

The hold buffer row counted the tool's ``RSZ-0032`` line of the clock stage
at first (1,423 in r32), but r32's clock-stage database holds 3,374 cells
from that repair, so the row now counts the final databases (r29's is the
ECO layout of run r28, the same file).

Synthesis has 2,151 fewer cells than release 1.3's resynthesis, since the
gated data registers lose their hold muxes (512 in ingress and about 1,100 in
the four output registers). The clock insertion grows by 7 ps with the six
new gates and the copies. Power grows by 3.3%, less than the 6% of the
clock, because those gates stop the data registers' clocks when they hold.
The decap cells have no Liberty view, and their capacitance was not run
through ngspice again. At release 1.3's 16.0 fF per um2 of decap they would
hold about 125 pF.

Other checks
------------

The stream testbench passed its five runs on r32's final netlist, with the
drain run's figures the same as on the RTL (a stop of 46 cycles, 45 beats
of backlog, drained in 789 cycles, 17.15 times the stop). This is the
testbench's first run on a release 2.0 netlist, and it covers the design
review's G1 row on the final netlist. The ``FAIL`` line above is the
placement check on a copy with one spare wired, which must fail.

``make handoff`` on r32's build wrote every view and read each one back with
its pins matching the ports. No release run of the sign-off command was
made, since the build fails ``ir``.

The layout picture in runs/layout.png is r32's final database.
