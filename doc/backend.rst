Back end
========

After detailed placement, ``wcc`` gets its clock tree, is routed on M2 to M7
under the supply mesh on M8 and M9, and is filled, extracted and streamed out.
Each step is one OpenROAD script in ``flow/`` and leaves one checkpoint in
``build/wcc/``. ``flow/back.mk`` holds the settings and the make targets. It
reuses the variables and the stamp script of ``flow/flow.mk``, so a stage runs
again only when a script, a setting, a constraint file or its input database
changes.

=================  ==========================  ====================================================
Target             Checkpoint                  Work
=================  ==========================  ====================================================
``cts``            ``9_cts.odb``               clock tree and trunk, repair at both corners
``route``          ``10_route.odb``            global route, repair, antennas, decap, detailed route
``eco``            ``10_eco.odb``              repair on extracted parasitics, route of the touched nets
``final``          ``11_final.odb``            fill, checks, DEF, netlist, SDC, SPEF
``gds``            ``11_final.gds``            stream-out in KLayout from the final DEF
``views``          ``11_final.*``              GDS, LEF abstract and Liberty at three corners
``clock-report``                               clock figures on the final layout, every mode and corner
=================  ==========================  ====================================================

OpenROAD runs with four threads, and detailed routing with eight. Two runs at
most should go side by side (``make -j2``), since a routing run alone takes
eight cores.

Clock tree
----------

``clk`` enters on the south edge under the first command-map bank, at the
south-west corner of the core. ``flow/cts.tcl`` builds the tree itself,
level by level from the sinks up, so that every flop sits at the same depth
below the trunk, and lays it round the parity block and its channel
(Physical design, Clocking):

.. code-block:: text

   pin - trunk - trunk end - tap - spoke - region     - branch - leaf - flops
   pin - trunk - trunk end - tap - spoke - clock gate - branch - leaf - gated flops

Each level groups the loads of the level below by zone (west, north, south
or east of the block, or one half of the channel) and then by halving their
box across its longer side, until a group holds at most the level's size
within a box of the level's half-perimeter, and puts one buffer in the
middle of each group.

==========  ==========  =================  ==========================================
Level       Size        Half-perimeter     Cell, place
==========  ==========  =================  ==========================================
leaf        30 flops    40 um              BUFx16f (SLVT); 24 flops within 24 um
                                           north-east of the block, in the channel
                                           and east of the block
branch      8 leaves    70 um              BUFx24 (SLVT), at the channel's end for
                                           channel leaves
region      8 branches  80 um              BUFx24, or the clock gate (ICGx5 for one
                                           branch, ICGx8DC for up to three)
spoke       2           80 um              BUFx24, halfway to its loads; up to 3 at
                                           the block's north-east and south-east
                                           corners
tap         4 spokes                       BUFx24 at the block's west side, north-west
                                           or south-west corner; one corner spoke
                                           a tap
trunk end   4 taps                         BUFx24 at the block's west side
trunk                                      BUFx24, 25 um from the pin, then at most
                                           100 um apart, the last 40 um before the
                                           trunk ends
==========  ==========  =================  ==========================================

A clock gate takes the place of a region buffer, so gated flops sit at the
same depth as the others and no delay buffers are needed. A gate whose
branch buffers lie in more than one zone, number more than three or lie
more than 100 um apart is copied for each group, on the same enable. Each
north and south tap and its spokes keep a lane of their own, 2.16 um apart
(``CTS_LANE_PITCH``). A region buffer or a gate over a channel's end stands
a lane beyond it.

Once the tree is built, the block is routed globally in the stage, twice,
with the route stage's settings, the trunk rule taken off for the estimate
and the extracted figures of a trunk-rule wire on M6 and M7
(``TRUNK_WIRE_RC``). Each leaf whose flops read more than 38 ps on that
route is split in two, with a twin on the same branch net, each branch net
over eight loads or over 36 ps likewise with a twin on its region net or
gate, and each region net over 30 ps with a twin region buffer on its spoke
net. The second route sees the twins of the first. Once the tree is placed,
each tap, spoke and region buffer moves sideways under the nearest pair of
M9 straps, unless that point lies in a keepout or over the parity block.
After the grouping, each region buffer and gate moves from the middle of its
loads towards its driver, as far as every load still lies ahead, so that no
path of the tree turns back. Each macro clock pin has its clock gate as its
leaf, next to the pin, swapped to ICGx8DC (``CTS_MACRO_GATE_CELL``) and hung
on a branch net with the leaf buffers around it. A macro gate is never
copied and never takes the register gates' cell. The stage stops unless
exactly one gate drives each macro clock pin and every other gate drives
flops only.

