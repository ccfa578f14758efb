r40: release 2.1 signed off
===========================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
114735c into an empty build folder, beside the locked limits, started at
23:36:17 UTC and ended at 01:32:25 with exit status 0, after 1 h 56 min at
4 threads (8 in the detailed routes). The stages took: synthesis to the
spare cells 9 min, the clock tree 13 min, the route 41 min, the ECO 21 min,
the final stage and its views 5 min, the sign-off command 13 min, and the
clock reports and own checks 15 min. Beside it ran only two short
global-route trials of 4 threads (The M6 and M7 share, below). Run r38 took
2 h 32 min beside the clock-stage trials of run r39.

Commit 114735c carries the clock stage of trial r39b (the region split with
a twin region buffer, three spokes a tap). The clock-stage database, the
global route, the detailed route, the ECO and the final database, DEF and
netlist of this run are byte for byte those of trial r39b
(runs/r39_clock_trials.rst), and its figures below are r39b's too. The
stages before the clock tree are byte for byte r38's.

The sign-off command gave ``SIGNOFF PASS`` with all three goals met, the
clock report passed at SS, TT and FF in both modes, and every own check
passed, the idle power with its bar among them.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    4 of 4 items passed, 28 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  crossings    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        39 of 39 items passed, 134 s
   PASS  corners      11 of 11 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  macros       19 of 19 items passed, 334 s
   PASS  bench        16 of 16 items passed, 411 s
   PASS  power        4 of 4 items passed, 520 s
   PASS  routing      6 of 6 items passed, 541 s
   PASS  constrained  19 of 19 items passed, 580 s
   PASS  clocks       16 of 16 items passed, 580 s
   PASS  exceptions   3 of 3 items passed, 581 s
   PASS  sdc          23 of 23 items passed, 582 s
   PASS  gatesim      24 of 24 items passed, 608 s
   PASS  drc          3 of 3 items passed, 683 s
   PASS  rtl          6 of 6 items passed, 691 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock report func ss: PASSED
   clock report func tt: PASSED
   clock report func ff: PASSED
   clock report shift ss: PASSED
   clock report shift tt: PASSED
   clock report shift ff: PASSED
   clock-gate-fault-check: pass, the copy with the gate of u_parity_store.u_q_odd.u_macro tied closed fails the clock report
   scan shift: pass
   xcheck: pass
   cell mix: pass, SLVT is 1.9% of standard cells (limit 25%)
   check_floorplan: 77 passed, 0 failed
   stream bench: pass, 5 runs
   FAIL: 1 spare inputs not on a tie net of their cluster: ['spare_22_nand2x1_0/A on _03387_']
   spare-fault-check: pass, the copy with spare_22_nand2x1_0 wired fails the placement check
   idle-power: bar met: 37.141 mW at idle, 19.474 mW below the reference of 56.615 mW, at least 18.000 mW needed
   44 clock gate enables, 0 with a gap above 5 ps

The ``FAIL`` line before ``spare-fault-check`` is the placement check on a
copy with one spare wired, which must fail, and the clock-gate fault check
saw the clock report fail on its copy with ``only 7 of 8 macro clock pins
have a clock arrival``. The three goals: ``power_mw`` 64.430 mW against at
most 66.0, ``period_ns`` 1.110 and ``bench_ingress_gbps`` 230.66. The
mutants check gave 96.7% of all mutants and 95.0% of those in control logic
by the design's own bench, with survivors 25 and 98 named as in run r38.
The stream testbench's drain run on the final netlist gave the RTL's
figures: a stop of 46 cycles, 45 beats of backlog, drained in 789 cycles
(17.15 x).

With ``--record`` the command wrote ``runs/signoff.csv`` and did not compare
it. Commit b594e27 took that file, and commit 761ec46 emptied
``tb/pending``, whose two rows listed the clock slew and the M6 and M7 share
of run r38, both met here.

