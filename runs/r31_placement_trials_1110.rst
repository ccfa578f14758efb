r31: placement and clock-tree trials at 1.110 ns
================================================

Release 2.0 constrains ``clk`` at 1.110 ns, 66 ps less than release 1.3.
Before any run went to routing we placed the design at the new period and
read the worst paths after each change, until the placed timing at SS came
within 5% of the period (55.5 ps). Placed timing uses ideal clocks,
estimated wires, scan flops, OCV, the aging derate and the 35 ps
uncertainty, and no timing repair (that comes with the clock tree). Each
trial was a fresh build of the commit named, at 4 threads. The endpoint
groups come from ``make worst-paths`` on each trial's ``8_place.odb``.

=====  =========  =====================================================  =========  ==========  =========  ======
Trial  Commit     Change                                                 WNS (ps)   TNS (ns)    Violating  SLVT
=====  =========  =====================================================  =========  ==========  =========  ======
a      b028893    release 1.3's RTL folded in, constraints at 1.110 ns   -76.7      -43.3       945        0.1%
b      2678d57    payload of each output register behind a clock gate    -70.4      -15.9       602        0.3%
c      7f761d2    beat 0 stall selected by the late entry fields         -80.7      -31.7       643        0.2%
d      cd13d97    ``head_data`` and ``i1_data`` behind clock gates        -48.4      -0.9        91         0.3%
=====  =========  =====================================================  =========  ==========  =========  ======

Ready inputs
------------

In trial a the worst group was the transport ready pin, which fans out to
the load enables of the whole output register:

.. code-block:: text

   worst ps  count  start -> end
      -76.7    242  frag_out_ready -> frag_out_data[]$_DFF_P_
      -71.3    255  u_ctx_table.u_context_ram.u_macro/rd_out[] -> transport_data[]$_DFF_P_
      -65.3    256  u_ctx_table.u_context_ram.u_macro/rd_out[] -> u_ingress.head_data[]$_DFF_P_

With one clock gate on each output register's payload (trial b), no path
from a ready pin was left among the violators. The valid flop stayed on the
ungated clock (design review, finding G1).

The I1 stall
------------

Everything else that failed started at the context table's read data. A
beat 0 in I1 is classified from the entry that the macro returns about
254 ps after the edge, and the stall that follows holds the head and I1
registers, 512 data flops among them. Trial c wrote the beat 0 stall as a
select among three terms that need no field of the entry, but synthesis
merged the select back into the logic and the worst path grew to
-80.7 ps. Its report showed where the time went:

.. code-block:: text

      254.2  254.2 v u_ctx_table.u_context_ram.u_macro/rd_out[2] (fakeram_32x46)
       68.8  559.0 ^ _63896_/Y (AND4x2_ASAP7_75t_R)            final fragment
       73.4  813.7 v _64134_/Y (AO32x2_ASAP7_75t_R)            stall, load enable
       50.0 1022.3 ^ place23736/Y (BUFx10_ASAP7_75t_L)         third level of the enable tree
       33.6 1132.7 v _65405_/Y (OA21x2_ASAP7_75t_R)            hold mux
                             -80.7   slack (VIOLATED)

About 260 ps of the path were the buffer tree to 512 enables and the hold
mux in front of each flop. Trial d loads ``head_data`` and ``i1_data``
through clock gates opened by their load enables, so the stall drives two
gate enables and the data flops lose their mux. The stall select of trial c
stayed in the RTL. Trial d came to -48.4 ps on one endpoint
(``line_request_valid``) and 90 more within -21 ps, 4.4% of the period, so
it met the placement criterion.

Clock tree
----------

The clock tree stage, with its timing repair, was run on trials c and d:

=====  ==================  =================  =============  ============  ===========================
Trial  Before repair (ps)  After repair (ps)  Hold (ps)      Hold buffers  Worst gate-net slew (ps)
=====  ==================  =================  =============  ============  ===========================
c      -115.6              +12.2              +4.8           2,782         59.2
d      -110.3              +12.2              +4.6           3,120         76.8
e      -118.0              +11.8              +4.7           1,423         14.9
=====  ==================  =================  =============  ============  ===========================

Setup closed after the tree with few changes (49 cells resized in trial d,
46 of them to another threshold voltage). The gate nets did not. Each clock
gate drives the region buffers of its own flops and moves to their middle.
The transport FIFO's entries are spread on both sides of the parity block,
so in trial d the gate of entry 2 drove five region buffers over
115 x 59 um from the block's west side, and the slew at the far one came to
76.8 ps before routing, against the 50 ps limit. Release 1.3's tree had the
same entries on two region buffers over about 60 um (36 ps).

Trial e, on trial d's placement, copies a gate whose region buffers lie
more than 50 um apart (half perimeter) for each group of them within that
distance, on the same enable (commit 9c2c6b9). The tree then had 20 gate
copies and a worst gate-net slew of 14.9 ps, and needed fewer than half of
the hold buffers. Each copy stands at the depth of the gate that it copies,
so no flop moves deeper in the tree (the second review's case T3). The
sign-off command proves clock gates as enables, and cloned gates may differ
between the netlists that it compares.

A clean ``make signoff`` of commit 3ff94e0 (trial d's RTL and flow) was
started beside these trials and stopped during its clock tree stage once
trial e had shown the gate nets, so it gave no figure of its own. Run r32
is the clean build with the copied gates.
