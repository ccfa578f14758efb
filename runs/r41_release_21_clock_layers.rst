r41: release 2.1's clock tree read by the extended clock-layer report
=====================================================================

Before any flow change for release 2.2 we read release 2.1's final layout
(run r40's build of 114735c, unchanged) with the extended clock report of
``scripts/clock_report.tcl``: every upper clock net as the detailed route
drew it, layer by layer and shape by shape, with pin access counted apart,
the release's 45 ps bar at SS and FF, the 92% share, and each upper net's
slew against the clock stage's figure. The clock stage's figures are the
report itself on r40's clock-stage database (``9_cts.odb``) with a global
route of release 2.1's route settings (10% on every layer) and the kit's
layer resistance and capacitance, as release 2.1's flow had them.

Pin access is the wire on M1 to M5 within 1 um of the outline of a cell
that one of the net's pins belongs to: the via stack and the jog that reach
the pin. Every other length off M6 and M7 is a run off the trunk layers.

Layers
------

.. code-block:: text

   clk wire above the leaf level, 258 nets with 1154 pins, routed in 11_final.odb
   M2           45.2    0.4%
   M3          130.1    1.3%
   M4          345.3    3.4%
   M5          339.3    3.4%
   M6         4864.7   48.2%
   M7         4370.8   43.3%
   pin access      539.5 um on M1 to M5, within 1.0 um of a pin of the net
   runs off        320.4 um on M1 to M5 beyond pin access, 705 runs on 144 nets
                   229.6 um of them in 468 runs under the M9 straps
   narrow     0 shapes on M6 and M7 under the trunk rule's width
   M6 and M7 share: 91.5% of 10095.4 um, 96.6% without pin access, limit 92%, MISSED
   trunk layers: MISSED, 705 runs off M6 and M7 beyond pin access and 0 narrow shapes

The longest runs off M6 and M7 lie at the parity block:

=====================================================  =====  =======  ==================================
Net                                                    Layer  um       Place
=====================================================  =====  =======  ==================================
``clk_region_28_net``                                  M5     25.18    x 166.4, y 100.2 to 126.1, over P odd and past its north edge
``clk_region_28_net``                                  M5     23.26    x 186.1, y 78.6 to 102.7, along P odd's east halo
``u_egress.u_transport_fifo.g_entry[1].gated_clk``     M5     21.95    x 90.9, y 88.7 to 111.8, along P even's west side
``u_egress.u_transport_fifo.g_entry[1].gated_clk``     M4     15.60    y 88.6, x 127.1 to 143.3, across the channel
``clk_region_28_net``                                  M4     11.76    y 78.6, x 186.1 to 197.8, off P odd's east side
=====================================================  =====  =======  ==================================

Most of the other runs are short. Of the 705, 446 are under 0.25 um and
618 under 0.5 um, and 468 of them lie under the M9 straps. There the rails'
via stacks leave M6 pads of both supplies 0.27 um apart in y (0.168 by
0.054 um, the VDD column and the VSS column 2 um apart), and a 0.096 um wire
that keeps the kit's 0.072 um to a shape that wide needs a clear band of
0.24 um. No M6 track clears both columns, and since M6 takes right-way wires
only, a trunk wire crossing a strap pair changes track through M5 or M7, or
passes under on M4. The router took M5 or M4 at those places.

The fault copy of the check (``make clock-layer-fault-check``) moved the
longest M6 run of a trunk-rule net, 42.05 um of ``clk_spoke_19_net`` at
x 144.7, y 94.0, to M5. Its report lists that run at 40.39 um and grows the
runs off M6 and M7 from 320.4 to 360.7 um, with the share at 91.1%.

Global route
------------

In release 2.1's own build the global route took the trunk rule off 13 nets
in the clock stage and off 7 in the route stage (GRT-0273):
``clk_spoke_17_net``, ``clk_spoke_18_net``, ``clk_spoke_19_net``,
``clk_region_28_net``, ``clk_region_38_net``, ``clk_branch_65_net`` and
``clk_branch_79_net``, every one of them over the parity block or its
channel. The route stage's guides (``10_groute.odb``) hold 48.5 um of low
guides beyond pin access on four nets, 45.6 um of them on
``clk_region_28_net`` along P odd's east side (x 185.8 to 186.4, y 78.1 to
103.2, and M4 at y 78.1 to 78.7 out to x 198.4), the rest single routing
cells of ``clk_spoke_18_net``, ``clk_spoke_19_net`` and the transport FIFO
entry 1 gate net at the block's edges and the channel's west side.

Slew
----

============================  ============  ============
Figure                        SS            FF
============================  ============  ============
insertion                     309.0 ps      227.3 ps
skew                          55.7 ps       47.9 ps
worst slew                    49.7 ps       49.6 ps
pins over 45 ps               3             1
clock stage insertion         321.6 ps      233.3 ps
clock stage worst slew        50.4 ps       47.8 ps
upper nets apart by > 5 ps    19 of 258     13 of 258
largest difference            -13.6 ps      -8.5 ps
============================  ============  ============

The pins over 45 ps at SS are ``clk_branch_66/A`` (49.7 ps, on
``clk_region_28_net``), ``clk_leaf_330/A`` (45.4 ps) and ``clk_leaf_339/A``
(45.1 ps). ``clk_region_28_net`` reads 45.0 ps on the clock stage's global
route here, and read 29.9 ps on release 2.1's own clock stage route, before
its splits. The differences are mostly negative, the stage's figure above
the final layout's (mean -1.6 ps at SS), and largest on the long trunk-rule
nets. Release 2.1's seven upper nets over 50 um with under 2 um off M6 and
M7 have 16.9 ohm/um and 0.122 fF/um in the extraction, vias included, where
the kit's estimate has 11.9 ohm/um and 0.176 fF/um on M6 (12.5 and 0.147 on
M7). Release 2.2's clock stage and report take the extracted figures for
the trunk layers.

Not run here: the global routes of this record ran in the report's own
session and can differ from release 2.1's route stage in the nets whose
rule they drop (7 nets in the SS run, 8 in the FF run). No flow stage was
run on this layout.
