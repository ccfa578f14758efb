r36: release 2.1's first build, macro clocks gated
==================================================

Release 2.1's first build, from synthesis to the views, then ``make
signoff`` on it. The stages were built one after another in one build folder
as the RTL and flow changes went in, from the stage inputs of commit a7d2af8,
which stay unchanged up to 6641512, where ``make signoff`` ran without
rebuilding any stage. It is not a clean run from an empty folder. Threads
were 4, and 8 in the detailed routes, as pinned.

The sign-off command passed every check but ``record``, the clock report
missed the clock slew at three leaf inputs, and every other own check
passed, the idle power with its bar among them.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 77 s
   PASS  slack        39 of 39 items passed, 286 s
   PASS  power        4 of 4 items passed, 336 s
   PASS  gatesim      24 of 24 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 873 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       18 of 20 items passed, 0 s
           fail power_mw: 64.147, recorded as 73.032 (within 1.46)
           fail timed_endpoints: 51108, recorded as 52313 (within 1.05e+03)
   SIGNOFF FAIL wcc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   clock report func ss: FAILED, 3 misses
   clock-gate-fault-check: pass, the copy with the gate of u_parity_store.u_q_odd.u_macro tied closed fails the clock report
   cell mix: pass, SLVT is 1.9% of standard cells (limit 25%)
   check_floorplan: 77 passed, 0 failed
   stream bench: pass, 5 runs
   spare-fault-check: pass, the copy with spare_22_nand2x1_0 wired fails the placement check
   idle-power: bar met: 37.050 mW at idle, 19.565 mW below the reference of 56.615 mW, at least 18.000 mW needed
   44 clock gate enables, 0 with a gap above 5 ps

Power
-----

The sign-off power at the workload is 64.147 mW, against the goal of
66.0 mW and release 2.0's 73.032 mW. The macros draw 12.04 mW of their own
against 20.87 mW, 8.83 mW less, as the enable shares of run r35 predicted
(8.80 mW). The eight macro gates draw 0.078 mW together. At idle the block
draws 37.050 mW with the 24 mW of the macros and 13.050 mW without, 19.565 mW
below release 2.0, against the bar of 18.0 mW. Each macro's idle power is
now its leakage alone (0.129 mW). Both figures are estimates, since the macro
views are typical-only and their clock energy does not depend on the enable.

=====================================  ==========  ==========
Macro, Liberty power at the workload   r34 (mW)    r36 (mW)
=====================================  ==========  ==========
``u_parity_store.u_p_even``            2.644       2.030
``u_parity_store.u_p_odd``             2.658       2.045
``u_parity_store.u_q_even``            2.641       2.029
``u_parity_store.u_q_odd``             2.665       2.051
``u_ctx_table.u_context_ram``          2.569       1.092
``u_cpl_merge.u_map_bank0``            2.567       1.214
``u_cpl_merge.u_map_bank1``            2.554       0.213
``u_cpl_merge.u_stripe_ram``           2.570       1.369
=====================================  ==========  ==========

No register gate was added. The largest idle groups of run r35 that a single
load enable could gate are 256-flop registers at about 0.29 mW each, and the
idle bar and the power goal were met by the macro gates alone, with 1.6 mW and
1.9 mW to spare, so no gate earned its cost in a feed of the tree and in the
M6 and M7 share (review finding P3).

Clock tree
----------

The tree has its eight macro gates as leaves (ICGx8DC, clock pins on branch
nets), 4 gate copies (6 in r34), 21 spokes and 6 taps. The clock report on
the final layout gives 307.9 ps of insertion and 56.1 ps of skew at SS,
with the macro clock pins at 273.9 to 307.9 ps, and 90.6% of the 9,927 um of
clock wire above the leaf level on M6 and M7 (r34: 90.3% of 10,262 um).
Eight leaf buffers fewer stand on the branch nets, so the upper wire is
shorter. In ``shift`` the report counts the eight macro pins with the 7,152
flops behind the register gates, none of which gets a clock edge there, and
judges their slew.

The slew misses at three leaf inputs on one branch net:

.. code-block:: text

   slew   51.6 ps at clk_leaf_15/A, over 50 ps
   slew   54.0 ps at clk_leaf_12/A, over 50 ps
   slew   55.0 ps at clk_leaf_10/A, over 50 ps
   worst slew    55.0 ps at clk_leaf_10/A, limit 50 ps, MISSED at 3 pins

``clk_branch_4`` drives ten leaf buffers over 63 um, the eight of its group
and the twins of two leaves that were split after the stage's global route.
No branch of r34 had more than nine. The clock stage now splits a branch
that the leaf splits leave above ``CTS_BRANCH_SIZE`` in two, with a twin on
the same region net (commit 2ac0661). A clock-stage trial (run r37) with that change
on r36's placement split three branches, and on its global-route estimate
the three leaf inputs no longer read over 50 ps (worst 52.0 ps at a region
net input, against 56.4 ps at ``clk_leaf_10/A`` before; the estimate runs
about 10 ps above the route). Run r37 below takes that change through
the detailed route. At FF the report also gives 50.2 ps at ``clk_spoke_17/A``, on a tap
net of four spokes about 54 um east of the tap, which had 45.9 ps at worst
in r34, and that pin has no fix yet. Both misses stand in ``tb/pending``.

Hold buffers
------------

The ingress head and I1 gates share a spoke. The clock stage inserted 3,086
hold buffers against r34's 3,364, and the final layout holds 3,362 against
3,607 (245 fewer). Hold is +3.9 ps at FF.

Gate enables
------------

