r35: release 2.0 measured at idle, before release 2.1
=====================================================

Release 2.1 clocks each macro only in its access cycles. Before any change to
the RTL we measured release 2.0's final layout (run r34's build, commit
0a3e78b, whose design files equal those of 7ce3946) with the new idle power
check, broke its power at the workload down by group and by macro, grouped
its hold buffers, and compared the flow's gate enable timing with the
sign-off timing. Nothing was rebuilt.

Idle power
----------

``make idle-power CHECK_DESIGN=<r34>/11_final.odb`` runs the idle testbench
(``tests/wcc_idle_tb.sv``) on the final netlist with a VCD of the idle
window, and then ``scripts/idle_power.tcl`` on the final database. The
testbench sends 36 stripes of K = 12 against the 32 contexts (10 spills and
10 refills), waits until every host completion is in, and then keeps every
stream idle with every sink ready and both clocks running for exactly 2,000
cycles. The power is taken over that window at TT in the functional mode,
with parasitics extracted from the final layout and 3 mW added for each
macro, as the sign-off power is. Every one of the 240,086 pins had its
activity from the VCD.

.. code-block:: text

   workload: 36 stripes of K = 12 in 2147 cycles, 10 spill writes and 10 refill reads seen on AXI4
   (a) PASS: 36 of 36 stripes completed before the window with their host completions, 0 errors in the workload (10 spills, 10 refills)
   (b) PASS: no transfer on any of the 11 valid/ready interfaces and no AXI4 valid rise in 2000 cycles
   (c) FAIL: 8 of 8 macro clock pins toggle in the window
       wcc_idle_tb.dut.u_cpl_merge.u_map_bank0.u_macro: 4000 clock edges
   BENCH FAIL
   IDLE total 32.615 mW without the macro figures
   IDLE total 56.615 mW with 24.0 mW for 8 macros

Check (c) fails on release 2.0, as it must, because every macro is clocked
in every cycle. That is the case of a gate left open. The figure of
56.615 mW is the reference of the idle bar (``IDLE_REFERENCE_MW`` in
``flow/idle_power.mk``), and release 2.1 must come in at least 18.0 mW
below it, at 38.615 mW or less.

======================  ===========  ================
Group                   Idle (mW)    Workload (mW)
======================  ===========  ================
macros, Liberty         20.419       20.869
macros, 3 mW each       24.000       24.000
clock tree              6.036        6.982
sequential              6.114        9.751
combinational           0.046        11.430
total                   56.615       73.032
of it leakage           1.191        1.173
======================  ===========  ================

The workload column is the sign-off command's power of run r34 (TT, the
locked testbench's workload at 1.110 ns). Leakage lies inside the groups in
both columns. Each macro draws 2.552 mW of Liberty power at idle, of which
2.423 mW is the clock energy of its two edges a cycle and 0.129 mW leakage.

The macros at the workload, from the sign-off command's per-instance power,
and the share of cycles with ``ce_in`` high in the same run:

=================================  ================  ==========  ===============
Macro                              Cell              mW          ``ce_in`` high
=================================  ================  ==========  ===============
``u_parity_store.u_p_even``        fakeram7_64x256   2.644       74.8%
``u_parity_store.u_p_odd``         fakeram7_64x256   2.658       74.8%
``u_parity_store.u_q_even``        fakeram7_64x256   2.641       74.8%
``u_parity_store.u_q_odd``         fakeram7_64x256   2.665       74.8%
``u_ctx_table.u_context_ram``      fakeram_32x46     2.569       39.1%
``u_cpl_merge.u_map_bank0``        fakeram7_256x32   2.567       44.2%
``u_cpl_merge.u_map_bank1``        fakeram7_256x32   2.554       3.4%
``u_cpl_merge.u_stripe_ram``       fakeram_256x64    2.570       50.4%
=================================  ================  ==========  ===============

Each figure is without the 3 mW. Gated by its own access, each macro saves
2.42 mW times its share of cycles without one, 8.80 mW in all, which puts
release 2.1 near 64.2 mW at the workload against the goal of 66.0 mW.

Registers at idle
~~~~~~~~~~~~~~~~~

Of the 11,921 flops, 5,372 see a running clock at idle and draw about
1.13 uW each, 6.08 mW together. The largest groups of 32 or more flops that
are clocked at idle are ``u_ingress.slot_state`` and ``u_tag_alloc.in_use``
(512 flops, 0.58 mW each), ``u_ingress.spare_data``, ``u_regs.error_slot``
and ``context_slot`` (256 flops, 0.29 mW each), ``u_regs.counter`` (224,
0.25 mW) and ``u_cpl_merge.host_entry`` (128, 0.15 mW). The first two are
written one slot or one tag at a time, so their flops sit under many load
enables and no single gate of 32 flops fits them. The others are candidates for a register gate of at most about
0.3 mW each, plus their share of the leaf nets. The grouping comes from a
one-off script over the idle per-instance power, and whether each group has
a single load enable was judged from the RTL and not proved.

The idle check failing
~~~~~~~~~~~~~~~~~~~~~~

Each part of the check was seen to fail on a bad input, on copies kept
outside the repository:

* a copy of the testbench that drops fragment 11 of the last stripe gives
  ``(a) FAIL: 35 of 36 stripes completed``, with (b) passing;
* a copy that sends a fragment 100 cycles into the window gives
  ``(b) FAIL: 9 transfers``, with (a) passing;
* a copy that stops the block's clock in the window gives ``(c) PASS: 0 of 8
  macro clock pins toggle`` (so (c) is not always failing);
