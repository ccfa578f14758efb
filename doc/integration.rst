Integration notes
=================

The DPU carries two copies of ``wcc``, one per 200G port. Each copy is one
flat hard block of 217.404 x 146.340 um with its own clock, resets, APB
window, spill area and tag space. Nothing is shared between the copies, so
everything below holds for each instance on its own.

These notes are for the chip team. They cover what the views hold, how to
place the two instances, the clock, supply, reset and test connections, and
the timing that the chip has to meet at the pins. They describe release
2.1.1, which runs ``clk`` at 900 MHz (1.110 ns), clocks each SRAM macro only
in the cycles in which it is accessed, and is built from commit e686638.
Its figures come from run r50, the signed-off build of release 2.1.1, from
which the views were made, unless they name another run.

Release 2.1.1 keeps every port, clock, mode, budget and the outline of
release 2.1, the pin edges, the layer pair of each edge and the supply
straps. Its RTL changes the logic, so the flow places the cells and then the
pins again, and the pins lie elsewhere along their edge than in release
2.1 (``pclk`` and ``presetn`` among them). A floorplan made for release 2.1
therefore needs its pin access and its channels checked again against the
tables below. The chip's scan shift constraints must hold ``scan_en`` at the
scan flops' SE pins, as the block's do (Timing at the pins, below). Release 2.1 stays
buildable from commit d41b967, release 2.0 from commit 00bc594 and release
1.3 (850 MHz) from commit 68a2075, and each one's copy of these notes
describes its views.

Views
-----

``make handoff`` builds every view into one folder, ``build/wcc/handoff/``,
from the final database of the back end. Each view is read back once when it
is built, and the build stops when a view cannot be read or when its pins
differ from the ports of the final database.

=========================  ==================================================  ====================================================
File                       Content                                             Read back by
=========================  ==================================================  ====================================================
``wcc.odb``                routed and filled database                          OpenROAD, which lists the ports
``wcc.gds``                layout, with the kit's cell layouts merged          KLayout, pin labels against the ports
``wcc.lef``                abstract with pins and obstructions                 OpenROAD, pins and shapes against the ports
``wcc.v``                  netlist without supply pins, no fill cells          OpenROAD, linked, with the SPEF and the boundary SDC
``wcc_supply.v``           the same netlist with ``VDD`` and ``VSS``           OpenROAD, linked
``wcc.spef``               OpenRCX extraction                                  OpenROAD, with the netlist
``wcc_ss.lib`` and others  timing model at SS, TT and FF                       OpenSTA, pins and arcs
``constraints/``           functional, shift and boundary SDC                  the boundary SDC with the netlist
``grade/``                 grade script and the two files it writes
``reports/``               clock reports, the clock-layer report, spare cells
``integration.rst``        these notes
=========================  ==================================================  ====================================================

``reports/spare_cells.rpt`` is read from ``wcc.odb`` and lists every spare
cell and tie with its master, the place of its origin in um, its orientation
and the net on each input, which is one of the cluster's tie nets, the
clock pins included. A tie's line gives the net it drives. A change that
takes a spare flip-flop into use connects its clock pin to the nearest leaf
net of the clock tree. The last line
counts the cells by master. The report is not written when the database holds
no spare cells.

The reports of the read-back are in ``readback/``. The macros are the kit's
fakeram views, which ship no layout, so their cells are empty in the GDS and
the chip's stream-out has nothing to add for them either.

The kit has one set of extraction rules, so ``wcc.spef`` is one extraction
that serves SS, TT and FF alike. There is no corner-specific SPEF.

The abstract blocks M1 to M8 over the whole outline. On each signal pin's
layer it leaves a notch at the pin, one minimum spacing wider than the pin
on either side and as deep as the pin, so the chip reaches a pin from outside
the outline only. The supply straps on M9 are the supply pins, and M9 is open
between them. The finish stage also writes an abstract with OpenROAD's
``write_abstract_lef``. We do not hand that one over, because it holds the
wires as drawn, with gaps that a chip router would take, and obstructions on
the threshold-voltage implant layers.

The Liberty views carry the long-life grade's derates at every corner, as
the block was closed. Cell delays are late by 1.113 and early by 0.95, net
delays by 1.05 and 0.95, and the typical-only SRAMs by 1.166 and 0.90.
OpenSTA's ``write_timing_model`` drops the derates of the SDC, so the views
are written from copies of the corner's libraries with their delay tables
scaled, late ones for max paths and early ones for min paths, and from two
copies of the SPEF whose wire resistance carries the net derate. The scaled
resistance stands in for the net derate. Each corner's view is written in
an OpenROAD run of its own, with only that corner's libraries loaded, so
that no view takes another corner's clock-to-output, and from an SDC
without a driving cell on ``clk``, so that the arcs do not count the driver.

