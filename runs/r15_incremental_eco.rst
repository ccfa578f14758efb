r15: the ECO stage made incremental, on the routes of r10 and r11
=================================================================

The ECO stage of r10 and r11 destroyed all 75,400 signal wires after its
repair and routed the whole block again, because an incremental detailed
route had stopped with DRT-1231 in run r09. The second route moved every
slack and slew that the repair had set: from r10 to r11 setup went from
-9.2 ps on 6 endpoints to -21.3 ps on 37, and slew misses from 22 to 32 pins.

The old incremental approach was run again on r10's ``10_route.odb``, in a
work folder of its own, to read the failure:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.u_transport_fifo.entry_value\[149\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_refill.r_data\[250\]$_DFF_P_/SE does not have access point

Neither cell had been moved or resized. Both nets' wires end on a
global-routing cell edge on the M2 bar of the flop's SE or SI pin, while the
pin's access points lie across that edge. In the incremental route a routing
window whose edge is that cell edge picks the pin up from the wire end and
finds no access point inside it. The stage now finds such nets (a wire end
on a pin at a routing cell edge: 81 on r10's route, 82 on r11's ECO output)
and routes them again with the nets that the repair touched. With them the
incremental route ends with 0 violations.

Two more fixes followed from the figures. The extraction of the route is read
for the nets that the repair leaves alone, and placement estimates stand for
the nets that it changes (before, changed nets were timed without wire,
EST-0027). Hold repair keeps the setup margin: without it a hold buffer went
in right after ``frag_out_ready`` for 0.5 ps of hold and took 26 ps from the
whole ready fan-out, which was the r11 setup miss (frag_out_ready to
frag_out_data[225]: +31.6 ps before the ECO, +5.3 ps after it without the
margin, +30.6 ps with it).

==================================  ==============================  ==============================
Figure (ECO stage's own)            r10's route                     r11's ECO output as input
==================================  ==============================  ==============================
cells new or changed                1,663                           306
nets routed again                   3,100 and 81 at cell edges      592 and 82 at cell edges
rounds, violations, time            1, 0, 32 min                    1, 0, 31 min
setup WNS, before and after         +15.8 ps, +8.6 ps               -10.4 ps (TNS -48.8), +8.3 ps
hold WNS, before and after          -13.8 ps (TNS -614), +3.0 ps    +0.4 ps, +4.5 ps
slew violations, before and after   221, 0                          32, 0
==================================  ==============================  ==============================

These figures come from the ECO stage's own extraction and timing. The
sign-off command was not run on either output, and r11's open scan_out net
was not checked on the second one.
