Physical design
===============

``wcc`` is one flat hard block in ASAP7. Data flows west to east: fragments
enter on the west edge, pass the GF lanes and the parity store in the middle,
and leave with their parity on the east edge. AXI4 spill and refill sit on
the north edge, and completions, APB and test on the south edge. The flow
that builds it is ``flow/flow.mk`` with one script per stage in ``flow/``, and
the scripts derive the macro places and the grid from the fixed outline and
the macro views.

Release 2.0 goes through release 1.2's stages, closed at 1.110 ns (900 MHz)
instead of 1.176 ns, with its refill read repeat synthesized from the RTL
where release 1.3 wired it in metal from spare cells, and with a clock gate
on the payload of each output register.

Floorplan
---------

The outline was fixed at RTL freeze from the cell area of the frozen scan
netlist, so that standard cells and macros together fill 54% of the core,
with a width to height ratio of 3:2. We round the height up to whole rows
(0.270 um) and the width up to whole sites (0.054 um). A margin of 2.16 um
(eight rows) separates the core from the die edge and carries the pins. The
result is written into ``flow/flow.mk`` as constants (``CORE_WIDTH``,
``CORE_HEIGHT`` and ``CORE_MARGIN``), so that repair and the post-route
repair stage (``eco``), which add cells later, can never move the outline.

======================================  =======================
Figure (frozen scan netlist, run r10)   Value
======================================  =======================
Standard cells after the scan swap      8,588.0 um2
Macros (LEF outlines)                   7,697.0 um2
Core area at 54%                        30,157 um2
Core                                    213.084 x 142.020 um (3,946 sites, 526 rows)
Die                                     217.404 x 146.340 um
Die area                                31,814.9 um2
Starting utilization                    53.8%
======================================  =======================

As an example of the derivation, (8,588.0 + 7,697.0) / 0.54 = 30,157 um2, and
the height is the square root of 30,157 / 1.5, which is 141.79 um, rounded up
to 526 rows. The width is 1.5 times the height, 213.03 um, rounded up to
3,946 sites. The plan's estimate of 195 x 130 um assumed 50,000 cells. The
frozen netlist has about 55,000, of which 11,700 are flip-flops, and scan
adds a quarter to each flip-flop's area, so the core came out larger. Every
release since 1.1 keeps this outline, release 2.0 included.

Cells grow after the scan netlist. Repair of slew and capacitance at the
80 ps limit, and later the clock tree and hold buffers, add area, so the
placed utilization lies a few points above the starting figure.

Macro placement and channels
----------------------------

All eight macros are single-port fakeram views whose signal pins lie on the
west edge (M4) of the unturned macro. Each is placed by instance-name query in
``flow/macros.tcl``, with coordinates computed from the core outline and the
macro sizes. ``place_macro`` then moves each macro by less than one track so
that its pins lie on the M4 tracks.

==========================  ================  ===========  ===============================
Instance pattern            Master            Orientation  Place
==========================  ================  ===========  ===============================
``*u_q_even*``              fakeram7_64x256   MY           parity block, west column, low
``*u_p_even*``              fakeram7_64x256   MY           parity block, west column, high
``*u_q_odd*``               fakeram7_64x256   R0           parity block, east column, low
``*u_p_odd*``               fakeram7_64x256   R0           parity block, east column, high
``*u_map_bank0*``           fakeram7_256x32   MY           south-west corner
``*u_map_bank1*``           fakeram7_256x32   R0           south edge, east of bank 0
``*u_stripe_ram*``          fakeram_256x64    R0           south edge, east of bank 1
``*u_context_ram*``         fakeram_32x46     MY           west edge, above the banks
==========================  ================  ===========  ===============================

The four parity macros form a 2x2 block. The even column is mirrored, so its
pins face east, and the odd column faces west. Both read-modify-write paths
therefore meet in one channel of 25 um between the columns, where the select,
the XOR and the write-back registers of both banks are placed. The block
keeps a strip of 30 um free along the east edge for the transport, P and Q
FIFOs and their output registers, which puts the block's centre east of the
core's centre. The block is centred vertically, which leaves 24 um above it
for the spill and refill buffers next to the AXI4 pins, and 24 um below.
P sits one M4 track above Q, so that the snap to the tracks cannot make them
overlap. The 0.048 um gap is narrower than one row and holds no cell.

The completion macros sit along the south edge at the west end, next to the
completion and APB pins. Bank 0 is mirrored so that both banks face one
channel of 12 um, where the command-map logic of both banks is placed. The
stripe table faces back towards bank 1 across a second channel of 12 um. The
context table sits against the west edge, 12 um above the banks, with its
pins facing east towards the tag CAM and the ingress logic.

Each macro has a halo of 1.08 um (four rows). The rows are cut there, and a
hard placement blockage covers it, so that global placement keeps out of it
as well as the legalizer, and no cell is placed against a macro edge. We kept
the halo small because the fakeram inputs need room for hold buffers close to
their pins (about five buffers per input). The channels give that room.

Pin plan
--------

Pins are assigned to their edge by port-name pattern in ``flow/pin_plan.tcl``.

=======================  ======  ==========  ===========================================
Interface                Edge    Layers      Range
=======================  ======  ==========  ===========================================
fragment in              west    M4, M6      above the context table and its halo
transport, P, Q out      east    M4, M6      the whole edge
AXI4 master              north   M5, M7      the whole edge
clk, rst_n               south   M5, M7      the first 4 um east of the core's corner
completions, APB, test   south   M5, M7      the rest of the edge
=======================  ======  ==========  ===========================================

The east edge carries the most pins (832). Its 142 um give about 2,950 M4
tracks and 2,200 M6 tracks, so the pins take about one track in six.

Global placement places the cells once without the pins, then the pins are
assigned again inside their edge ranges, close to the cells they serve, and
placement runs again with them.

Clocking
--------