The head and I1 data gates of ``ingress`` share one spoke buffer
(``CTS_SHARED_SPOKE``). The head register launches into the I1 register
through a single inverter, and on spokes of their own (run r34) the capture
clock reached the I1 flops up to 47 ps after the launch clock at FF, with
only the tap in common for pessimism removal, which cost about 390 hold
buffers.

After the stage, ``make cts`` runs the clock report on its database with a
global route (``9_cts_upper_ss.tsv`` and ``9_cts_upper_ff.tsv``): every
upper net's worst load slew at SS and FF, the insertion, skew and slew, the
nets whose rule the route took off, and the low guides beyond pin access.
The report fails there by design, since guides give no routed share, and
the figures are kept for the clock report of the final layout, which fails
where an upper net's slew differs from them by more than 5 ps.

Up to release 2.1 the tree had a feed level between spokes and regions and
all its taps against the west side of the parity block at its middle height,
and its spokes and regions crossed the block (records r07 to r40).

Every clock net above the leaf level gets the grade's ``clock_trunk`` rule
from ``constraints/grade_cts.tcl``: three times the minimum width on M6 and
M7, since the kit's deck forbids an even multiple across those layers (rules
M6.W.3 and M7.W.3). Leaf nets route on the signal layers. At the end of the
stage every net that shares an instance's name is renamed, because a Verilog
module has one namespace for both.

``pclk`` reaches the flops of the APB bridge only. Its port is driven by a
BUFx2, so the root of its small tree stands next to the pin.

Timing after the tree
---------------------

Once the tree is built, ``::clock_tree_built`` is set and the functional SDC
is read again. The port budgets then count from the mean clock arrival at the
registers. Setup is repaired with a margin of 10 ps and hold with 5 ps, at
the slow and the fast corner together, and the new cells are legalized. The
hold margin is small because the SDC already carries 10 ps of hold
uncertainty. At 15 ps the repair needed more than 14,000 buffers and stopped
at its buffer limit (RSZ-0060). At 5 ps it met hold with about 8,400 buffers,
most of them on the scan paths between neighbouring flops.

The repair runs release ``scan_en`` and ``test_mode`` as the placement
stages do, so that hold is repaired on the shift paths into the scan inputs.
The paths that start at ``scan_en`` and ``test_mode`` themselves belong to the
shift mode at 10 ns. Timed against the functional period they would fail
by several nanoseconds at every SE pin, so each repair run sets a false
path from those two ports. No constraint file carries that exception.

Routing
-------

``flow/route.tcl`` routes signals on M2 to M7, with M1 used for pin access
only, and clock nets above the leaf level on M6 and M7.

* Global routing reserves 10% of the capacity of each signal layer up to M5
  (``ROUTE_ADJUSTMENT``) and none of M6 and M7. In the first routes of the
  block, at the platform's 25% the router was still removing overflow after
  16 extra iterations, and at 10% on every layer it left 202 overflows in and
  next to the parity channel, mostly on M6 where the read-modify-write nets
  of both banks cross.
* Clock nets at the trunk rule's width are the first to overflow. After nine
  rounds that leave overflow the router drops the rule on a few of them and
  reports each one (GRT-0273). The trunk layers therefore keep their whole
  capacity in the global route (``ROUTE_TRUNK_ADJUSTMENT``), and the stage
  stops when the rule is dropped on any net, in the first route or in the
  incremental routes after repair. More rounds than 10 keep the rule but
  detour the trunk nets (Physical design, Clocking).
* The router stops with an error on overflow that it cannot remove, so a
  congested database never reaches detailed routing.
* ``repair_design`` and setup repair run again on global-route parasitics,
  and the changed nets are routed incrementally. Hold is not repaired at this
  point, because every hold buffer reroutes its nets, and 4,000 endpoints took
  over 20 minutes without finishing one pass. What hold is left goes to the
  ECO stage.
* ``check_antennas`` runs after global routing. The kit's technology LEF has
  no antenna rules, so it finds nothing, and repair follows only a violation.
* Decap cells go into the free rows once the global-route repairs are done,
  ahead of the detailed route (``flow/decap.tcl``), so that the router sees
  their first-metal shapes. Every free interval keeps six sites at its west
  end for the ECO stage's buffers and resized cells (``DECAP_KEEP_SITES``),
  and takes DECAPx10, x6, x4, x2 and x1 cells of the RVT flavour, widest
  first, in the rest. The cells are placed FIRM, and ``10_decap.rpt`` counts
  them in the parity channel, in the box of the ingress and GF lane
  registers and elsewhere. The physical design document derives the amount.