* the bar with release 2.0 as its own reference gives ``idle-power: FAIL:
  56.615 mW at idle, 0.000 mW below the reference of 56.615 mW, at least
  18.000 mW needed``;
* an empty reference, a missing VCD, a missing netlist, a missing database
  and an unparsed limit each stop the check with a failure.

The case of a missing tool was not shown.

Hold buffers
------------

Release 2.0's final layout holds 3,607 hold buffers against release 1.3's
2,708 (run r29). We counted each buffer under the endpoint it serves with the
worst hold slack before repair (timed on both unrepaired clock-tree
databases at both corners), and grouped the endpoints by start and end
register, leaf and mode.

=================================================================  =======  =======  ==========
Endpoints served                                                   r29      r34      Difference
=================================================================  =======  =======  ==========
ingress head and I1 data registers, each behind its own gate       10       397      +387
``axi_rdata`` to ``u_refill.r_data``                               1,018    1,211    +193
``frag_in_data`` to ``u_ingress.spare_data``                       797      978      +181
shift, a gated leaf at one end                                     123      234      +111
other ports, functional                                            102      143      +41
shift, within the egress FIFOs and output registers                342      363      +21
other register to register, functional                             5        15       +10
shift, ungated to ungated                                          43       32       -11
register to macro write pins                                       255      220      -35
total (of it added by the ECO stage)                               2,708    3,607    +899
                                                                   (148)    (243)
=================================================================  =======  =======  ==========

Nearly all of the increase is at FF. The largest group is new in release 2.0.
``head_data`` and ``transport_data`` (I1) each load through a clock gate of
their own, and the path between them is one inverter, about 37 ps at FF. The
two gates hung from different spokes of one tap, so pessimism removal
credited only the tap. At FF ``transport_data[118]`` saw its launch clock at
163.4 ps (``clk_spoke_5``, ``u_head_gate``, ``clk_leaf_307``) and its
capture clock at 210.5 ps (``clk_spoke_4``, ``u_i1_gate``, a branch of nine
loads at 31 ps, ``clk_leaf_290``), and with 14.8 ps of credit, 10 ps of
uncertainty and 5.8 ps of hold time it read -10.8 ps before repair. This is a
choice of the tree, so release 2.1 puts both gates under one spoke
(``CTS_SHARED_SPOKE``).

The two 256-bit input groups take four or five buffers on each flop in both
releases, about 2,200 of the total, because their minimum input delay is 0
against the register nearest the mean clock arrival while their flops sit on
late leaves. Their count moved by about 370 between the releases, and a
repair of both unrepaired databases under one timing set-up gave -267 for
r34 instead. We take that as the variation of the reference register that
the constraints pick when they are read, and did not prove it. The interface
budget of 0 is the specification's, so nothing changes there.

Scan shift paths between a gated and an ungated leaf add about 100 buffers,
because release 2.0 has 32 gates against 26. The change of gate copies and
strap moves between runs r32 and r34 added only 72. Run r32's clock stage
printed ``Inserted 1423 hold buffers`` while its database holds 3,374, so
the 1,423 quoted in the records of runs r31 and r32 is the tool's
miscount.

Gate enables against the sign-off timing
----------------------------------------

``scripts/gate_enables.tcl`` timed every clock gate enable of r34's final
database as ``flow/finish.tcl`` did, once with the flow's ``11_final.spef``
and once with the sign-off command's own extraction, and
``scripts/gate_enables.py`` compared both with the sign-off timing. The two
extractions are the same file but for the date line, and both gave the same
slacks. Every enable launched from a register agreed with the sign-off
timing to 0.0 ps. The four launched from a ready input differed.

====================================================  ==========  ==========  =========  ==========
Gate                                                  Setup flow  Setup s/o   Hold flow  Hold s/o
====================================================  ==========  ==========  =========  ==========
``u_egress.u_transport_fifo.u_payload_gate``          69.9        76.0        121.3      117.0
``u_egress.u_p_fifo.u_payload_gate``                  116.9       123.0       115.2      110.9
``u_egress.u_q_fifo.u_payload_gate``                  150.3       156.4       98.5       94.1
``u_spill.u_payload_gate``                            217.0       223.2       126.0      121.7
====================================================  ==========  ==========  =========  ==========

Setup at SS and hold at FF, in ps. The difference is the register that the
port budgets count from. The final stage read its constraints before the
extraction, when the register nearest the mean clock arrival was
``u_egress.u_q_fifo.entry_value[1096]`` (294.4 ps once extracted), while the
sign-off command, reading its parasitics first, counts from
``par_q_data[27]`` (288.2 ps):

.. code-block:: text

   flow:     294.373 ^ u_egress.u_q_fifo.entry_value[1096]$_DFF_P_/CLK   590.000  884.373  input external delay   slack 69.907
   sign-off: 288.242 ^ par_q_data[27]$_DFF_P_/CLK                        590.000  878.242  input external delay   slack 76.038

Every port delay of the flow's final SDC carries the same reference, so the
flow's input slacks read about 6 ps pessimistic. Read after the extraction
in a trial session, the same path gave 75.07 ps, and the remaining 1 ps
comes from the flow picking one register for both corners in one session.
The route and ECO stages already read their constraints again after each
extraction (run r17). Release 2.1's final stage does so too. Run r32's gap
of about 20 ps on a gate copy could not be examined again, since its build is
gone, and the same cause is likely but not shown.

Not run
-------

The idle check ran on the final netlist only, without delays, so glitches
are not counted, and its power session applies the port drivers and loads
and a virtual clock for the VCD, not the functional clocks. The grouping of
hold buffers matched the flow's own setup and hold endpoint counts to within
1% but not its port-path slacks.