``clk`` enters on the south edge at the south-west corner. A trunk of BUFx24
repeaters at most 110 um apart carries it north along the map channel and
east to a tap beside the parity block at its middle height, on wide wires on
M6 and M7 (three times the minimum width, from the grade script). Below the
tap the tree is built from the sinks up in five levels (spoke, feed or clock
gate, region, branch, leaf), so that every flop sits at the same depth. The
back end document gives the sizes of each level. Leaf nets, from the leaf
buffers to the flip-flops and macro clock pins, route below M6. Each macro
clock pin has a leaf of its own next to the pin, so that the macros are
clocked with their neighbouring flip-flops. Up to release 2.0 that leaf was a
BUFx16f buffer, and from release 2.1 it is the macro's clock gate (Macro clock
gates).

The targets are an insertion delay of at most 350 ps and a skew of at most
80 ps at SS, a slew of at most 50 ps at every clock pin, and at least 90% of
the clock wire above the leaf level on M6 and M7. The budget of the tree on
The 350 ps at SS is split into three parts. Pin to tap takes at most 130 ps
(port drive, two trunk stages and the tap buffer), tap to branch at most
150 ps (spoke, feed or clock gate, region and branch, four stages of about
35 ps), and branch to leaf at most 45 ps (leaf buffer and leaf wire), which
leaves 25 ps for routing. On a detailed route of the tree on r10's placement,
extracted, the latest flop (transport FIFO, 303.9 ps) took 124.9 ps to the
tap, 139.4 ps from the tap to its branch buffer (spoke 39.1, clock gate 27.0,
region 31.9, branch 41.4) and 39.6 ps below it (leaf buffer 35.8, wire 3.8).
The earliest flops, behind the small configuration gates, arrived at
248.1 ps, which sets the skew of 55.8 ps.

Each output register's payload has a clock gate of its own (the
specification, Output registers). Its flops sit next to their pins, the
transport, P and Q registers on the east edge and the W register on the
north edge, so each gate is placed with them. A gate of the tree takes the
place of a feed buffer and drives region buffers, as for the FIFO entries.
The head and I1 data registers of ``ingress`` have a gate each as well. The
valid flop of each output register stays on an ungated leaf.

A gate whose flops are spread out cannot hold the 50 ps slew on one net.
The transport FIFO's entries lie on both sides of the parity block, and in
trial r31d the gate of one entry drove five region buffers over
115 x 59 um, with 76.8 ps at the far one before routing. The tree therefore
copies a gate whose region buffers lie more than 100 um apart (half
perimeter), one copy for each group of them within that distance, on the
same enable (``CTS_GATE_DIAMETER``). Every copy sits at the depth of a feed
buffer, so no flop moves deeper in the tree. A buffer level under the gate
would have added about 35 ps to those flops and broken the 150 ps from the
tap to the branch buffers (design review, finding T3). Each copy is a feed
of its own, so copies are kept few. At 50 um run r32 made 20 copies, and
its tree went from 16 spokes and 4 taps to 29 spokes and 8 taps, with
51.3 ps at the taps' inputs at FF and only 89.4% of the upper clock wire on
M6 and M7. At 100 um run r34 made 6 copies, with 22 spokes and 6 taps,
45.9 ps at the worst clock pin at FF and 90.3% on M6 and M7.

The buffers above the branch level draw the largest currents of the tree.
Where the tree pushes them out of a macro's keepout they land at the ends of
the rails, and in run r32 four of them beside a parity macro, 5.7 um from
the nearest VDD stack, dropped VDD by 14.5 mV (2.07%). Each tap, spoke, feed
and region buffer therefore moves sideways to stand between the VSS and VDD
straps of the nearest M9 pair, which are 2 um apart, unless that point lies
in a keepout. In run r34 that moved 88 buffers, and the worst
VDD drop fell to 11.8 mV (1.69%), at a branch buffer in the south-west.

``pclk`` serves only the APB bridge, the APB side of the crossing and one
scan chain, and gets a small tree of its own rooted next to its pin.

Power grid
----------

==========  ==========  ==========================  ===========================================
Layer       Direction   Shapes                      Role
==========  ==========  ==========================  ===========================================
M1, M2      horizontal  0.018 um follow-pins        cell rails, one pair per row
M5          vertical    0.216 um / 0.12 um, 2.16    straps over each macro, onto its M4 supply
                        um                          pins (small macros / parity macros)
M6          horizontal  0.16 um, 2.16 / 4.32 um     straps over each macro
M7          vertical    0.16 um, 2.16 / 4.32 um     straps over each macro
M8          horizontal  0.16 um, 2.16 um            mesh, each strap on a rail of its own net
M9          vertical    1.6 um, 10.8 um             mesh and block supply pins
==========  ==========  ==========================  ===========================================

The pitches are those of one net; the other net's strap runs beside it. In
the core the supplies use only the follow-pin rails and the via stacks from
M9 down to M2. Over the macros, the macro grid joins each macro's M4 supply
pins to M5 straps, and the M5, M6 and M7 straps and the M8 mesh to each other
by via arrays at every crossing. The M9 straps run to the die edge and are
the block's supply pins, so the chip feeds the grid from the top.

The M8 straps are built as a grid of their own. In one grid with the rails,
pdngen drops every M9-to-M2 stack that lands between two M8 straps, because
the M8 pad of the stack is narrower than the layer's minimum width, and the
rails there would be left unconnected. The via arrays between the M8 and M9
straps and down to M2 use a cut pitch of 0.114 um, and those of the macro
grid above M5 one of 0.078 um, to keep the cut spacing of the kit's GDS
rules.

Every rail stack passes through M8, so an M8 strap must not cover a rail of
the other supply. Each M8 strap is 0.16 um wide and centred on a rail of its
own net (VSS on a row boundary, VDD on the next one, 0.27 um above). A 1.6 um
strap covers three rails of the other net, and in run r09 the stacks of those
rails shorted to it in 1,055 places. M8 carries no signal, and in the core an
M8 strap meets only the M9 straps, so its pitch costs no routing track.