* Detailed routing starts only when the setup WNS at global route is above
  ``-ROUTE_SLACK_FLOOR`` (30 ps). It runs with eight threads and up to 64
  iterations on the layers of ``set_routing_layers``, and the stage fails
  when violations remain.
* The routed database is written before extraction, because
  ``extract_parasitics`` drops the router's patches from memory. The
  extracted ``10_route.spef`` is what the ECO stage starts from.

ECO stage
---------

``flow/eco.tcl`` reads the routed database and the route's extraction, and
repairs what the extraction shows. The netlist edits that used to happen here
belong to the stages that make the objects: the scan_out gates and the
removal of the dead constant drivers to scan stitching, the net names to the
clock stage, and the trunk width to the grade set-up script. A net that
still has an instance's name stops the stage.

Repair (``repair_design`` with a 5% slew and capacitance margin, setup and
hold with their margins) runs on the extracted parasitics of the nets that it
leaves alone, and on placement estimates for the nets that it changes. Hold
repair keeps the setup margin too. Without it, a hold buffer went in right
after the ``frag_out_ready`` port for 0.5 ps of hold, and took 26 ps from
every path of the ready fan-out (the r11 setup miss). Unchanged cells are
locked, so the legalizer moves only new and resized cells, and only their
nets are routed again, globally and in detail. The stage then extracts again
and runs a second round only while violations are left.

An incremental detailed route used to stop with DRT-1231 (a pin without
access point) on nets that the ECO had not touched. Their wires end on a
global-routing cell edge on the M2 bar of a scan flop's SE or SI pin, while
the pin's access points lie across that edge, and a routing window whose edge
is that cell edge finds no access point inside it. On r10's route it stopped
so on ``u_refill.r_data[250]/SE`` and
``u_egress.u_transport_fifo.entry_value[149]/SI``, neither moved nor resized.
Such nets (81 on r10's route) are now routed again with the touched ones.

=====================================  ==================  ==================
ECO trial (final settings)             r10's route         r11's ECO output
=====================================  ==================  ==================
cells new or changed                   1,286               273
nets routed again                      2,500 and 81        541 and 82
rounds, routing violations, time       1, 0, 30 min        1, 0, 28 min
sign-off setup at SS, before, after    +12.9, +15.3 ps     -21.3, +0.2 ps
sign-off hold, before, after           -13.8, +3.0 ps      +0.4, +4.4 ps
sign-off slew pins, before, after      214, 0              32, 0
=====================================  ==================  ==================

These trials ran in work folders of their own on the routes of r10 and r11,
and the sign-off command ran only its slack, electrical and parasitics
groups on them (run record r15).

Run r16, the first complete run of this stage, left two misses that the
trials could not show, since the sign-off command's route check had not run
on them:

- **Spacing to the clock wires.** The route check found 119 M6 and 16 M7
  spacing violations, each between a net that the ECO routed and an upper
  clock net, and none on the route before the ECO. A trunk-rule wire is
  0.096 um wide, so the kit's spacing table asks 0.072 um of any neighbour,
  while the incremental detailed route held its new wires to the clock wires
  that it kept at the default 0.032 um only. A spacing rule of 0.072 um on the
  ECO's own nets (a trial on r16's route) stalled at 19 to 23 violations of
  that rule on M6 and M7. The ECO stage now routes the 212 trunk-rule clock
  nets again with its own nets, as the route stage does, and the route check
  of run r17 found no violation.
- **A slow long wire.** After both rounds a BUFx10 still drove one OA21
  59 um away at 85.4 ps. ``repair_design`` judges a rebuffered net by its
  Steiner estimate, which is faster than the routed wire, so it left the net
  as it was. After ``repair_design``, each load pin still over the slew limit
  now gets a BUFx4f halfway between its driver and the centre of the slow
  loads of its net (``split_slow_wires``).
- **Port paths read optimistic.** The port budgets count from the mean clock
  arrival at the registers, which the constraints measure when they are
  read. The stage read them before the route's extraction, so that mean came
  from a timing without wires, and port paths read 19 ps better than in
  sign-off (run r17: ``par_q_ready`` to ``par_q_data[242]`` at +16.0 ps in the
  flow, -3.1 ps in sign-off, and -3.8 ps in the flow with the constraints read
  after the SPEF). The ECO stage now reads the constraints again after each
  extraction it reads, and the route stage before its extracted report.

Gate enables against the sign-off timing
----------------------------------------

Every build compares the setup at SS and the hold at FF of every clock gate
enable (the macro gates, the register gates and their copies) between the
flow's timing of the final layout and the sign-off timing (``make
gate-enables``, after the sign-off command). ``scripts/gate_enables.tcl``
times the final database as ``flow/finish.tcl`` does, and
``scripts/gate_enables.py`` prints both figures of each enable with their
difference, flagging any above 5 ps.