Release run and hand-off
------------------------

The release run of the sign-off command judged r40's build from the r40
checkout brought to commit 761ec46, with an output folder of its own
(``signoff run signoff/wcc.toml --release -j 6 --out
build/signoff/release``, 01:36 to 01:53). ``make handoff`` ran beside
it on the same build (01:35 to 01:39), rebuilt no stage, and built every
view from the final database and read it back:

.. code-block:: text

   odb: read back, pins match the ports
   lef: read back, pins match the ports
   netlist: read back, pins match the ports
   supply_netlist: read back, pins match the ports
   gds: read back, pins match the ports
   liberty_ss: read back, pins match the ports
   liberty_tt: read back, pins match the ports
   liberty_ff: read back, pins match the ports

The release run, twelve of its checks in the order in which they ended,
with the run's elapsed time, and its verdict (the other 17 checks passed
too):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  bench        16 of 16 items passed, 486 s
   PASS  coverage     3 of 3 items passed, 570 s
   PASS  power        4 of 4 items passed, 606 s
   PASS  gatesim      24 of 24 items passed, 795 s
   PASS  clocks       16 of 16 items passed, 855 s
   PASS  ir           2 of 2 items passed, 867 s
   PASS  drc          3 of 3 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views' ``clk`` clock tree path arcs are 196.5 to 295.2 ps on the rising
edge and 216.6 to 324.4 ps on the falling edge at SS, 160.5 to 245.5 ps and
170.1 to 263.7 ps at TT, and 143.1 to 221.6 ps and 147.6 to 234.6 ps at FF
(run r38: 195.8 to 296.5 ps rising at SS).

Power
-----

The sign-off power at the workload is 64.430 mW (TT), against the goal of
66.0 mW and release 2.0's 73.032 mW (run r34). The macros draw 12.044 mW of
their own against 20.87 mW, and the eight macro gates 0.077 mW. At idle the
block draws 37.141 mW with the 24 mW of the macros and 13.141 mW without,
19.474 mW below release 2.0's 56.615 mW (run r35), against the bar of
18.0 mW. Both figures are estimates, since the macro views are typical-only
and their clock energy does not depend on the enable.

=====================================  ==========  ==========
Macro, Liberty power at the workload   r34 (mW)    r40 (mW)
=====================================  ==========  ==========
``u_parity_store.u_p_even``            2.644       2.030
``u_parity_store.u_p_odd``             2.658       2.046
``u_parity_store.u_q_even``            2.641       2.029
``u_parity_store.u_q_odd``             2.665       2.052
``u_ctx_table.u_context_ram``          2.569       1.092
``u_cpl_merge.u_map_bank0``            2.567       1.214
``u_cpl_merge.u_map_bank1``            2.554       0.213
``u_cpl_merge.u_stripe_ram``           2.570       1.368
=====================================  ==========  ==========

Worst paths
-----------

From the sign-off command's timing with its own extraction, functional mode:

.. code-block:: text

    setup at SS
    slack (ps)  path
        12.7    u_refill.state[1] -> u_egress.u_q_fifo.entry_value[946]
        12.8    u_refill.state[1] -> u_egress.u_q_fifo.entry_value[1220]
        13.4    u_refill.state[1] -> u_egress.u_q_fifo.entry_value[1494]
        17.6    u_refill.state[1] -> u_egress.u_q_fifo.entry_value[398]
        18.8    u_ingress.head_slot[6] -> u_spill.pick[4]

    hold at FF
    slack (ps)  path
         3.0    transport_data[29] -> i2_data[29]
         3.2    u_egress.u_q_fifo.entry_value[482] -> u_egress.u_q_fifo.entry_value[207] (scan input)
         3.2    parity_p_tag[3] -> u_egress.u_p_fifo.entry_value[542]
         3.3    parity_p_tag[3] -> u_egress.u_p_fifo.entry_value[1090]