The grid is sized for the current it carries. At the workload the cells
draw 71.6 mW (run r11), 102 mA from 0.7 V, spread over the core, and the
sign-off command's power check gives each macro 5.4 to 5.5 mW (3 mW of its
own plus its Liberty power), 7.8 mA at its M4 supply pins. The limit is 2%
of 0.7 V, 14 mV per rail. The resistances are those of the kit as the
sign-off command reads them: a V4 or V5 cut is 11.8 ohm, a V6 or V7 cut
8.2 ohm, a V8 cut 6.3 ohm, and a 0.16 um strap on M6 to M8 about 2.5 ohm/um.

The old grid (M9 and M8 straps every 10.8 um, M5 macro straps tied straight
up to M8) missed at the macros. The small context table (6.1 x 11.2 um) is
crossed by one M8 strap of each net, and its 7.8 mA went up through three
single-cut stacks of 28 ohm each, which gave 82.6 mV, 11.8%, in runs r11 and
r16; the completion map banks read 16.2 mV, 2.3%. Run r14 tried an M8 strap
on every rail, which gives an M5 strap a crossing every 0.54 um, but the
13,438 single-cut stacks left as many 54 x 32 nm M6 pads on signal tracks
over the macros, and detailed routing stalled at about 6,000 M6 violations.

The present grid keeps every via on a strap. Continuous M6 and M7 straps
over each macro turn each crossing into a via array of four cuts or more,
and M8 every 2.16 um gives the M7 straps a crossing every 2.16 um; global
routing sees the straps as blockages and plans the signals around them.
Over the context table each M5 strap is 0.216 um wide, so that each crossing
with an M4 pin holds more than one cut. The cells' worst drop was at rails that end on a macro's halo, where the
stack under the nearest M9 strap is dropped and the rail is fed from one side
only: 16 mV at the clock taps west of the parity block (run r11). The M9
straps are offset (0.94 um) so that a VDD stack stands 1.2 um west of that
halo and a VSS stack 3.2 um west of it.

The grid was judged before the build by the sign-off command's ``ir`` check
(``--only ir`` with its own ``--out``) on run r16's final database with its
supply grid rebuilt (``scripts/grid_trial.tcl``), since the check needs
routed nets for its power. Those trials are IR figures only; the signal wires
were not routed against the new grid:

=====  ===============================================  =========  =========
Trial  Change from the old grid                         VDD        VSS
=====  ===============================================  =========  =========
old    r16's own grid                                   11.80%     11.58%
a      M9 5.4 um, M8 2.16 um, M6/M7 straps over macros  1.52%      1.49%
b      a, with 0.216 um M5 straps on the small macros   1.37%      1.12%
c      a, with M5 every 1.08 um on the small macros     1.37%      1.19%
d      b, with the M9 straps offset to 0.94 um          0.96%      1.02%
e      d, with the M9 straps every 10.8 um              1.41%      1.17%
=====  ===============================================  =========  =========

On VDD, trials b and c are both set by the cells at the clock taps west of
the parity block (9.6 mV). At the context table, b's wider M5 straps give
7.2 mV and c's denser ones 8.9 mV, so b is kept, and d, b with the M9 straps
offset, removes the taps' drop. In trial d the context table reads 6.7 mV on
VDD and 7.2 mV on VSS, the other macros 1.3 to 2.4 mV, and the cells at most
5.2 mV on VDD and 6.3 mV on VSS.

Run r18 built trial d's grid. Its sign-off IR check passed, but the rail
stacks under twice as many M9 straps block, with their M6 and M7 pads, the
three tracks that a trunk-rule clock wire needs near the clock buffers, and
the clock wire's M6/M7 share fell from r17's 90.8% to 86.8% on the route. The
grid as built is therefore trial e, d with the M9 straps every 10.8 um again:
1.41% on VDD, set by the cells at the clock feed buffers in the parity
channel (9.9 mV), and 1.17% on VSS, set by the context table (8.2 mV).

Release 2.0 keeps this grid. Its cells draw the same charge per cycle at a
clock 6.0% faster (900.9 / 850), so their current rises by that much. Release
1.3's sign-off gave 1.48% (10.4 mV) at 850 MHz, and if every current rose with
the clock that would become 11.0 mV, 1.57%. The IR check holds each macro at
its fixed 3 mW, so we expected about 1.6% at most, against the 2% limit.
Release 2.0's sign-off in run r34 gave 1.69% (11.8 mV) on VDD and 1.42% on
VSS, a little over that estimate, with the clock buffers under the straps as
described in the clock tree section.

