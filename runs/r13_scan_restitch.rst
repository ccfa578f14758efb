r13: scan chains stitched again in the order of the clock tree's leaves
=======================================================================

Run r10 inserted 8,589 hold buffers at the clock stage, 11.4% of its cells.
``scripts/hold_classes.tcl`` classes the hold misses of a database with a
clock tree at both corners, before repair, by what the path starts from and
ends at. On r10's ``9_cts.unrepaired.odb`` (placement parasitics):

.. code-block:: text

   misses port input              825  slack   -19.9   -57.6  skew    -2.1    44.6  fast  69%
   misses scan shift             5018  slack    -2.1   -54.5  skew     0.2    27.8  fast  97%
   misses register to register    435  slack    -9.9   -30.3  skew    19.6    62.0  fast 100%
   misses into macro               54  slack    -3.3   -22.7  skew     2.9    20.5  fast 100%

The plain skew of the shift pairs is about 0. What the hold check charges
(late capture clock against early launch clock, less the pessimism removed)
is 10 ps for two flops on one leaf and 27 ps for two flops under different
branches, because the clock path below the split point is derated and not
credited. Of the 11,823 shift pairs, 8,195 crossed leaves. Same-leaf pairs
had no miss at all.

The trial stitched the eight core chains of that database again with
``flow/scan_restitch.tcl`` (leaves in a snake through the core, each leaf's
flops nearest first, eight chains of 1,469 flops), in a scratch session that
first put the nine scan_out gates in, as the scan stage now does. 305
repeaters of the old chains were left driving nothing and were removed.

.. code-block:: text

   428 leaves, 427 shift pairs cross from one leaf to another
   scan same leaf     11354  under      0  slack    15.6  skew     0.0    10.3
   scan same branch     169  under      9  slack    13.6  skew     0.0    15.0
   scan other branch    300  under    210  slack    -0.4  skew     0.1    26.7

==============================  ==============  ==============
Hold misses before repair       r10             r13 restitched
==============================  ==============  ==============
scan shift                      5,018           219
port input                      825             827
register to register            435             429
into macro                      54              57
total                           6,332           1,532
==============================  ==============  ==============

The port inputs need their buffers. Their budgets hold from 0 ps at the mean
clock arrival, as the specification states, and the check sets the
reference register's early clock against the capture register's late one,
about 45 ps. 348 of the register-to-register misses are one transfer,
``u_refill.r_data`` into ``refill_p_data`` and ``refill_q_data``, whose
registers sit on gated subtrees clocked 20 to 30 ps later than the source.
That class was not worked on.

The restitch is now part of the clock stage, after the tree and before
repair. Hold repair itself was not rerun in this trial; the next full build
gives the buffer count.
