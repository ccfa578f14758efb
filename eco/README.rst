Release 1.3's metal-only ECO
============================

These files are release 1.3's refill read repeat as a metal-only ECO on
release 1.2's final database: ``refill_repeat.tcl`` wires the spare cells
listed in ``spares.txt`` as the repeat logic and routes the changed nets
again, ``rtl.patch``, ``model.patch`` and ``tb.patch`` are the matching
changes of the RTL, the reference model and the testbench, applied to a
copy of the sources, ``netlist_diff.py`` compares the two netlists, and
``eco.mk`` drives them. ``wcc_eco.toml`` is the sign-off configuration of
the ECO layout.

Since release 2.0 the repeat is ordinary RTL, so no later layout needs these
files. They are kept here as they were and are outside the build and CI of
this commit: the Makefile does not include ``eco.mk``, and nothing reads
the folder.

They run at commit 68a2075, where the Makefile includes ``eco/eco.mk`` and
the configuration lies at ``signoff/wcc_eco.toml`` (``git checkout
68a2075``, then ``make signoff``). Run r29 at commit 0cfa5af signed that
layout off (runs/r29_release_13_clean_build.rst).
