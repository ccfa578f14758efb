r30: release 1.3's sign-off with the wider bench
================================================

Commit dfd8e92 widens release 1.3's testbench (``eco/tb.patch`` and
``eco/model.patch``): the stop of the fragment stream is checked from the
refill's beat 0 through the LOAD, the hold of the stalled beat is timed and
held to the Length of the stop in four steps, and ``SPILL_BASE`` writes are
aimed at the LOAD response cycle and the cycle before it (the verification
document, Release 1.3 testbench). r29 had signed off the ECO with the bench
as it was before. To judge the ECO's netlist with the new bench, a copy of
r29's checkout and build folder was brought to dfd8e92 and ``make
eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` was run in it, from
21:39 to 22:13 UTC.

make rebuilt only the patched source copy. The patched RTL is unchanged,
so the resynthesis, the ECO stage and the ECO's final database stood as r29
built them, and the run re-ran the sign-off command, the clock report and
the own checks:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 727 s
   PASS  coverage     3 of 3 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1674 s
   PASS  frozen       8 of 8 items passed, 180 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS wcc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock report func ss: PASSED   (and func tt, func ff, shift ss, shift tt, shift ff)
   scan shift: pass
   xcheck: pass
   check_floorplan: 82 passed, 0 failed
   eco-spare-check: pass, the ECO's database passes and the copy with spare_22_nand2x1_0 wired fails

gatesim ran the twelve runs of the new bench on the ECO's final netlist.
The figures that the command wrote to runs/signoff.csv are unchanged, so
coverage (99.8% of lines and branches) and the mutants caught (93.3% and
95%) are r29's.

Not run at dfd8e92: a clean ``make signoff``. Release 1.2's part does not
read the changed patches, and r30 reused r29's build for the ECO.

Four-state reset check with a refill
------------------------------------

Commit bee7808 and the three after it add a spill and a refill with a bad
first burst and a good repeat to the four-state reset check, with the
refill and AXI4 error counters read at the end (the verification document,
Reset in four states). The check was run on the r30 checkout at a5b51c6 on
both RTLs, and on a copy of the patched RTL whose repeat flag is not
cleared:

.. code-block:: text

   release 1.2:  18 control outputs checked over 1343 clk cycles after reset, 0 unknown
                 xcheck: pass
   release 1.3:  18 control outputs checked over 1360 clk cycles after reset, 0 unknown
                 xcheck: pass
   flag copy:    18 control outputs checked over 1343 clk cycles after reset, 0 unknown
                 XCHECK FAIL (counters wrong: REFILL_COUNT 1 and AXI_ERROR_COUNT 0)

The other own checks and the sign-off command were not run again at
a5b51c6, since the check reads the RTL only and no other input changed.
