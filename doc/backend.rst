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
``swap``           ``10_swap.odb``             threshold-voltage swap of the last setup and slew misses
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
below the tap:

.. code-block:: text

   pin - trunk - tap - spoke - feed       - region - branch - leaf - flops
   pin - trunk - tap - spoke - clock gate - region - branch - leaf - gated flops

Each level groups the loads of the level below by halving their box across
its longer side, until a group holds at most the level's size within a box of
the level's half-perimeter, and puts one buffer in the middle of each group.

==========  ==========  =================  ==========================================
Level       Size        Half-perimeter     Cell
==========  ==========  =================  ==========================================
leaf        30 flops    40 um              BUFx16f (SLVT)
branch      8 leaves    70 um              BUFx24 (SLVT)
region      8           80 um              BUFx24
feed        4           100 um             BUFx24, or the clock gate (ICGx5, ICGx8DC)
spoke       2           80 um              BUFx24
tap         3 spokes                       BUFx24 against the parity block
==========  ==========  =================  ==========================================

A clock gate takes the place of a feed buffer, so gated flops sit at the same
depth as the others and no delay buffers are needed. North-east of the
parity block and in the channel between its columns the routing is crowded,
and the routed leaf nets there came out up to 40 ps above their placement
estimate in run r11. Leaf groups there are held to 24 flops within 24 um.
Once the tree is built, the block is routed globally in the stage, and each
leaf whose flops read more than 38 ps on that route is split in two, with a
twin on the same branch net. A branch that those twins leave with more than
eight loads is then split in two with a twin on its region net (run r37),
and each region net whose branch inputs read more than 30 ps on that route
is split in two with a twin region buffer on its feed or gate net (run r39).
That route put the region nets 5 to 18 ps under the final layout in run
r38, where one region net of three branches reaching 55 um from its buffer
read 51.1 ps. A clock
gate that drives one region buffer is an ICGx5, and one that drives more is
an ICGx8DC. A gate whose region buffers lie more than 100 um apart (half
perimeter) is copied for each group of them within 100 um, on the same
enable, so that no gate net crosses the core. Once the tree is placed, each
tap, spoke, feed and region buffer moves sideways under the nearest pair of
M9 straps, unless that point lies in a keepout.
After the grouping, each buffer above the branch level moves from the middle
of its loads towards its driver, as far as every load still lies ahead, so
that no path of the tree turns back. Each macro clock pin has its clock
gate as its leaf, next to the pin, swapped to ICGx8DC (``CTS_MACRO_GATE_CELL``)
and hung on a branch net with the leaf buffers around it. A macro gate is
never copied and never takes the feed-level cell. The stage stops unless
exactly one gate drives each macro clock pin and every other gate drives flops
only.

The head and I1 data gates of ``ingress`` share one spoke buffer
(``CTS_SHARED_SPOKE``). The head register launches into the I1 register
through a single inverter, and on spokes of their own (run r34) the capture
clock reached the I1 flops up to 47 ps after the launch clock at FF, with
only the tap in common for pessimism removal, which cost about 390 hold
buffers. The other spokes are grouped as before.

The tap buffers stand against the west side of the parity block at its
middle height, and each drives at most three spokes: a tap net of four
spokes reaching 73 um read 50.2 ps at FF in run r36 and 53.6 ps on a
detailed route of trial r39a, and with three a tap the tap nets of trial
r39b read at most 46.1 ps there. The trunk brings ``clk`` from the pin to the tap. Its first
buffer sits on the first free row east of the command-map bank that covers
the pin, and it runs north along the map channel and then east at the height
of the tap, with BUFx24 repeaters at most 110 um apart. The last stage drives
all the tap buffers, so its wire is a third of the spacing.

