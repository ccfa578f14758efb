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

The slew margin of the stage's ``repair_design`` then went from 10% to 5%.
At 10% it split a ``par_q_ready`` fan-out net whose loads already met the
limit, which cost 31 ps. An extra round to win back setup was tried and not
kept: it could not recover that loss (8.6 to 8.2 ps) and added a slew
violation. With the final settings, each output went through ``make final``
and ``signoff run --only slack,electrical,parasitics`` in its own folder. No
GDS was built and the other groups were not run.

==================================  ==============================  ==============================
Figure                              r10's route                     r11's ECO output as input
==================================  ==============================  ==============================
cells new or changed                1,286 (1,031 hold buffers)      273 (223 hold buffers)
nets routed again                   2,500 and 81 at cell edges      541 and 82 at cell edges
rounds, router violations, time     1, 0, 30 min                    1, 0, 28 min
sign-off setup at SS, before/after  +12.9 ps / +15.3 ps             -21.3 ps (37) / +0.2 ps
sign-off hold, before/after         -13.8 ps (153) / +3.0 ps        +0.4 ps / +4.4 ps
sign-off slew pins over 80 ps       214 / 0 (worst 77.1 ps)         32 / 0 (worst 75.6 ps)
==================================  ==============================  ==============================

The "before" column of r10 comes from finishing r10's route without an ECO,
that of r11 from r11's sign-off run. On r11's output the ready path keeps
the 27 ps hold buffer that r11's old ECO had put after the port, so its
setup is only +0.2 ps; the new stage puts none there. The flow times the
port budgets from the mean clock arrival (307 ps) while sign-off counts
from a leaf clock pin (319 ps), so the flow's port paths read about 12 ps
optimistic. r11's open net ``scan_out_gated_4`` stays open on the second
output, since the stage does not route nets that arrive open.