Where a rail ends under an M9 strap at a macro grid's edge, pdngen leaves
the rail's own stack with a V8 array cut short at that edge, inside the M8-M9
array of the crossing; the two arrays' cuts then break the kit's V8 spacing
and width rules (run r18's sign-off DRC). The grid stage removes those short
arrays right after pdngen (``remove_stacked_top_vias`` in
``flow/grid_pdn.tcl``); the rail's stack still reaches the M8 strap on its
own pad. On the pins database of run r19 it removed 45 arrays, and the
supply shapes that it left equal those of r19's final database, where the
final stage had removed the same 45. Run r21, built with the repair in the
grid stage, removed the same 45 and passed the sign-off DRC.

Each stack from an M9 strap down to a rail is at most two cuts wide
(``-max_columns 2``), about 0.16 um. A stack as wide as the strap leaves a
1.5 um pad on every layer from M3 to M8 at each rail; with a pad every
0.54 um under each strap, no vertical M3, M5 or M7 wire passes under a strap,
and a third of the vertical tracks belong to the grid. Global routing counts
the tracks between the pads as free, and detailed routing then finds the
shorts (about 18,000 on M3 in a development route). With two cuts, the M3
resource that global routing finds rises by a third (run r08).

Every cell that a stage adds is joined to VDD and VSS by ``global_connect``,
and each stage that adds cells checks that every supply pin is on its net and
that each net is one connected grid.

Scan
----

Synthesis maps every register to DFFHQN. The scan stage rebuilds each of them
as the SDFH of the same drive and Vt, with SE on ``scan_en``. The reset
synchronizers and the two-flop crossing synchronizers stay out of scan. Their
first stages are found by instance name (``*_sync.*``, ``*_sync_*.*``) and
each flop that they feed, straight or through one inverter, is kept out too,
since synthesis can name a second stage after the wire it drives.

After global placement the flops are stitched by location. The core flops
are sorted by x and cut into eight stripes of equal count. Each chain climbs
the west half of its stripe and comes back down the east half, so it starts
and ends near the scan pins on the south edge. The ``pclk`` flops form chain
8. SDFH has only QN, so every stage inverts the shifted data. Each
``scan_out`` leaves through an AND2 with ``scan_en`` (``scan_out_gate_N``),
placed halfway between the last flop and the pin, so that the port stays at 0
in functional use. The buffer and tie that drove the port's constant from
synthesis are removed at the same time.

Once the clock tree is built, the eight core chains are stitched again in the
order of the tree's leaves (``flow/scan_restitch.tcl``). A shift path whose
two flops hang on different leaves sees the derate on the clock paths below
the point where they split, and pessimism removal does not credit it. In run
r10, 8,195 of the 11,823 shift pairs crossed leaves, and 5,018 of them missed
hold before repair, against none of the pairs on one leaf. The flops of each
leaf now follow one another, nearest first, the leaves follow a snake
through the core (up the west half of each stripe and down its east half),
and the list is cut into eight chains of equal count. On r10's tree this
left 427 crossings and 219 shift misses, and hold misses in all fell from
6,332 to 1,532 (``scripts/hold_classes.tcl`` before repair). The scan_out
gates stay in place and take the new last flops.

Spare cells
-----------

The block carries spare cells so that a later functional fix can be made in
the metal layers only, without new base masks. They sit in clusters on a
regular grid over the core, each cluster with enough cells for one small fix
of this design's control logic or GF datapath, and with the kinds that such
a fix needs.

We size a cluster from the fixes that this block is likely to need. A fix in
a state machine of ``ingress``, ``cpl_merge``, ``spill``, ``refill`` or
``regs`` (a missing transition, a wrong hold condition) costs one or two
flip-flops and six to ten gates, mostly NAND, NOR, AOI and OAI with an
inverter or two. A counter fix, for example a limit or a terminal count in a
4-bit counter with load, costs four flip-flops, four XOR or XNOR gates for the
increment, a compare of four to six gates and a two-input mux for the load.
In the GF datapath a fix of one lane is a few XOR or XNOR gates. The kit has
no two-input mux cell, so a spare AO22 with a spare inverter on its select
serves as one. One cluster therefore holds a state-machine fix, and two
neighbouring clusters hold a 4-bit counter. Each cluster also gets a clock
gate, so that a fix can gate the flip-flops it adds.

=============  =============================  ===========  ======  ==========
Kind           Master                         Per cluster  Total   Area (um2)
=============  =============================  ===========  ======  ==========
Inverter       INVx2_ASAP7_75t_L              2            84      4.90
Buffer         BUFx2_ASAP7_75t_L              2            84      6.12
NAND2          NAND2x1_ASAP7_75t_L            3            126     11.02
NOR2           NOR2x1_ASAP7_75t_L             3            126     11.02
AOI22          AOI22x1_ASAP7_75t_L            2            84      12.25
OAI22          OAI22x1_ASAP7_75t_L            2            84      12.25
XOR2           XOR2x1_ASAP7_75t_L             1            42      7.35
XNOR2          XNOR2x1_ASAP7_75t_L            2            84      14.70
Mux (AO22)     AO22x1_ASAP7_75t_L             2            84      11.02
Scan flop      SDFHx1_ASAP7_75t_L             2            84      30.62
Clock gate     ICGx1_ASAP7_75t_L              1            42      11.02
Tie low        TIELOx1_ASAP7_75t_L            8            336     14.70
Total                                         30           1,260   146.97
=============  =============================  ===========  ======  ==========

The grid has 9 columns and 6 rows over the core, a pitch of 23.7 um both
ways. A grid point that falls inside a macro or its halo gets no cluster,
because the cells around that macro are nearer to the points beside it.
That leaves 42 clusters. The spare stage (``flow/spares.tcl``) runs on the
legal placement and puts each cell of a cluster, widest first, into the free
site nearest to the cluster's point, so no design cell moves. Every input is
tied low through the cluster's own tie cells, at most eight inputs to a tie,
and every output is left open. The spares and their ties are placed FIRM and
marked dont_touch, and so are the tie nets, so that repair and the
post-route repair leave them alone. Every logic cell lies within 25 um of a
cluster's centre (``SPARE_REACH``), and on release 1.2's placement the
farthest one was 21.6 um away. Release 2.0 places the same plan, as in
release 1.2, on its own netlist, and no spare is in use.

The clock pins of the spare flip-flops and of the spare clock gate are tied
low like their other inputs, so the spares add nothing to the clock tree. A
fix that uses a spare flip-flop connects its clock pin to the nearest leaf
net in metal, which adds one load to a leaf that drives up to 30. We first
put the spare flip-flops on ``clk`` (run r22), so that the tree would be
built to them. The flip-flops of the clusters in the sparse south rows then
got leaf buffers of their own, one or two flops each, and the branch net
that fed those leaves reached 54.2 ps of clock slew at SS, over the 50 ps
limit. A spare clock gate is connected the same way, in front of the leaf
that it gates.

All spares are LVT, the Vt of the design's flip-flops and buffers, so that a
spare is not slower than the logic it joins. SLVT stays a repair choice
under its 25% cap. The spares add 147.0 um2, 1.4% of the design's cell area.
They are not logic of the design, so every cell count in this repository
gives them apart from the design's cells.

Macro clock gates
-----------------

Release 2.1 puts a clock gate in front of each macro (Specification, Macro
clock gates). Each macro view charges 1.345 pJ at every rising and every
falling edge of its clock pin, whatever ``ce_in`` is, so an ungated macro
draws 2 x 1.345 pJ x 900.9 MHz = 2.42 mW of clock energy, 19.4 mW for the
eight. Pin energy for everything else is 0.013 pJ. The gates take that
energy away in every cycle without an access.

The gate is the macro's leaf. It stands next to the macro's clock pin where
release 2.0 had a BUFx16f leaf buffer, and its clock pin hangs on the branch
net with the leaf buffers of the flops around it. ICGx8DC_ASAP7_75t_SL drives
the 25 fF macro pin with about 37 ps of slew at SS, and its delay is within
2 ps of the leaf buffer's at SS, TT and FF, so the macro keeps its insertion
and the hold of the parity write data (+3.5 ps at FF in release 2.0) is not
eaten. The feed-level ICGx5 would give 59 ps of slew and 17 ps more delay.

Enable budget. The gate's clock pin is one level up the tree, about 40 ps
before the flops' leaves, and its setup is about 77 ps at SS (the Liberty
table gives 64 to 77 ps at clock and enable slews of 20 to 40 ps), against
16 ps for a flop. At 1.110 ns, with 35 ps of uncertainty and the 1.113 late
derate on the 40 ps, an enable has 1,110 - 35 - 77 - 44.5 = 953.5 ps from
its launching clock edge for clock-to-output, logic and wire, against
1,110 - 35 - 16 - 6.5 = 1,052.5 ps at a flop's D input. Every macro enable
comes from flops through a few gates, so the 99 ps that the gate costs come
out of margin that its paths have. The sign-off timing of each build lists
every gate enable (Gate enables against the sign-off timing, in the back-end
notes).