On r10's placement with placement parasitics at SS, this tree gave an
insertion delay of 306.7 ps, a skew of 55.2 ps and a worst clock-pin slew of
41.6 ps, against 368.6 ps, 64.2 ps and 60.0 ps for the TritonCTS tree of run
r10. After repair, setup was +10.0 ps and hold +3.9 ps. On global-route
parasitics some branch pins still read up to 76.5 ps at FF and 59.9 ps in
the shift mode at SS, and 77.7% of the upper clock wire's guides lay on M6
and M7. A detailed route of that tree on r10's placement gave 303.9 ps of insertion,
55.8 ps of skew, 51.8 ps of slew at six tap inputs (every leaf at most
49.0 ps) and 90.3% of the upper clock wire on M6 and M7. The settings above
(shorter last trunk leg, larger tap fanout, leaf splitting) came from that
route and were judged only on the placement estimate (302.4 ps, 47.2 ps skew,
48.8 ps slew) and on a global route with the dense grid of run r14. Runs r14
and r16 were built with the earlier settings (tap fanout 3, leaves of 20
within 20 um, no leaf splitting). On release 2.0's routed layout (run r34),
with six gate copies and the upper buffers under the straps, the clock
report gives 312.9 ps of insertion, 56.3 ps of skew and 46.4 ps of worst
slew at SS, 45.9 ps of slew at FF, and 90.3% of the upper clock wire on M6
and M7.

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

* Global routing keeps the full capacity of every layer (an adjustment of
  0). At the platform's 25% the router was still removing overflow after 16
  extra iterations. At 10% it left 202 overflows in and next to the parity
  channel, mostly on M6 where the read-modify-write nets of both banks cross.
  At 0 it routed without overflow, at 31% average use.
* Clock nets at double width are the first to overflow. After ten iterations
  the router drops the rule on the few nets that still overflow and reports
  each one (GRT-0273). Those nets stay on M6 and M7 at single width.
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
nets are routed again, globally and in detail. The stage then extracts again.
It runs one round (``ECO_ROUNDS``). Each round routes the trunk-rule clock
nets again (below), which took 50 to 56 minutes a round in run r49, and r49's
second round, run for two slew misses, left one endpoint 0.74 ps short of
setup and a V1.S.2 marker on a clock net that it had routed again.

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

Threshold-voltage swap
----------------------

``flow/eco_swap.tcl`` reads the ECO's database with the ECO stage's
extraction of it (it does not extract again, since ``extract_parasitics``
drops the router's patches from memory), and repairs what the round left by swapping cells to a faster flavour of the same
footprint (R to L, L to SL). The kit's flavours of a cell share their
outline and pin shapes, so a swap moves no cell and changes no wire, the
extraction stays true, and the slack that the stage reads after its swaps is
the slack of the final layout. A repair that rebuffers or resizes would be
judged on estimated wires again, as the ECO rounds are.

* Setup endpoints below ``SWAP_SETUP_MARGIN`` (3 ps) at SS: on each one's
  worst path, the cell with the largest delay of its own that has a faster
  flavour is swapped, one cell an endpoint a pass, until no endpoint is left
  or no swap helps.
* Load pins over a slew limit: the driver of the net is swapped while that
  raises the slew.
* A swap is taken back when the slack or slew that it was made for does not
  improve, or when the worst hold slack at FF through the cell falls, and
  ends below ``HOLD_MARGIN``. Clock buffers and gates are never swapped.
* The timing is read again on the extraction after the swaps, and any
  setup, hold or slew miss left stops the stage. The swaps and the figures
  are in ``10_swap_summary.txt``.

On run r49's first ECO round (setup +1.7 ps, hold +1.7 ps, two load pins at
87.2 and 86.0 ps against the 80 ps limit), the stage swapped four cells, two
on setup paths and the two drivers of the slow pins, and left setup at
+7.2 ps, hold at +1.7 ps and no slew miss, in under six minutes. Run r50,
the clean build of release 2.1.1, repeated that round and those four swaps
byte for byte, and the sign-off command passed its layout
(runs/r50_release_211_build.rst).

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