``make gate-enables`` compared the 44 gate enables of the final layout with
the sign-off timing, and the largest gap was 0.5 ps of setup and 0.7 ps of
hold, on the four gates launched from ready inputs, against 6.1 ps and
4.3 ps in r34, now that the final stage reads its constraints on its
extraction. The tightest macro gate enable is command-map bank 0's at
+39.6 ps of setup at SS, launched from a flop through a few gates, with its
gate's clock at 223.0 ps. The other macro gates have +77.1 ps (bank 1),
+372 to +413 ps (parity), +474.4 ps (stripe table) and +520.7 ps (context
table). The tightest gate enable of all is still the ingress head gate's, at
+61.5 ps from the context table's read data.

Before and after
----------------

Slacks are the sign-off command's, functional mode unless named.

=================================================  =======================  =======================
Figure                                             r34 (2.0)                r36 (2.1)
=================================================  =======================  =======================
power at the workload (goal 66.0 mW)               73.0 mW                  64.1 mW
of it macros, with 3 mW each                       44.9 mW                  36.0 mW
sequential, clock, combinational                   9.8, 7.0, 11.4 mW        9.7, 7.0, 11.4 mW
leakage, inside the groups                         1.17 mW                  1.17 mW
idle (bar 38.615 mW)                               56.615 mW (run r35)      37.050 mW
setup SS / TT / FF                                 +14.4 / +189.5 / +249.7  +20.7 / +201.6 / +260.3
hold SS / TT / FF                                  +24.3 / +11.6 / +3.5     +21.8 / +10.1 / +3.9
setup in shift, SS                                 +5,030                   +5,025
inputs to registers and gates, SS                  +76.0                    +93.4
registers to outputs, SS (worst output row)        +246.1                   +142.6
``rst_n`` to the ports, SS                         +90.3                    +141.7
tightest macro gate enable, SS                     no macro gates           +39.6 (map bank 0)
clock insertion, skew at SS                        312.9, 56.3 ps           307.9, 56.1 ps
clock slew, worst at SS / FF                       46.4 / 45.9 ps           55.0 / 54.6 ps (missed)
clock wire above the leaf on M6 and M7             90.3% of 10,262 um       90.6% of 9,927 um
SLVT share                                         1.8%                     1.9%
cells: synthesized, logic, placed                  53,467, 48,266, 70,013   53,719, 48,495, 69,743
hold buffers, final                                3,607                    3,362
utilization, final                                 60.1%                    60.1%
static IR drop, VDD                                1.69% (11.8 mV)          1.35% (9.5 mV)
static IR drop, VSS                                1.42%                    1.52% (10.6 mV)
decap cells                                        34,508, 7,782 um2        34,651, 7,773 um2
=================================================  =======================  =======================

The worst register-to-output row of r36 is ``frag_out_data[254]``, whose
flop drives its pin through six buffers (about 215 ps). It meets its budget
with room, and why the flop sits that far from its pin was not examined. The
r34 record gives +293.3 ps for that row, taken from another set of paths;
both figures in this table are the worst output row of the sign-off timing
at SS. Placement timing was -25.0 ps (TNS -678 ps, SLVT 0.2%) against r34's
-48.4 ps, within 5% of the period, and the clock stage left +11.3 ps of setup
and +4.7 ps of hold on its estimate.

``record`` fails because ``runs/signoff.csv`` holds release 2.0's figures.
The power fell by design, and 1,205 fewer endpoints are timed because in
``shift`` the closed macro gates leave the macros' input pins unclocked. The
file is written again by release 2.1's release run.

Run r37: the branch split, through the final stage
--------------------------------------------------

Run r37 is the clock stage with the branch split (commit 2ac0661) on r36's
placement, then routed, repaired and finished in a build folder of its own.
The stage split three branches (``clk_branch_4``, ``clk_branch_1`` and
``clk_branch_2``, each into five and five or five and four loads), and left
+10.7 ps of setup and +4.7 ps of hold on its estimate, with 3,113 hold
buffers. On the extracted detailed route, before the ECO stage, the clock
report gives:

.. code-block:: text

   slew   50.8 ps at clk_branch_109/A, over 50 ps
   worst slew    50.8 ps at clk_branch_109/A, limit 50 ps, MISSED at 1 pins
   M6 and M7 share: 88.9% of 9957.1 um, limit 90%, MISSED

The leaf inputs of ``clk_branch_4`` no longer read over 50 ps, and neither
does ``clk_spoke_17`` at FF (the worst pin at FF is 50.0 ps). A region-net
input reads 50.8 ps at SS, on a net that the clock stage's estimate already
put at 52 to 54 ps in both runs. The share fell to 88.9%: the global route
took the trunk rule off 17 clock nets to ease congestion (``GRT-0273``),
against 6 in r36, most of them around the transport FIFO's gates in the
east, and their wire went partly to M4 and M5 (911 um there against 740 um).
Setup was +10.6 ps and hold -8.1 ps on that route. The ECO stage and the
final stage then ran in the same folder, and the final layout gives +17.6 ps
of setup and +4.0 ps of hold in the flow's timing, 3,373 hold buffers, and in
the clock report:

.. code-block:: text

   insertion    310.0 ps, limit 350 ps, met
   skew          57.9 ps, limit 80 ps, met
   slew   51.1 ps at clk_branch_109/A, over 50 ps
   M6 and M7 share: 89.3% of 9993.2 um, limit 90%, MISSED

with 50.3 ps at the same pin at FF. The share therefore moves with the
routing congestion by more than its margin, and the branch split alone does
not close the clock targets. The sign-off command and the own checks did not
run on r37.

Not run
-------

No release run, no ``make handoff`` and no run from a clean checkout were
made on r36. The layout picture stays r34's.
