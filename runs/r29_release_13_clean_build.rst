r29: release 1.3 in one clean run
=================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
0cfa5af into an empty build folder, beside the locked limits, started at
18:52:42 UTC and ended at 21:37:14 with exit status 0, after 2 h 44 min at 4
threads (8 in the detailed routes). It is r28 again at the commit that has
the make fix of r28 (the ECO's views wait for its stream), and this time it
ran through without a stop.

============================================  ========
Step                                          Done at
============================================  ========
release 1.2 synthesis                         18:54
release 1.2 detailed route                    19:59
release 1.2 final database                    20:50
resynthesis of the patched RTL                20:55
the ECO's detailed route (``10_eco.odb``)     21:11
the ECO's final database                      21:13
both sign-offs, clock reports, own checks     21:37
============================================  ========

Release 1.2's final database and DEF are byte for byte r28's (and so r25's),
and the ECO's database, final database and DEF are byte for byte r28's,
which is trial g of run r27. ``runs/signoff.csv`` came out of the run
unchanged, so every figure of r28's record holds for r29 too.

.. code-block:: text

   SIGNOFF PASS wcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock report func ss: PASSED   (and func tt, func ff, shift ss, shift tt, shift ff)
   scan shift: pass
   xcheck: pass
   cell mix: pass, SLVT is 1.7% of standard cells (limit 25%)
   check_floorplan: 77 passed, 0 failed

   17 spares used, as listed in eco/spares.txt
   40 nets routed again, 8 of them spare tie nets

   PASS  frozen       8 of 8 items passed, 185 s
   PASS  gatesim      24 of 24 items passed, 741 s
   PASS  equiv        6 of 6 items passed, 827 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS wcc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock report func ss: PASSED   (and func tt, func ff, shift ss, shift tt, shift ff)
   xcheck: pass
   cell mix: pass, SLVT is 1.7% of standard cells (limit 25%)
   check_floorplan: 82 passed, 0 failed
   scan shift: pass
   FAIL: 1 spare inputs not on a tie net of their cluster: ['spare_22_nand2x1_0/A on _03136_']
   eco-spare-check: pass, the ECO's database passes and the copy with spare_22_nand2x1_0 wired fails

The ``FAIL`` line is the placement check on the copy with one unused spare
wired, which must fail. The spares, the rerouted nets and the
before-and-after table against r25 are those of r28's record, since the
databases are the same.

Release run and hand-off
------------------------

The release run of the sign-off command judged r29's build from the r29
checkout, with its runs/signoff.csv and an output folder of its own
(``signoff run signoff/wcc_eco.toml --release -j 6 --out
build/signoff/release_eco``, 21:39 to 21:59):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 225 s
   PASS  gatesim      24 of 24 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make eco-handoff`` ran beside it on the same build (21:39 to 21:45). Every
view was built from the ECO's final database and read back, and the SS
Liberty view is byte for byte r28's:

.. code-block:: text

   odb: read back, pins match the ports
   lef: read back, pins match the ports
   netlist: read back, pins match the ports
   supply_netlist: read back, pins match the ports
   gds: read back, pins match the ports
   liberty_ss: read back, pins match the ports
   liberty_tt: read back, pins match the ports
   liberty_ff: read back, pins match the ports
   summary: ... total 1260, 17 in use

The clock tree path arcs of ``clk`` in each Liberty view were compared with
``report_clock_latency`` in an OpenROAD session on the ECO's final
database, with the corner's libraries, ``view_func.sdc`` (which sources the
grade's derates) and the final SPEF:

======  =======  ==================  ==================
Corner  Edge     view                final database
======  =======  ==================  ==================
SS      rising   198.5 to 289.9 ps   198.9 to 288.9 ps
SS      falling  218.2 to 317.7 ps   218.7 to 316.1 ps
TT      rising   162.1 to 240.7 ps   162.4 to 239.7 ps
TT      falling  171.4 to 258.6 ps   172.1 to 257.0 ps
FF      rising   143.7 to 216.4 ps   144.0 to 215.7 ps
FF      falling  148.6 to 229.1 ps   149.2 to 227.6 ps
======  =======  ==================  ==================

Every view is within 1.7 ps of the database, against 1.5 ps at SS for
release 1.2's views in run r21.