The worst port rows at SS: inputs to registers and gates +100.0 ps
(``par_q_ready`` to the Q FIFO's payload gate), registers to outputs
+128.4 ps (``frag_out_data[107]``), ``rst_n`` to the ports +135.8 ps
(``par_q_valid``), and setup in ``shift`` +5,017 ps.

Gate enables
------------

``make gate-enables`` compared the 44 gate enables of the final layout
(the eight macro gates, 32 register gates and 4 gate copies) with the
sign-off timing. The largest gap is -0.1 ps of setup and +0.2 ps of hold,
on the payload gates launched from ready inputs. The macro gates, flow and
sign-off slack in ps:

=============================  =============  =============  ========
Macro gate enable              setup at SS    hold at FF     clock
=============================  =============  =============  ========
command map bank 0             29.1 / 29.1    106.6 / 106.6  222.8
command map bank 1             70.9 / 70.9    90.3 / 90.3    222.4
parity P even                  361.1 / 361.1  142.0 / 142.0  207.3
parity P odd                   369.1 / 369.1  129.9 / 129.9  217.9
parity Q even                  396.5 / 396.5  123.2 / 123.2  202.0
parity Q odd                   406.4 / 406.4  110.6 / 110.6  216.3
stripe table                   461.4 / 461.4  116.0 / 116.0  217.7
context table                  528.4 / 528.4  133.1 / 133.1  224.3
=============================  =============  =============  ========

The clock column is the gate's clock arrival at SS in ps. Command-map
bank 0's enable is the tightest gate enable of all, at +29.1 ps (+32.1 ps
in run r38). The ingress head and I1 gates follow at +70.2 and +70.5 ps
from the context table's read data.

Clock tree
----------

The tree has its eight macro gates as leaves, 4 gate copies, 21 spokes on
7 taps, 56 region buffers and 130 branch buffers. On the final layout at
SS, insertion is 309.0 ps and skew 55.7 ps (TT 253.8 and 49.9 ps, FF 227.3
and 47.9 ps), with the macro clock pins at 276.4 to 308.5 ps. The worst
clock slew is 49.7 ps at SS, 48.4 ps at TT and 49.6 ps at FF, all at
``clk_branch_66/A`` on ``clk_region_28_net``, 0.3 ps under the limit.

.. code-block:: text

   clk wire above the leaf level, 258 nets with 1154 pins, routed in build/wcc/11_final.odb

   layer          um   share
   M2           45.2    0.4%
   M3          130.1    1.3%
   M4          345.3    3.4%
   M5          339.3    3.4%
   M6         4864.7   48.2%
   M7         4370.8   43.3%

   M6 and M7 share: 91.5% of 10095.4 um, limit 90%, met

The share of the clock wire above the leaf level on M6 and M7 was 90.3% of
10,262 um on release 2.0's final layout (r34), before the macro gates, 89.3%
of 9,993 um with them on r38's, and is 91.5% of 10,095 um on r40's, with the
macro gates and the region split. The clock stage's global route put
``clk_region_28_net`` at 29.9 ps, just under the 30 ps at which the stage
splits a region net, and the final layout reads 49.7 ps there. That region
net is also the net with the most clock wire off M6 and M7 (below).

The M6 and M7 share
-------------------

Run r39 left open why the global route lays parts of some trunk nets on M4
and M5 although the route stage gives the clock nets M6 and M7. Two global
routes of r40's clock-stage database were run with the route stage's
settings from a script outside the flow, and their guides longer than one
routing cell counted on the nets above the leaf level:

=============================================  ====================  ===============================================
Global route of r40's clock-stage database     NDR dropped (GRT-0273)  upper clock guides off M6 and M7
=============================================  ====================  ===============================================
the route stage's settings                     7 nets                142 um on 4 nets (``clk_region_28_net`` 72.4 um)
the trunk rule taken off all 261 clock nets    none                  11.4 um on 1 net (``clk_branch_123_net``)
the signals held to M2 to M5                   6 nets                none
=============================================  ====================  ===============================================