The views' clock tree path arcs of ``clk`` were compared with the latency
that OpenSTA reports on run r50's final database with the corner's
libraries, the grade's derates and the final SPEF:

======  =======  ==================  ==================
Corner  Edge     view                final database
======  =======  ==================  ==================
SS      rising   192.6 to 289.3 ps   193.0 to 288.4 ps
SS      falling  212.5 to 316.7 ps   213.0 to 315.2 ps
TT      rising   156.7 to 239.7 ps   157.2 to 239.0 ps
TT      falling  166.0 to 257.3 ps   166.6 to 255.8 ps
FF      rising   139.4 to 215.3 ps   139.7 to 214.7 ps
FF      falling  143.5 to 227.9 ps   144.1 to 226.5 ps
======  =======  ==================  ==================

Every view is within 1.5 ps of the database (release 2.1's also within 1.5
ps, release 2.0's within 1.7 ps).
Do not derate the ``wcc`` cell again at chip level (give it a
``set_timing_derate`` of 1.0). Each view carries the clock pins' insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the
supplies as ``pg_pin`` groups.

Outline and pins
----------------

The die is 217.404 x 146.340 um, with the origin at its lower left corner.
Every signal pin sits on the die edge, 0.084 um deep on M4 and M5 and
0.069 um deep on M6 and M7.

=======================  ======  ======  ======  =====================
Interface                Edge    Layers  Pins    Span along the edge
=======================  ======  ======  ======  =====================
fragment stream in       west    M4, M6  271     y 74.3 to 129.1 um
transport stream out     east    M4, M6  280     y 50.1 to 132.2 um
P parity stream out      east    M4, M6  276     y 67.4 to 134.9 um
Q parity stream out      east    M4, M6  276     y 10.0 to 63.3 um
AXI4 master              north   M5, M7  624     x 5.3 to 216.3 um
target completions in    south   M5, M7  66      x 7.7 to 78.4 um
host completions out     south   M5, M7  34      x 13.3 to 32.3 um
APB slave                south   M5, M7  81      x 7.2 to 78.3 um
scan and test            south   M5, M7  20      x 7.2 to 90.6 um
=======================  ======  ======  ======  =====================

The spans give the centres of the first and last pin of each interface.
The clock and reset pins sit on the south edge, in its western fifth.

===========  ======  =====  ==============
Pin          Edge    Layer  Centre
===========  ======  =====  ==============
``clk``      south   M5     x = 2.268 um
``rst_n``    south   M5     x = 6.156 um
``pclk``     south   M5     x = 7.308 um
``presetn``  south   M5     x = 47.052 um
===========  ======  =====  ==============

The pins lie on the kit's routing tracks counted from the block's origin,
which put M4 and M5 at 0.012 um plus multiples of 0.048 um and M6 and M7 at
0.016 um plus multiples of 0.064 um.

Placing the two instances
-------------------------

The LEF allows R0, MX, MY and R180 (``SYMMETRY X Y``). We recommend R0 for
both instances, with each origin on a multiple of 0.192 um in x and y. When
the chip's tracks follow the kit's offsets from the chip's origin, the M4 to
M7 tracks of the chip and of the block then coincide. A rotation by 90
degrees is not legal, since the pins would then run across their layer's
direction.

A mirrored instance is legal but costs pin access. Mirrored, the two pin
layers of an edge ask for origins that no single position gives, so some
pins miss the chip's tracks. In MY an origin that puts the M5 pins on track
leaves all 323 M7 pins of the north and south edges off track, and in MX
the same happens to the 449 M6 pins of the west and east edges. Mirroring
also moves the clock entry. In MY ``clk`` enters at the south-east corner
(x = 215.136 um from the instance's lower left), in MX at the north-west
corner, and in R180 at the north-east corner. The tree inside is the same in
every orientation, so the insertion delay does not change, but the spine
then has to reach a different corner for each instance and balance the two
branches.

Keep a placement blockage of at least 2.16 um around each instance. This is
the block's own margin between its die edge and its core, and it leaves the
chip's cells clear of the pins, which need room to fan out, most of all on
the east edge with its 832 pins. The abstract already keeps chip wires off
M1 to M8 over the block.

The M9 straps of the block continue those of the chip, so each instance's
straps have to fall on the chip's M9 stripes. With the straps at a pitch of
10.8 um and the tracks at 0.192 um, two R0 instances placed side by side need
their x origins a multiple of 43.2 um apart to share one M9 grid.

Clocks
------

``clk`` comes from the DPU clock spine and enters at the south-west corner,
on M5 at x = 2.268 um. The block was closed with a BUFx4 driving the pin and
a clock slew of at most 50 ps, so the spine should drive the pin at least as
strongly. A root buffer next to the pin drives the trunk on M6 and M7 to seven
tap buffers beside the parity macros. Each SRAM macro's clock pin is driven
by a clock gate of its own, opened only in the cycles in which the macro is
accessed and closed while ``scan_en`` is high. The gates are leaves of the
same tree, so the chip sees no extra clock pin or mode.

The insertion delay from the pin to the registers and macros, from the
clock reports of run r50 on the extracted layout in the functional mode with
the grade's derates:

======  ===========  =========  =======
Corner  Earliest     Latest     Skew
======  ===========  =========  =======
SS      249.0 ps     303.4 ps   54.4 ps
TT      199.7 ps     248.3 ps   48.6 ps
FF      175.2 ps     221.1 ps   45.9 ps
======  ===========  =========  =======

These figures include the BUFx4 at the pin. The Liberty views hold the same
tree without that driver, so their clock tree path arcs read somewhat lower.
The chip's tree builder should balance the ``clk`` pin against the chip's own
registers by the view's insertion delay, since the port budgets below count
from the clock edge at the block's registers.

``pclk`` is the APB clock of the configuration fabric. It enters on M5 at
x = 7.308 um and has a small tree of its own, which serves the APB side of
the bridge and scan chain 8. The sign-off run on r50 measured its mean
arrival at the registers as 93.0 ps at SS, 72.7 ps at TT and 62.2 ps at FF.

The two clocks are asynchronous. The block crosses between them with a
four-phase request and acknowledge handshake through two-flop synchronizers,
so the chip needs no phase relation and no balancing between ``clk`` and
``pclk``.

Supplies and power
------------------

``VDD`` and ``VSS`` are 20 straps each on M9, 1.6 um wide, running the full
height of the block. The first ``VSS`` strap starts at x = 2.30 um and the
first ``VDD`` strap at x = 4.30 um, and both repeat every 10.8 um. Each strap
is a pin, and the chip feeds the block from above through its own M9 grid.
Below M9 the block has its own mesh on M8 and the cell rails on M1 and M2,
which the abstract covers.

The specification gives the block 2% of the supply as static drop on each
rail, measured from the M9 pins inward. The chip's grid has to keep its own
share within the rest of the chip's budget. Run r50 measured 1.41% on VSS
(9.9 mV), the worse of the two rails, and 1.07% (7.5 mV) on VDD, so the
chip's grid has the rest of its budget less that share at the block's
straps.

The block carries 34,729 decap cells (7,770 um2), which hold about 125 pF at
TT by the kit's ngspice figures for each cell, beside the cells' own 198 pF
or so between the rails. The physical design document estimates that the
clock-edge burst, with the macro reads on the same rails, needs about 700 pF
within 5% droop, so the chip's grid and its decoupling at the M9 straps have
to supply the other 380 pF or so. That figure rests on the typical-only
macro power and on assumed burst widths. No dynamic drop analysis was run
for the block.

The sign-off command measures power as the average over the functional
workload at TT, with the activity of the final netlist. The idle figure is
the block's own idle check: 2,000 cycles after the workload has drained,
with every stream idle, every sink ready and both clocks running, on the
final netlist at TT.

==========================  ===========
Part (run r50)              Power
==========================  ===========
SRAM macros                 36.1 mW
combinational cells         11.3 mW
registers                   9.8 mW
clock network               6.5 mW
total                       63.7 mW
of which leakage            1.2 mW
at idle                     36.9 mW
==========================  ===========

The macro row holds the 3 mW a macro that the specification's limits take
for each of the eight, 24 mW in all, at the workload and at idle. The total
is about 91 mA per instance at 0.7 V, 13% less than release 2.0 (73.0 mW)
and 10% less than release 1.3 at 850 MHz (70.9 mW). There is no peak
figure, since the sign-off command measures only the workload average. The
macro power rests on the typical-only SRAM models and is an estimate.

Resets and start-up
-------------------

``rst_n`` resets the core domain and is also the AXI4 interface reset
(ARESETn) of the spill master. ``presetn`` resets the APB side of the bridge
only. Both assert asynchronously and are released through a two-stage
synchronizer in their own domain. The minimum low times hold with both clocks
running.

===========  ================  ==================================================
Reset        Minimum low time  Reason
===========  ================  ==================================================
``rst_n``    40 ns             four ``pclk`` periods, so that the APB side sees
                               the core reset through its synchronizer
``presetn``  40 ns             the core side of the APB handshake must see the
                               request drop
===========  ================  ==================================================

The two resets have no required order. An APB access while the core is in
reset ends at once with ``apb_pslverr``, so software can poll safely. After
``rst_n`` rises:

1. Wait for ``STATUS.INIT_DONE``. ``tcpl_ready`` rises at the 259th ``clk``
   edge after ``rst_n`` rises, so the 260th edge is the first that can take
   a completion.
2. Program ``SPILL_BASE_LO`` and ``SPILL_BASE_HI``, the coefficient table if
   the default powers of 2 are not wanted, and ``CTRL.WIDTH``.
3. Make sure that the transport can no longer deliver completions of
   commands issued before the reset. Their tags are free now. The block drops
   and counts such completions while ``CTRL.ENABLE`` is 0, but one that
   arrives after ``CTRL.ENABLE`` is set could be matched to a new fragment.
4. Set ``CTRL.ENABLE``.

The AXI4 slave, or the interconnect port that the block talks to, must be
reset together with ``rst_n``. A core reset abandons any open burst, and a
slave that kept the old burst open would take the next spill's beats as the
old burst's tail.

Before a slot is reused, software clears its ``ERROR_SLOT`` bit if it was
set, so that a later error of the new stripe is seen.

Timing at the pins
------------------

Every port budget counts from the mean clock arrival at the block's
registers. An input budget is the time that the chip may take to bring a
signal to the pin. An output budget is the time left to the chip after the
pin, with the rest of the period used inside. The minimum delays are 0. The
block needs each input held until the clock edge at its registers, and it
holds each output until that same edge, so the hold checks on both sides
start from the balanced edge.

=======================  ==========================  =====  ============  ================
Interface                Ports                       Clock  Budget, func  Budget, shift
=======================  ==========================  =====  ============  ================
fragment stream in       ``frag_in_*``               clk    530 ps        4 ns
transport, P, Q out      ``frag_out_*``, ``par_*``   clk    590 ps        4 ns
AXI4 master              ``axi_*``                   clk    470 ps        4 ns
completions              ``tcpl_*``, ``hcpl_*``      clk    470 ps        4 ns
APB slave                ``apb_*``                   pclk   4 ns          4 ns
scan and test            ``scan_*``, ``test_mode``   clk    470 ps        4 ns
resets                   ``rst_n``, ``presetn``      none   asynchronous  4 ns
=======================  ==========================  =====  ============  ================

``scan_in[8]`` and ``scan_out[8]`` count against ``pclk``. The chip drives
each input at least as strongly as a BUFx2, loads each output with at most
5 fF, and keeps transitions at the pins within 80 ps for data and 50 ps for
the clocks. The block's own constraints are ``constraints/wcc_func.sdc`` for
the functional mode at 1.110 ns and ``constraints/wcc_shift.sdc`` for scan
shift at 100 MHz, which every check of the block reads. The shift
constraints hold ``scan_en`` at 1 on the scan flops' SE pins and the macro
gates' enables at 0, and leave the port free, so that the clock reaches the
flops behind the register gates and every chain link is timed. A chip-level
shift constraint must do the same.

``constraints/wcc_boundary.sdc`` restates the functional mode at the pins for
the chip. It has the clocks at the pins with their uncertainty, the case
analysis of the test inputs, the drivers and loads, the budgets above with
their minimum of 0, the resets bounded to one period of their clock without
a hold check, and the crossing bounds between ``clk`` and ``pclk``. It needs
no helper of the sign-off command, and its delays count from an ideal clock,
which stands for the balanced edge at the registers.

Test
----

There are nine scan chains. Chains 0 to 7 shift on ``clk`` and chain 8 on
``pclk``, so no chain mixes clocks. The lengths come from the scan stitch of
the placement that run r50 was routed from. The spare flip-flops are on no
chain.

=========  =====  ======  =================================
Chain      Clock  Flops   Pins
=========  =====  ======  =================================
0 to 6     clk    1,470   ``scan_in[n]`` to ``scan_out[n]``
7          clk    1,471   ``scan_in[7]`` to ``scan_out[7]``
8          pclk   80      ``scan_in[8]`` to ``scan_out[8]``
=========  =====  ======  =================================

At 100 MHz a full load of the long chains takes 1,471 cycles, or 14.7 us.

Each ``scan_out`` is the AND of its chain's last flop and ``scan_en``, placed
ahead of the port's output buffer. It is therefore 0 in functional use and in
the capture cycle, and the tester reads a chain only while ``scan_en`` is
high.

At chip level ``scan_en`` and ``test_mode`` must be tied low, or driven low by
the test controller, in functional use. The ``scan_in`` pins must not float.
In scan the test controller holds ``test_mode`` high and raises ``scan_en``
for each shift. ``scan_en`` is also
the test enable of the block's clock gates, so every gated flop shifts.
``test_mode`` bypasses the reset synchronizers and the reset gating of the
ready and valid outputs, so the tester drives ``rst_n`` and ``presetn`` as
synchronous resets at the next edge of their clocks.

Stripe width, tags and spill area
---------------------------------

K is set in ``CTRL.WIDTH`` and latched by each stripe when its first
fragment arrives, so stripes of different widths can be in flight together.
The fragment stream runs at line rate for K from 4 to 12. At K of 1 to 3 the
single-port stripe table limits it to 50%, 80% and 100% of line rate (with
nothing to spare at K = 3), because each stripe costs 2K+6 table cycles
against its 4K beats on the line.

Every fragment leaves on the transport stream with ``frag_out_tag``, and each
parity segment with ``par_p_tag`` or ``par_q_tag``. The transport must return
that tag in bits 8:0 of the target completion, with the command's status in
bits 31:16. A completion must not be sent before the last beat of its
fragment or segment has been accepted. Tags are unique among outstanding
commands of one block, and 512 can be outstanding.

Software reserves 64 KiB of host memory for each block (256 slots of 256
bytes) and writes its base into ``SPILL_BASE``, aligned to 256 bytes. The
block writes and reads the area with eight-beat INCR bursts of 32-byte beats,
one of each open at a time, with ID 0. No burst crosses a 4 KiB boundary.
The area is scratch space, and its contents mean something only to the
block. Software may move ``SPILL_BASE`` only while every slot is idle
(before the first ``CTRL.ENABLE`` after ``rst_n``, or once the stream has
stopped and every stripe sent has retired), because a stripe spilled at the
old base would be refilled from the new one without an error.

Refill read repeat
------------------

A refill read burst with a bad response (``SLVERR`` or ``DECERR``) on any
beat is read once more from the same address, after the last pair of the
first burst has been written. The interconnect therefore sees two
eight-beat reads of one slot in a row, never three. Only a bad repeat makes
the stripe errored. ``AXI_ERROR_COUNT`` counts every bad burst once, and
``REFILL_COUNT`` every refill once. The fragment stream stays stopped
through both bursts, for 38 + 2L cycles against 22 + L without a repeat,
where L is the slave's read latency and the stripe table and the slave add
no waits. At 900 MHz the block has 5.5% of its cycles to spare against a
218 Gb/s stream, so a stop of S cycles drains in about 17.3 x S cycles
(the specification, Line rate).

Release 1.3 made the same change in metal only on release 1.2's layout.
Since release 2.0 the repeat is ordinary RTL, synthesized and placed with
the rest of the block, so its function is release 1.3's and its layout is
new.

What was run and what was not
-----------------------------

Run r50 was one ``make signoff`` from a clean checkout into an empty build
folder, and its sign-off run gave ``SIGNOFF PASS`` with release 2.1.1's
three goals met (``power_mw`` 63.653, ``period_ns`` 1.110,
``bench_ingress_gbps`` 230.66). The release run of the command
(``--release``) judged the same build again with the locked limits
compared: ``SIGNOFF PASS``, 29 checks passed (frozen, antenna,
rebuilt, levels and faults not applicable).

=================================  ==============================================================
Check on run r50                   Result
=================================  ==============================================================
DRC                                clean in the windows that the sign-off command samples, 66 of
                                   330, with the flow's KLayout deck
LVS                                clean. The sign-off command holds each cell's layout to its
                                   library's and traces the metal to every pin, with no device
                                   extraction on this kit
setup at SS                        met, +7.2 ps worst (+851 ps in scan shift)
hold at SS, TT and FF              met, +1.7 ps worst (FF), every scan chain link timed in shift
data transitions                   met, no pin over 80 ps (79.4 ps at the slowest, SS)
clock insertion and slew           303.4 ps against 350 ps at SS, slew at most 44.6 ps, met at
                                   every corner
static IR drop                     1.41% against 2%, met
idle power                         36.947 mW, 19.668 mW below release 2.0's 56.615 mW, met
spare cells                        42 clusters, every input tied, every output open, checked
                                   on the final database
=================================  ==============================================================

The SRAM macros have typical views only, derated by 10% against 5% for the
cells. Every figure that rests on them is an estimate, and so are the
Liberty views, the macro power and the timing of the parity read path. The
macros have no layout, so DRC and LVS see them as black boxes with their pins.
Peak power and current density have not been measured.
