r43: trials of the clock tree round the parity block
====================================================

Trials t1 to t8 built release 2.2's clock stage on release 2.1's placement
(A) and on a placement of the same netlist at a global placement density of
0.70 (B), and judged each tree on the clock stage's own figures: the clock
report on the stage's database with a global route of the route stage's
settings, at SS. None of them went past the clock stage except t8 (A), whose
route and ECO stages ran as an early check of those scripts (run r44). A is byte for
byte release 2.1's placement: the new macro grid (Physical design, Power
grid) moved no cell. B moves 59,377 of 69,346 instances by 29.7 um on average
and starts at -32.9 ps of setup after placement, against -25.0 ps for A.

==========  =====  ==========================================  =====  ======  ======  ========  ================================
Trial       Place  Tree                                        Rule   Insert  Skew    Worst     Worst pin
                                                               drops  (ps)    (ps)    slew      
==========  =====  ==========================================  =====  ======  ======  ========  ================================
r40 (2.1)   A      across the block                            7      321.6   58.7    50.4      first trunk net, 113 um
t1          A      round the block, nine levels, taps at the   20     355.5   77.1    87.9      corner spokes, 96 um tap net
                   block's corners, one lane                                                    to three spokes
t1b         A      t1 with a level more, taps over the edges'  26     364.4   58.6    45.5      a side buffer's five taps
                   middles, lanes, channel ends spread
t2          A      t1b, trunk layers unadjusted, four spokes   1      366.5   58.9    58.3      a branch of eight leaves in the
                   a tap, branch splits on slew                                                 south-east
t4, t5      A, B   nine levels, taps at the corners, one       1, 1   344.6,  64.5,   46.2,     corner tap nets
                   corner spoke a tap                                 354.4   73.1    48.5
t6          A, B   eight levels (no feed level), extracted     1, 0   325.4,  72.0,   60.4,     a leaf of 28 Q FIFO flops east
                   wire figures, two routes of splits                 335.8   78.1    65.8      of the block; a spoke net
t7          A, B   t6, two loads a spoke, crowded leaves east  1, 1   327.7,  72.7,   58.1,     the last trunk net, 55 um to
                   of the block, end buffers of three taps           329.9   67.9    58.1      seven end buffers
t8          A, B   t7, first trunk buffer 35 um up, the last   1, 1   324.3,  66.7,   47.2,     a corner tap net at SS; the
                   40 um before the ends, four taps an end,           328.6   69.3    46.9      gates on corner spokes at FF
                   splits on the estimate without the rule
==========  =====  ==========================================  =====  ======  ======  ========  ================================

Rule drops are the nets whose trunk rule the global route took off
(GRT-0273). The clock stage's figures of release 2.1 (run r41) are given for
comparison; that route used 10% on every layer and the kit's wire figures.

What decided each step:

* t1 crossed nothing but lost the rule on twenty nets. Its taps at the
  block's north-west and south-west corners drove spokes at the far corners
  over 96 um to three loads (87.9 ps), and the nets along each edge shared
  one lane. A global route of t1's database with the trunk layers at no
  adjustment, the signal layers still at 10%, took the rule off one net
  instead of twenty, since the signals use about 15% of M6 and 4% of M7.
* t1b put the north and south taps over the middle of each edge behind a
  level of side buffers, which cut the long nets but took the insertion to
  364 ps, and the lanes alone did not stop the rule drops at 10%.
* t4 and t5 went back to nine levels with one corner spoke a tap and kept
  the slews near 46 ps, but B's insertion reached 354 ps.
* t6 dropped the feed level: gates take the region buffers' place. The
  insertion fell by about 20 ps, and the estimate with the extracted wire
  figures (16.9 ohm/um and 0.122 fF/um, run r41) showed slow nets that the
  kit's figures had hidden: five gates on one corner spoke and crowded
  leaves east of the block.
* t7 cut the loads of the spokes and added end buffers, but its last trunk
  net then drove seven of them.
* t8 moved the first trunk buffer 35 um up from the pin and the last one
  40 um before the end buffers. Its clock stage had estimated the upper nets
  with the trunk rule on, which divides their resistance by three, and so
  split none of the channel's long branch nets in t7; with the rule taken
  off for the estimate they were split. One net lost the rule in 10 rounds of
  the global route and none in 30 (A's database).

A first build of t8 with its first trunk buffer 25 um from the pin (the
port's net to it read 42.7 ps at 35 um on the placement estimate) and 30
rounds of the global route everywhere was stopped after its clock stage:
its own figures gave 337.3 ps of insertion, 80.2 ps of skew and 72.7 ps at
a corner spoke's input. Global routes of t8's clock-stage database with
the report at 11 to 30 rounds showed why (run r44): beyond 10 rounds the
router keeps the rule on every net but detours the trunk nets along the
block's north edge. The build of release 2.2 is t8 with its first trunk
buffer 25 um from the pin and 10 rounds.

Not run: t3 (t2 on B) and a trial between t1b and t2 were stopped when the
next change was ready. These figures are the clock stage's, and only the
detailed routes of B and of the build (runs r45 and r46) read the final
ones.
