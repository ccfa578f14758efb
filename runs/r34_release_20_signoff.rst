r34: release 2.0 signed off at 1.110 ns
=======================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
0a3e78b into an empty build folder, beside the locked limits, started at
07:51:29 UTC and ended at 11:40:43 with exit status 0, after 3 h 49 min at 4
threads (8 in the detailed routes), the first half hour beside a CI run.
Commit 0a3e78b is run r33's commit e7452dc with documents, run records, the
pending list (emptied) and the CI script changed, so r34 builds the same
RTL, constraints and stages. Every stage's database, from synthesis to the
final one, is byte for byte r33's, and so are the final DEF and netlist. The
GDS and SPEF differ from r33's only in their time stamps. Of the 103 figures
in the sign-off command's report, only the RTL simulation's run time differs
from r33's, the clock reports are the same files, and runs/signoff.csv came
out of the run as r33 had written it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 595 s
   PASS  power        4 of 4 items passed, 702 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  mutants      2 of 2 items passed, 1247 s
   PASS  clocks       16 of 16 items passed, 1623 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock report func ss: PASSED
   clock report func tt: PASSED
   clock report func ff: PASSED
   clock report shift ss: PASSED
   clock report shift tt: PASSED
   clock report shift ff: PASSED
   scan shift: pass
   xcheck: pass
   cell mix: pass, SLVT is 1.8% of standard cells (limit 25%)
   check_floorplan: 77 passed, 0 failed
   stream bench: pass, 5 runs
   FAIL: 1 spare inputs not on a tie net of their cluster: ['spare_22_nand2x1_0/A on _03389_']
   spare-fault-check: pass, the copy with spare_22_nand2x1_0 wired fails the placement check

The ``FAIL`` line is the placement check on a copy with one spare wired,
which must fail. Both goals of release 2.0 pass: ``period_ns`` is 1.110 and
the workload gives 230.66 Gb/s against the 230.0 Gb/s bar (and the locked
217.5). The stream testbench's drain run on the final netlist gave the
RTL's figures (a stop of 46 cycles, 45 beats of backlog, drained in 789
cycles, 17.15 times the stop).

Worst paths
-----------

The worst setup paths at SS in the functional mode, from the sign-off
command's timing with its own extraction:

.. code-block:: text

    slack (ps)  path
        14.4    u_ingress.head_slot[3] -> u_ingress.slot_state[242][1]
        15.9    u_ingress.head_slot[3] -> u_ingress.slot_state[251][1]
        19.5    u_ingress.head_slot[3] -> u_ingress.slot_state[243][1]
        21.0    u_ingress.head_slot[1] -> u_spill.pick[4]
        22.9    u_ingress.head_valid   -> u_spill.pick[0]
        90.3    rst_n -> par_q_valid
        95.8    rst_n -> frag_out_valid

The worst hold paths at FF:

.. code-block:: text

     3.5    refill_p_data[2] -> u_parity_store.u_p_even.u_macro/wd_in[2]
     4.1    u_egress.u_q_fifo.entry_value[144] -> u_egress.u_q_fifo.entry_value[692]/SI
     4.3    par_q_data[238] -> frag_out_index[3]/SI
     4.7    frag_in_data[104] -> u_ingress.head_data[104]

The tightest stage starts at the ingress head slot, which selects among the
256 slot-state rows, and ends at those rows and at the spill victim pick. At
TT and FF the worst setup path is ``frag_out_ready`` to the enable of the
transport register's payload gate (+189.5 ps and +249.7 ps). The flow's own
final report gives the same worst setup path and slack at SS (+14.4 ps) and
+3.6 ps of hold.

Before and after
----------------

Release 1.3 is run r29's ECO layout at 1.176 ns. Slacks are from the
sign-off command's timing, in the functional mode unless named. The port and
reset rows are the worst path of their kind at SS.