So the clock leaves its layers only where the trunk rule's wide tracks and
the signal nets compete for M6 and M7, over and beside the parity macros,
whose macro grids also carry M6 and M7 straps. With either the rule or the
signals taken away, the guides stay on M6 and M7. Run r39's route with the
signals held to M2 to M6 still laid two trunk nets low, so M6 alone does not
decide it. The second and third routes are diagnostics only: without the
trunk rule the clock wires lose their width and spacing, and the signals
held to M2 to M5 were not timed or routed in detail. No change of the flow
was made from them, and why the router breaks the layer range rather than
report overflow was not read in its source.

Hold buffers
------------

The clock stage inserted 3,042 hold buffers and the final layout holds
3,411, against r34's 3,364 and 3,607 and r38's 3,113 and 3,373. Hold is
+3.0 ps at FF.

Before and after
----------------

Slacks are the sign-off command's, functional mode unless named. The r34
column repeats run r36's record.

=================================================  =======================  =======================
Figure                                             r34 (2.0)                r40 (2.1)
=================================================  =======================  =======================
power at the workload (goal 66.0 mW)               73.0 mW                  64.4 mW
of it macros, with 3 mW each                       44.9 mW                  36.0 mW
sequential, clock, combinational                   9.8, 7.0, 11.4 mW        9.7, 7.1, 11.6 mW
leakage, inside the groups                         1.17 mW                  1.17 mW
idle (bar 38.615 mW)                               56.615 mW (run r35)      37.141 mW
setup SS / TT / FF                                 +14.4 / +189.5 / +249.7  +12.7 / +208.8 / +263.6
hold SS / TT / FF                                  +24.3 / +11.6 / +3.5     +22.6 / +11.5 / +3.0
setup in shift, SS                                 +5,030                   +5,017
inputs to registers and gates, SS                  +76.0                    +100.0
registers to outputs, SS (worst output row)        +246.1                   +128.4
``rst_n`` to the ports, SS                         +90.3                    +135.8
tightest macro gate enable, SS                     no macro gates           +29.1 (map bank 0)
clock insertion, skew at SS                        312.9, 56.3 ps           309.0, 55.7 ps
clock slew, worst at SS / FF                       46.4 / 45.9 ps           49.7 / 49.6 ps
clock wire above the leaf on M6 and M7             90.3% of 10,262 um       91.5% of 10,095 um
SLVT share                                         1.8%                     1.9%
cells: synthesized, logic, placed                  53,467, 48,266, 70,013   53,719, 48,495, 70,024
hold buffers, final                                3,607                    3,411
utilization, final                                 60.1%                    60.2%
static IR drop, VDD                                1.69% (11.8 mV)          1.05% (7.4 mV)
static IR drop, VSS                                1.42%                    1.48% (10.4 mV)
decap cells                                        34,508, 7,782 um2        34,514, 7,733 um2
=================================================  =======================  =======================

Placement timing was -25.0 ps (TNS -678 ps, SLVT 0.2%), within 5% of the
period, as in r38, and the clock stage left +9.9 ps of setup and +4.6 ps of
hold on its estimate. The global route read -25.8 ps before its repair and
+10.0 ps after it, the detailed route +13.3 ps of setup and -6.1 ps of hold,
and the ECO, in one round, +12.7 ps and +3.0 ps with no slew, capacitance
or fanout violation and no routing violation. Both columns of the
registers-to-outputs row give the worst output row of the sign-off timing
at SS; r34's own record gives +293.3 ps for it, from another set of paths.

What stays an estimate or unmeasured is as in run r38: the typical-only
macro views (paths through them, the macro power, the drop at them), DRC on
the 66 windows that the command samples, the decap cells' leakage, peak
power and current density, and a dynamic drop.
