r28: release 1.3 build
======================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
6c13489 into an empty build folder, beside the locked limits, started at
15:05 UTC. It built release 1.2 from synthesis to its views, then ran side
by side the sign-off of release 1.2's layout and release 1.3's ECO with its
own sign-off, clock report and own checks, at 4 threads (8 in the detailed
routes).

Release 1.2's part passed in full. The ECO's part stopped after the ECO's
final database, in the step that builds its Liberty views, because of a
fault in ``eco/eco.mk``: under the top level's ``make -j 2`` the stream and
the views were built at once, both wrote the ECO's GDS, and one of them
found its partial file moved away:

.. code-block:: text

   mv: cannot stat 'build/eco/wcc/11_final.partial.gds': No such file or directory
   make[2]: *** [flow/back.mk:124: build/eco/wcc/11_final.gds] Error 1
   make[1]: *** [eco/eco.mk:49: eco-views] Error 2

Commit ad8de3b makes the views wait for the stream. The checkout was
brought to that commit, the ECO's stream and views were deleted, and
``make eco-signoff SIGNOFF_FLAGS=--record`` went on in the same build
folder from 17:51. Its stamps showed the ECO's database and resynthesis as
current, so it rebuilt the stream and the views and ran the ECO's sign-off,
clock report and own checks. Release 1.3's sign-off therefore comes from one
clean build plus that continuation, not from a single clean run.

Release 1.2's part
------------------

Release 1.2's final database was ready at 17:08. It is byte for byte r25's,
as in r26. Its sign-off and checks:

.. code-block:: text

   SIGNOFF PASS wcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock report func ss: PASSED   (and func tt, func ff, shift ss, shift tt, shift ff)
   scan shift: pass
   xcheck: pass
   check_floorplan: 77 passed, 0 failed

The ECO
-------

The resynthesis of the patched RTL was done at 17:13, the ECO's detailed
route at 17:30 and its final database at 17:32. The ECO's database is byte
for byte the one of trial g of run r27:

.. code-block:: text

   17 spares used, as listed in eco/spares.txt
   40 nets routed again, 8 of them spare tie nets
   0 routing violations
   212 of 212 kept rule nets put back as they were, 0 moved by the router:
   [INFO DPL-0001] Placed 0 filler instances.

The ECO's sign-off, from the continuation at ad8de3b, with release 1.2's
final database of r28 as the frozen start:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 193 s
   PASS  electrical   13 of 13 items passed, 234 s
   PASS  slack        42 of 42 items passed, 235 s
   PASS  routing      6 of 6 items passed, 570 s
   PASS  gatesim      24 of 24 items passed, 668 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  clocks       16 of 16 items passed, 818 s
   PASS  equiv        6 of 6 items passed, 831 s
   PASS  mutants      2 of 2 items passed, 869 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS wcc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock report func ss: PASSED   (and func tt, func ff, shift ss, shift tt, shift ff)
   scan shift: pass
   xcheck: pass
   check_floorplan: 82 passed, 0 failed
   FAIL: 1 spare inputs not on a tie net of their cluster: ['spare_22_nand2x1_0/A on _03136_']
   eco-spare-check: pass, the ECO's database passes and the copy with spare_22_nand2x1_0 wired fails

The equivalence check and the RTL check compared the final netlist with the
resynthesis of the patched RTL and with the patched RTL, and gatesim ran
release 1.3's bench on the final netlist. The figures were written to
``runs/signoff.csv`` under ``wcc-eco``.

Before and after
----------------

=================================  ==================  ==================
Figure                             r25 (release 1.2)   r28 (release 1.3)
=================================  ==================  ==================
cells added, removed, moved        none                0, 0, 0 (0 resized)
spares in use                      0                   17
nets rerouted                      none                40 (ceiling 40)
setup, worst of both modes (SS)    +11.0 ps            +10.7 ps
hold, worst (FF)                   +3.5 ps             +3.5 ps
repeat logic, worst setup          none                +388.5 ps (arvalid)
data slew over 80 ps               none                none
clock slew, worst                  44.7 ps             44.7 ps
flag's leaf (state[0] clock pin)   25.0 ps             28.3 ps
flag's clock pin                   (tied)              28.1 ps
clock insertion, skew (SS)         302.8 ps, 47.5 ps   302.8 ps, 47.5 ps
clock wire on M6 and M7            91.2%               91.2%
static IR drop                     1.48% (10.4 mV)     1.48% (10.4 mV)
power at the workload              70.8 mW             70.9 mW
mutants caught                     93.3%, 95%          93.3%, 95%
=================================  ==================  ==================

The leaf and repeat-logic figures come from one STA session at SS and FF on
the same database (trial g of run r27, byte for byte r28's ECO database).
The rest are the sign-off command's and the clock report's. The worst setup
path of the block lost 0.3 ps, and we have not traced which of the
rerouted nets moved it.

``make eco-handoff`` then built release 1.3's views from the ECO's final
database and read each back:

.. code-block:: text

   odb: read back, pins match the ports
   gds: read back, pins match the ports
   liberty_ss: read back, pins match the ports
   summary: ... total 1260, 17 in use

The release run of the sign-off command on this build, from the r28
checkout with its runs/signoff.csv and an output folder of its own:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wcc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run: a single clean run without the continuation.