==============================================  =====================  =====================
Figure                                          r29 (1.3, 1.176 ns)    r34 (2.0, 1.110 ns)
==============================================  =====================  =====================
setup, SS / TT / FF                             +10.7 / +145 / +217    +14.4 / +189 / +250
hold, SS / TT / FF                              +28.0 / +13.6 / +3.5   +24.3 / +11.6 / +3.5
setup in shift, SS                              +4,889                 +5,030
inputs to registers, setup at SS                +10.7                  +76.0
registers to outputs, setup at SS               +352.8                 +293.3
``rst_n`` to the ports, setup at SS             +191.4                 +90.3
clock insertion and skew at SS (clock report)   302.8 ps, 47.5 ps      312.9 ps, 56.3 ps
clock slew, worst pin                           44.7 ps                46.4 ps (SS), 45.9 ps (FF)
clock wire above the leaf on M6 and M7          91.2% of 9,124 um      90.3% of 10,262 um
SLVT share of standard cells                    1.7%                   1.8%
synthesized cells (``synth_cells``)             55,618                 53,467
placed cells (``placed_cells``)                 71,090                 70,013
hold buffers in the final database             2,708                  3,607
utilization                                     60.8%                  60.1%
power at the workload                           70.9 mW                73.0 mW
clock power                                     6.46 mW                6.98 mW
leakage                                         1.169 mW               1.173 mW
static IR drop, VDD                             1.48% (10.4 mV)        1.69% (11.8 mV)
decap cells                                     34,099, 7,495 um2      34,508, 7,782 um2
decap capacitance at TT                         120.2 pF               125.2 pF
==============================================  =====================  =====================

Power grows by 3.0% for a clock 5.9% faster, as the gated data registers
hold their clocks when they hold their data. The decap capacitance of r34 is
the count of each DECAP cell in the final DEF times its ngspice figure in
``doc/decap_figures.csv`` (108.7 pF at SS, 383 nW of leakage at TT). Of the
3,607 hold buffers, 3,364 come from the clock stage and 243 from the ECO.
Release 2.0 has about 900 more than release 1.3, and the cause was not
examined. The share of the clock wire on M6 and M7 is 0.3 points over its
limit, the smallest margin of any target.

Release run and hand-off
------------------------

The release run of the sign-off command judged r34's build from the r34
checkout, with its runs/signoff.csv and an output folder of its own
(``signoff run signoff/wcc.toml --release -j 6 --out
build/signoff/release``, 11:41 to 12:09):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 396 s
   PASS  clocks       16 of 16 items passed, 1173 s
   PASS  ir           2 of 2 items passed, 1352 s
   PASS  gatesim      24 of 24 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1651 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` ran beside it on the same build (11:41 to 11:50).

Every view was built from the final database and read back:

.. code-block:: text

   odb: read back, pins match the ports
   lef: read back, pins match the ports
   netlist: read back, pins match the ports
   supply_netlist: read back, pins match the ports
   gds: read back, pins match the ports
   liberty_ss: read back, pins match the ports
   liberty_tt: read back, pins match the ports
   liberty_ff: read back, pins match the ports

The views' clock tree path arcs of ``clk`` against ``report_clock_latency``
on the final database, with the corner's libraries, ``view_func.sdc`` and
the final SPEF, each corner in an OpenROAD session of its own:

======  =======  ==================  ==================
Corner  Edge     view                final database
======  =======  ==================  ==================
SS      rising   198.8 to 299.6 ps   199.1 to 298.5 ps
SS      falling  218.7 to 329.5 ps   219.2 to 327.8 ps
TT      rising   162.4 to 248.7 ps   162.9 to 247.8 ps
TT      falling  171.9 to 268.0 ps   172.6 to 266.4 ps
FF      rising   144.8 to 223.9 ps   145.1 to 223.2 ps
FF      falling  149.4 to 237.9 ps   150.0 to 236.4 ps
======  =======  ==================  ==================

Every view is within 1.7 ps of the database, and the FF view's arcs are the
fast corner's own. The LEF and the SS and FF views are byte for byte those
that ``make handoff`` wrote on r33's build. The TT view lists the two setup
arcs of ``rst_n`` (to ``clk`` and to ``pclk``) in the other order, with the
same values.

Not run or not checked
----------------------

DRC ran on the 66 of 330 windows that the command samples. The SRAM macros
have typical-only views and no layout, so the paths, power and drop at them
are estimates. No dynamic drop analysis, peak power or current density was
run. The layout picture in runs/layout.png is r34's final database.