On release 2.0's layout (run r34) the two agreed to 0.0 ps on every enable
launched from a register and differed by 6.1 ps of setup and 4.3 ps of hold
on the four enables launched from a ready input. Both timers read the same
extraction (the flow's and the sign-off command's SPEF differ only in their
date line), the same derates and the same port drive. The difference was the
register that the port budgets count from. The constraints pick the register
nearest the mean clock arrival when they are read, and the final stage read
them before the extraction, so it picked a register that sat 6 ps late once
the wires were in (``u_egress.u_q_fifo.entry_value[1096]`` at 294.4 ps,
against ``par_q_data[27]`` at 288.2 ps in sign-off). The gap of about 20 ps on
a gate copy's enable in run r32 came most likely from the same order, which
could not be checked, since that build is gone. The final stage now reads the
constraints again on its extraction, as the route and ECO stages already did.
A remaining difference of about 1 ps is expected, because the flow times
both corners in one session and picks one register for both, while the
sign-off command picks one at each corner.

Fill and views
--------------

``flow/finish.tcl`` fills what the decap cells and the ECO left of the rows
with the FILLER cells of all three Vt flavours, connects their supplies, and checks placement, supplies and
antennas. It writes the database and DEF before extraction, then the netlist
without fill, the SDC as read, and the SPEF from OpenRCX with the platform's
``rcx_patterns.rules``.

==========================  ===============================================================
File                        Content
==========================  ===============================================================
``11_final.odb``            routed and filled database
``11_final.def``            the same, as DEF
``11_final.v``              final netlist, fill and decap cells left out
``11_final.sdc``            functional constraints as read after the tree
``11_final.spef``           OpenRCX extraction
``11_final.gds``            KLayout stream-out from the DEF
``11_final.lef``            abstract for the level above
``11_final_CORNER.lib``     timing model at the slow, fast and typical corner
==========================  ===============================================================

The GDS is streamed by KLayout from the DEF, with the standard-cell GDS of the
kit merged in. KLayout finds the LEFs of its technology file relative to the
DEF, and without them the signal vias are lost with only a warning. The
``gds`` target therefore writes a run-time copy of the kit's ``asap7.lyt`` that
names every LEF by its full path, and checks that the stream has shapes on
every via layer from V1 to V7. The fakeram macros ship no layout, so their
cells stay empty.

Clock report
------------

``scripts/clock_report.tcl`` measures what the sign-off command does not:
insertion and skew over every register and macro clock pin, the slew at every
pin of both clock trees, and the share of clock wire above the leaf level
that lies on M6 and M7. ``make clock-report`` runs it on the final database
with its SPEF, once for each mode (``func``, ``shift``) and corner (SS, TT,
FF), and fails when any run fails.

* Latency is the latest arrival of the rising edge at a clock pin, with the
  grade's late derates. Insertion and skew are judged at SS in the functional
  mode, against 350 ps and 80 ps.
* Slew is judged at every pin of the ``clk`` and ``pclk`` trees, in every mode
  at every corner, against the specification's clock slew limit.
* The layer share counts the routed wire of every ``clk`` net from the port
  down to the leaf buffers and clock gates. It is written to
  ``build/wcc/clock_layers.rpt`` and judged against 90%.

A run also fails when a report section cannot be measured, for example when
the database has no routed wire or a macro clock pin has no arrival. Running
it on the unrouted ``9_cts.odb`` fails in that way, which is how the failure
path was checked.

Status
------

The figures below are from the placed database of the frozen RTL, before
detailed routing, with the placement estimate of the clock wires (M6
resistance at single width). They are not sign-off figures.

=====================================  ===========  =========  ==========================
Figure                                 Target       Estimate   Note
=====================================  ===========  =========  ==========================
insertion at SS, late, derated         350 ps       354.7 ps   over by 4.7 ps
skew at SS                             80 ps        43.6 ps
worst clock pin slew at SS             50 ps        65.0 ps    100 pins over
setup WNS after the clock stage        0 ps         +11.0 ps
hold WNS after the clock stage         0 ps         +4.9 ps    8,405 hold buffers
setup WNS after global route repair    0 ps         +10.4 ps
hold WNS at global route               0 ps         -5.2 ps    left to the ECO stage
global route overflow                  0            0          adjustment 0
=====================================  ===========  =========  ==========================

Insertion, slew and the clock-layer share are to be judged on the routed and
extracted layout by ``make clock-report``. The routed figures, DRC count, the
GDS and the views are not recorded here yet.