Power. On the RTL's workload run the enables are high in 75% of the cycles
for each parity bank, 39% for the context table, 44% and 3.4% for the two
command-map banks and 51% for the stripe table. Gated, each macro saves
2.42 mW times its idle share, 8.8 mW in all. Release 2.0's power at the
workload is 73.0 mW in run r34 (macros 44.9, sequential 9.8, clock 7.0,
combinational 11.4, with the 1.17 mW of leakage inside those groups), so
release 2.1 should come to about 64.2 mW plus the gates' own power, against
the goal of 66.0 mW. At idle every gate is closed. Release 2.0 draws
56.6 mW at idle in run r35 (32.6 mW without the 24 mW that the
specification's limits take for the macros), and release 2.1 should draw
about 19.4 mW less, against the bar of 18.0 mW less. A closed ICGx8DC costs
about 5 fJ a cycle, 0.04 mW for the eight. Run r36, release 2.1's first
build, measured 64.1 mW at the workload, with the macros at 12.0 mW of their
own against 20.9 mW and the eight gates at 0.08 mW, and 37.1 mW at idle,
19.6 mW below release 2.0. Run r38, its clean build, measured 64.4 mW at
the workload (combinational cells 11.6 mW, the rest as in r36) and
37.084 mW at idle, 19.531 mW below release 2.0. Run r40, the clean build
that signed release 2.1 off, measured 64.430 mW at the workload (macros
36.044 mW with their 24 mW, sequential 9.744 mW, clock 7.057 mW,
combinational 11.585 mW) and 37.141 mW at idle, 19.474 mW below release 2.0.
Run r50, the clean build that signed release 2.1.1 off, measured 63.653 mW
at the workload (macros 36.052 mW with their 24 mW, sequential 9.759 mW,
clock 6.550 mW, combinational 11.292 mW) and 36.947 mW at idle, 19.668 mW
below release 2.0. These figures are estimates, because the macro views are typical-only and
their clock energy does not depend on the enable.

Decoupling capacitance
----------------------

The static IR check holds the mean current of a cycle. The block draws its
charge in a burst after each clock edge, though, when the clock tree, every
flip-flop and the macro reads switch together, and the grid can deliver only
so much current within the droop that we allow. The rest of the burst must
come from capacitance on the rails next to the cells, either the cells' own
or decap cells.

We derive the amount from the sign-off power at the workload of release 1.1
(run r21, TT at 0.70 V and 850 MHz). Each milliwatt is then 1.68 pC of
charge per cycle (P / (0.70 V x 850 MHz)).

=============================================  ==========  ========================================
Figure                                         Value       Source
=============================================  ==========  ========================================
power at the workload, all                     70.9 mW     sign-off ``power``, run r21
clock tree and flip-flops                      16.3 mW     6.5 mW clock, 9.8 mW sequential
combinational cells                            10.9 mW
macros                                         43.8 mW     typical-only views, an estimate
charge per cycle, cells                        45.6 pC
charge per cycle, macros                       73.6 pC     40.3 pC at 3 mW a macro
droop allowed within a cycle                   35 mV       5% of 0.70 V (below)
grid resistance to the worst cell              0.143 ohm   10.46 mV static drop at 73.0 mA
current of the grid at the allowed droop       245 mA      35 mV / 0.143 ohm
=============================================  ==========  ========================================

The SS corner sits 10% under the nominal 0.70 V and covers every loss of the
supply. The static drop may take 2% of it, the drop within a cycle 5%, and
the regulator and package keep the remaining 3%. The grid resistance is the
worst cell's static drop over the current of the IR check, which takes the
cells at the workload and, as the specification's limits set it, 3 mW for
each macro (27.1 + 24.0 mW at 0.70 V).

The burst is set by the clock edge. At TT the clock reaches the flip-flops
over about 50 ps and each flip-flop switches some 30 ps later, so we take the
16.3 mW of the clock tree and flip-flops (27.3 pC) as drawn within 100 ps,
273 mA on average. A macro read spreads its charge over the 218 ps access of
the views, and with 3 mW a macro the eight of them draw 40.3 pC in 200 ps,
about 202 mA. The combinational cells switch over the whole cycle, 16 mA on
average. In the first 100 ps the block then draws 491 mA against the 245 mA
that the grid gives, and the difference, 24.6 pC, must come from the rails'
own capacitance. Over the next 100 ps the draw falls to 218 mA, and the grid
recharges the rails. So the rails need 24.6 pC / 35 mV = 700 pF.

At 1.110 ns every flop, gate and macro read still switches once a cycle, so
the block draws the same charge per cycle, and its power rises with the clock
to about 75 mW at the workload (70.9 mW x 900.9 / 850). The burst stays as
it is: 27.3 pC within 100 ps, and 40.3 pC from the macro reads in 200 ps
(3.2 mW a macro at 900.9 MHz). Only the combinational cells' 18.3 pC is
spread over a shorter cycle, 16.5 mA instead of 15.6 mA, so the first 100 ps
take 24.7 pC from the rails, and the rails still need about 700 pF. What the
shorter cycle does take away is recharge time. After the macro reads, 910 ps
of the cycle are left instead of 976 ps. Through 0.143 ohm, 700 pF recharge
with a time constant of about 100 ps, so nine time constants pass before the
next edge, and each cycle starts from full rails as before. These figures
scale release 1.1's sign-off power. Release 2.0's own sign-off power at the
workload came out at 73.0 mW in run r34 (44.9 mW macros, 9.8 mW registers,
7.0 mW clock, 11.4 mW combinational), below the scaled 75 mW, so the burst
above is not larger than assumed.

The cells already give most of the capacitance that their own burst needs.
Their pins (129.3 pF at TT) and wires (93.3 pF) hold 222.6 pF, of which
24.1 pF switch in a cycle (the 10.0 mW of net switching power). The quiet
rest, about 198 pF, is charged between the rails through the cells' on
transistors and works as decap. Without the macros the burst is 289 mA and
needs 4.4 pC / 35 mV = 126 pF, which the cells cover. With the macro reads on
the same rails, about 500 pF more is needed. A real SRAM carries part of that
on its own supply, but the fakeram abstracts show none.

The DECAP cells' capacitance comes from ngspice runs of the kit's extracted
cell netlists with its transistor models (``make decap-figures``, tables in
``doc/decap_figures.csv``). DECAPx10 gives 5.36 fF at TT and 4.65 fF at SS in
0.321 um2, 16.7 fF per um2 at TT, and leaks 16 pW, since both of its
transistors are on with no voltage across them. The rows have about
11,100 um2 free after the clock tree and the route repairs, which would hold
at most 185 pF of decap. The post-route repair needs part of it, so every
free interval keeps six sites at its west end, and the rest takes decap,
widest cell first, in the parity channel, where the read-modify-write of
both banks switches next to the macros, in the ingress and GF lane area, and
everywhere else the rows allow. On release 1.2's layout (run r25) that put
34,923 decap cells (7,625 um2, 122.2 pF at TT) into the rows before the
detailed route. The post-route repair took out 824 of them around the cells
that it added, so the final layout holds 34,099 (7,495 um2, 120.2 pF at TT
and 104.3 pF at SS, 367 nW of leakage at TT and 435 nW at SS). FILLER cells
take only what is left after that repair. Release 2.0's layout gets its
decap the same way. In run r34 the final layout holds 34,508 decap cells
(7,782 um2), which by the per-cell figures above come to 125.2 pF at TT and
108.7 pF at SS, with 383 nW of leakage at TT. Release 2.1's final layout
in run r40 holds 34,514 decap cells (7,733 um2), 124.3 pF at TT and
107.9 pF at SS by the same figures, with 380 nW of leakage at TT. Release
2.1.1's in run r50 holds 34,729 (7,770 um2), 124.9 pF at TT and 108.4 pF at
SS, with 382 nW of leakage at TT.

The rails then hold about 320 pF against the 700 pF of this estimate. The
cells' own burst is covered twice over, and the shortfall of about 380 pF
belongs to the macro reads, whose figures are typical-only estimates. The
integration notes ask the chip level for it. The derivation rests on
estimates that no tool here checks (the burst widths, the macro power and
the absence of supply capacitance in the macro views), and no dynamic drop
analysis was run.

Release 2.1 draws less on average, about 64 mW at the workload, because a
macro is clocked only in its access cycles. Every macro gate can still open
in the same cycle, for instance with both parity banks in a read-modify-write
beside a refill write, a context lookup, a command-map write in one bank and
a lookup in the other, and a stripe update. That cycle draws the burst of
every release 2.0 cycle, so the decap stays sized on it, and the estimate of
700 pF stands. The lower average lowers the static drop and leaves the burst
as it was.

Timing budget of the tight stages
---------------------------------

Release 2.0 is closed at 1.110 ns. At SS, every register-to-register stage
loses 35 ps to setup uncertainty and about 50 ps to the flop's
clock-to-output and setup, and the late derate of 1.113 (1.05 OCV x 1.06
aging) stretches the rest. None of these losses depends on the period, so
each stage has 66 ps less room than at release 1.3's 1.176 ns. The tight
stages are:

=============================  =================================================  ======================  ===================
Stage                          Path                                               Room at 1.110 ns        Room at 1.176 ns
=============================  =================================================  ======================  ===================
parity read-modify-write       macro ``rd_out``, zero select, XOR, ``wd_in``      774 ps after 254 ps     840 ps after 254 ps
I1 stall                       context-table read, finality, hold of I0 and I1    774 ps after 254 ps     840 ps after 254 ps
stripe-table merge             stripe-table read, row update and retire, write    774 ps after 254 ps     840 ps after 254 ps
I0 lookup                      CAM compare and encode, slot state, table address  964 ps                  1,030 ps
ready inputs                   output stream ready to the valid flop and gate     485 ps, 345 ps at gate  551 ps
asynchronous reset to ports    ``rst_n`` to every ready and valid output          485 ps                  551 ps
=============================  =================================================  ======================  ===================

The macro read delay of 254 ps is the typical-only view's 218 ps under the
late derate of 1.166 (1.10 x 1.06). All four macro types give the same
218 ps, and every figure that rests on them is an estimate. The three
macro stages keep 840 - 66 = 774 ps after the read, and the I0 lookup
1,030 - 66 = 964 ps. The stripe-table merge still fits in one cycle. Each
update reads its row in one cycle and writes it in the next, and the slot
compares of a merge are registered in the read cycle, so only the row
update, the retire decision and the write data follow the read.

A ready input of an output stream has one period less its 590 ps port budget
and the 35 ps uncertainty, 1,110 - 590 - 35 = 485 ps, from the pin to the
gate's enable and the valid flop. The gate's enable is timed at the gate's own
clock pin, which leads its flops by the tree below it. In r10's routed tree a
gate in place of a feed buffer led its flops by about 140 ps (gate 27.0,
region 31.9, branch 41.4 and leaf 39.6 ps), which leaves about 345 ps for a
buffer, the OR with not valid, the AND with the beat available and the gate's
setup. In release 1.2 the same pin drove the load enables of about 280 flops,
and that path was the worst of the layout, with 11 ps to spare at 1.176 ns
(run r25).

The reset path runs from ``rst_n`` at the south-west corner to the reset
gating of the east-side ready and valid outputs, the farthest of them at the
north end of the east edge, about 364 um away (217.4 + 146.3 um). It is
bounded by one core period less the 590 ps output budget and the 35 ps
uncertainty, 1,110 - 590 - 35 = 485 ps for those 364 um, so the net needs
repeaters on the upper layers. Release 1.3's figure was 586 ps at 1.176 ns,
without the uncertainty (the design review, finding G4).

In scan shift the gates' test enable comes from ``scan_en``, which has about
6 ns (10 ns less its 4 ns port budget and the 35 ps uncertainty).

SLVT, which release 1.3 used for 1.7% of its standard cells, may grow on the
critical paths within the 25% cap, at the cost of leakage. A layout closed at
1.110 ns also meets 1.176 ns, the longest period that the specification
allows, because setup only gains from a longer period and hold does not depend
on it. The port budgets, the uncertainty, the derates, the transition limits,
the clock tree targets, the trunk layers and their share, the SLVT cap, the
outline, the grid and its IR limit, and the 100 MHz of ``shift`` and ``pclk``
are those of release 1.3.

Flow stages
-----------

``flow/flow.mk`` is included by the top Makefile. Each stage is one script
and leaves one checkpoint in ``build/wcc/``. A stage runs again when the hash
of its inputs (scripts, settings, the previous checkpoint and, for synthesis,
the RTL) changes, so a fresh checkout over an old build folder redoes
nothing, and a changed input redoes only its stage and those after it.

=================  ===========================  ==================================================
Target             Checkpoint                   Work
=================  ===========================  ==================================================
``synth``          ``1_synth.v``                Yosys at SS, flat, LVT and RVT
``scan``           ``2_scan.odb``               netlist into the database, DFFHQN to SDFH
``floorplan``      ``3_floorplan.odb``          core from the cell area, rows and tracks
``macros``         ``4_macros.odb``             macro placement and its check
``pins``           ``5_pins.odb``               first pin assignment
``grid``           ``6_grid.odb``               taps, row cuts, power grid and supply check
``global_place``   ``7_global_place.odb``       timing-driven placement, pins, scan chains, checks
``place``          ``8_place.odb``              repair, detailed placement, timing report at SS
``spares``         ``8_spares.odb``             spare clusters and their ties in free sites
``check-place``                                 the checks that CI runs on ``8_spares.odb``
``early``                                       ``signoff run --early`` on the placed database
``grade``                                       the long-life grade files
=================  ===========================  ==================================================

The implementation stages read ``constraints/wcc_func.sdc`` and then release
the case analysis on ``scan_en`` and ``test_mode``, so that repair also sees
the scan paths. The placed timing report holds them at 0 again, as the
functional mode does. Every stage that reads an SDC stops on a name that
matches nothing.

The CI checks on ``8_spares.odb`` are:

* ``check_setup`` in the functional mode finds no unconstrained endpoint,
  unclocked register or missing port delay, and in scan shift every register
  but the spare flip-flops has a clock arrival, the flops behind the
  register gates included;
* every macro lies inside the core, with its signal pins on their tracks, no
  overlap and its halo clear of other macros;
* every supply pin is on its net, and ``check_power_grid`` finds each supply
  net connected;
* ``scripts/check_floorplan.py`` holds the database and the flow settings to
  the utilization, the outline ratio, the macro places, orientations and
  halos, the pin edges and layers, the supply layers, the SLVT share, the
  nine scan chains (the spare flops are left out of them) and the spare
  cells.

Spare-cell check
~~~~~~~~~~~~~~~~

The spare part of ``scripts/check_floorplan.py`` applies to any database from
``8_spares.odb`` on, routed and filled ones included. It lays out the cluster
points from ``SPARE_COLUMNS`` and ``SPARE_ROWS`` as the spare stage does,
drops each point that falls inside a macro or its halo, and expects one
cluster per remaining point, numbered in grid order and sitting nearest its
own point. A database without any spare cell fails. The check also requires
the following:

* each cluster holds exactly the kinds and counts of ``SPARE_KINDS`` in
  ``SPARE_VT``, and its ties are ``SPARE_TIE``
* every spare input is on a net that is driven only by a tie of its own
  cluster and has 1 to ``SPARE_TIE_FANOUT`` loads, all of them spare inputs
* no spare output shares its net with any other pin
* every spare and tie is FIRM, and every spare, tie and tie net carries
  dont_touch
* every logic cell (anything but fill, decap, taps, macros and spares) lies
  within ``SPARE_REACH`` of the centre of some cluster, taken as the mean of
  the centres of its cells

``SPARE_REACH`` is 25 um. On release 1.2's ``8_spares.odb`` the farthest logic
cell is 21.6 um from a cluster centre (``place26286``, in the channel between
the two Q macros of the parity block), and 120 cells lie beyond 20 um. The
grid pitch is 23.7 um each way, so in the open core no cell is more than about
17 um from a centre. Only the parity channel and the east strip, where the
points over the macros are missing, come near the limit.

The check was run on copies of ``8_spares.odb`` under
``build/spare_bad/``, each with one fault, and failed on every one of them.
The unchanged database passes all 77 checks.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Copy
     - FAIL line
   * - cluster 05 removed with its tie nets
     - ``1 of the 42 spare clusters of the grid are absent: [5]``
   * - ``A`` of ``spare_10_nand2x1_0`` taken off its tie net
     - ``1 spare inputs not on a tie net of their cluster``
   * - the ``A`` input of a nearby NAND2 moved onto the output of
       ``spare_20_invx2_0``
     - ``1 spare outputs are connected: ['spare_20_invx2_0/Y on spare_probe_net']``
   * - the output of ``spare_20_nor2x1_0`` joined to ``A`` of
       ``spare_20_bufx2_0``
     - ``1 spare outputs are connected``, and the input as not on a tie net
   * - every spare flop's ``CLK`` moved to a leaf buffer driven from ``clk``
     - ``84 spare inputs not on a tie net of their cluster``
   * - dont_touch taken off ``spare_33_sdfhx1_1``
     - ``1 spares, ties or tie nets without dont_touch: ['spare_33_sdfhx1_1']``
   * - ``SPARE_REACH`` set to 20 um
     - ``120 logic cells lie farther than 20 um from every spare cluster``
   * - ``7_global_place.odb``, which has no spares
     - ``the database holds no spare cells``

The spare database of run r23, whose flip-flops were still on ``clk``, fails
the same way on its 84 flop clocks. The routed and filled ``11_final.odb`` of
run r21, which predates the spares, reads through the whole check and fails
on the missing spares only.

Spares in use
^^^^^^^^^^^^^

A change built from spares lists the spares that it takes, one instance a
line followed by its role, with ``#`` starting a comment. Given that list
(``--used-spares``, or ``USED_SPARES`` in make), the check treats the listed
spares as logic. Each must still be a spare of its cluster, of its kind and
Vt and FIRM, but it may lose dont_touch, and the tie and open-output rules
give way to these:

* every input is on a design net, driven by exactly one design cell, used
  spare or input port, or is still on a tie net of its own cluster (the
  ``B`` inputs of an AO22 used as an AND stay tied, for example)
* at least one output drives a design net
* a used flip-flop counts among the scan flops, so it must sit on a chain

Every spare that is not listed is held to the whole plan above, so a wired
spare missing from the list fails, and so does a listed name that is no
spare of any cluster. A tie net may be left without a load in a cluster that
has used spares, because its only loads can all be taken into use. The
report gives the number of spares used as logic and the number held to the
spare plan. These rules were seen to fail on release 1.3's final database,
once with a used spare left off the list (its inputs off their tie net, its
output connected and its dont_touch missing) and once with a name added that
is no spare (``1 used spares are not spares of any cluster``). Release 2.0
uses no spare, so its sign-off runs the check without a list.

``make spare-fault-check`` writes a copy of the final database through
``scripts/wire_spare.tcl`` in which the unused ``spare_22_nand2x1_0`` has
``A`` moved onto a design net (the output of ``u_refill.state[0]``) and
``Y`` onto a new net, and the target fails unless the check fails on that
input. Note that the new net on ``Y`` has no load, so the output alone would
pass, since a spare output counts as connected only when its net reaches
another pin. On release 1.3's final database the copy failed with
``1 spare inputs not on a tie net of their cluster:
['spare_22_nand2x1_0/A on _03136_']``, and release 1.2's ``11_final.odb``
passed the check without a list (``77 passed, 0 failed``).

The scan shift check (``scripts/scan_shift.py``) takes the same list. A
listed spare flip-flop must then lie on exactly one chain, and an unlisted
one on a chain fails.

``check-place`` passes the list to this check only. The unclocked-register
list of ``flow/check_place.tcl`` still leaves out every spare by name, so a
used flip-flop without a clock is caught by the scan shift check, whose
chains must each trace back to one clock port.

``check-place`` also runs ``check_setup``. The spare flip-flops have their
clock pins tied, so ``check_setup`` runs without its unclocked-register check
(``-no_clock``), and ``flow/check_place.tcl`` lists on its own every register
clock pin that has no clock, spares left out. With the spares not left out,
it stopped on their 84 clock pins. A copy with the clock pin of one design
flip-flop disconnected failed in ``check_setup`` on its three unconstrained
endpoints.

Long-life grade
---------------

``flow/grade.py`` writes the grade from the installed kit, and ``make grade``
runs it. It reads the technology LEF for the trunk layers and the Liberty
folder for the macros that have only a typical view.

================================  ==============================================
Setting                           Value
================================  ==============================================
late cell derate                  1.113 (1.05 OCV x 1.06 aging)
early cell and net derates        0.95
late net derate                   1.05
typical-only macros, late         1.166 (1.10 x 1.06)
typical-only macros, early        0.90
max transition, data              80 ps
max transition, clock paths       50 ps
clock trunk                       M6 and M7, three times the width, double spacing
================================  ==============================================

``constraints/grade.sdc`` carries the derates and limits, and both mode SDCs
source it. ``constraints/grade_cts.tcl`` carries the trunk rule for the clock
tree stage. Both files are generated and committed, and each says so in its
first line.
