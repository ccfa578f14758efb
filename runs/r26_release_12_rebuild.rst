r26: release 1.2 built again
============================

Release 1.3 is made on release 1.2's final database, so the build must give
that database again from the committed files. A clean clone of commit
1992842, the last commit of release 1.2, was built with ``make gds`` into an
empty build folder at 4 threads (8 in the detailed route), as in r25.

The final database, its DEF and its netlist are byte for byte the same as
r25's. So is the synthesized netlist. The SPEF differs only in its
``*DATE`` line, and the GDS only in the date fields of its library and
structure records (1,200 bytes, all inside BGNLIB and BGNSTR records).

.. code-block:: text

   1_synth.v     e50c9676da30 e50c9676da30 same
   11_final.def  ad690d189c7f ad690d189c7f same
   11_final.v    0a121691519c 0a121691519c same
   11_final.odb  90b1b0583dd8 90b1b0583dd8 same
   11_final.spef 1e2c2a18afee 0c0f7a53dc80 DIFF (*DATE only)

The first twelve digits of each file's MD5 sum are shown, r25 first. The ECO
trials of r27 therefore ran on the same start database that a clean build
gives, and the ECO's spare list, found by query, holds for both.

The sign-off command was not run on r26, since its database is r25's.
