r10: first full pass to GDS and the whole sign-off run
======================================================

A clean ``make WORK=build/r10 final gds views`` from synthesis, at commit
481757b for every stage up to routing and c598d98 for the ECO stage and after (the
ECO changes came while the route ran; nothing before the ECO depends on
them), then ``make signoff WORK=build/r10 SIGNOFF_FLAGS=--record``.

The grid is the corrected one of run r09: rail stacks two cuts wide, and M8
straps 0.16 um wide on rails of their own net. Placement and the tree are
the same as in r09, cell for cell.

Stages
------

.. code-block:: text

   8_place       setup WNS -37.5 ps, TNS -4,945.5 ps (ideal clocks), 65,951 cells
   9_cts         8,589 hold buffers; setup +6.03 ps, hold +4.73 ps, 75,118 cells
   global route  no overflow (M2 39.6%, M3 29.7%, M6 16.3%)
                 setup WNS -20.9 ps, TNS -2,005.3 ps, +10.2 ps after repair
   detailed      31,083  5,686  4,817  309  109  88  13 ... 0 violations (12 iterations)
   route, extracted   setup WNS 15.8 ps, hold WNS -13.8 ps, 221 slew, cap and fanout violations
   ECO           18 dead buffers and ties removed, 9 scan_out gates
                 [INFO RSZ-0038] Inserted 240 buffers in 180 nets.
                 [INFO RSZ-0032] Inserted 1047 hold buffers.
                 1,308 cells new, resized or moved; all 76,061 signal wires routed again
                 from the guides, 0 violations after 17 iterations (28 minutes)
                 after ECO   setup WNS 1.0 ps, hold WNS 1.4 ps, 22 slew, cap and fanout violations
   11_final      setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 1.4 ps
                 76,854 cells, 10,909.3 um2 without fill and taps

A trial of the sign-off command on ``10_route.odb`` before the ECO found no
short and a clean grid, so the M8 fix of r09 holds. It also found the faults
that the whole run below repeats on the final database.

Sign-off
--------

``make signoff`` ran every check of the sign-off command (16 minutes with 12
jobs), then the clock report and the own checks:

.. code-block:: text

   SIGNOFF FAIL wcc (not signed off): 20 passed; failed: routing, ir, drc, lvs, parasitics, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail opens: 2 of 78719 signal nets open: scan_out_chain_1 (scan_out_gate_1/A ... does not reach output38457/Y), ...
   fail slew/func/SS: 22 pins over; worst place34167/A 0.09249 ns (at most 0.08)
   fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0], ...
   fail setup/func/SS: -0.009188 ns (at least 0), frag_out_ready to frag_out_data[225]$_DFF_P_/D; 6 of 24908 endpoints miss
   fail rule/M6.W.3: 204 of 'M6 vertical width may not be an even integer multiple of its minimum width' ...
   fail rule/M7.W.3: 27 of 'M7 horizontal width may not be an even integer multiple of its minimum width' ...
   fail drop/VDD: 11.796 % (at most 2), 82.6 mV at u_ctx_table.u_context_ram.u_macro (5.2, 61.584)
   fail slew/func/TT: 66.893 ps (at most 50), u_egress.u_transport_fifo.entry_value[108]$_DFF_P_/CLK; 34 of 11842 pins over

Passed: lock, size, structure, placement, design, bench, grid, equiv,
crossings, coverage, corners, power (71.5 mW), macros, gatesim (22 of 22),
rtl, mutants (90%, 95%), exceptions, constrained, sdc, goals. Hold meets at
every corner (+1.4 ps).

The own clock report on the extracted layout: insertion 354.0 ps (limit 350),
skew 62.0 ps (limit 80), clock-pin slew up to 68.8 ps at SS with 55 pins
over 50 ps, and 86.0% of the clock wire above the leaf level on M6 and M7
(limit 90%; M4 and M5 carry 11.3%, the rest M2 and M3). The scan shift
simulation (0 mismatches in nine chains), the four-state reset simulation and
the cell mix (SLVT 1.3%) pass. The scan check's new acceptance of the
``scan_out`` gate was not yet seen to fail on a bad netlist.

==============================  ====================  ================================
Miss                            Cause                 Next step
==============================  ====================  ================================
two open scan_out nets          gate on the buffer    gate ahead of the buffer (r11)
port buffers at scan_out        gate at the port      same
setup -9.2 ps, 22 slew pins     full reroute moved    ECO margins of 15 ps, 15% (r11)
M6.W.3, M7.W.3                  2x trunk width        3x width in the ECO (r11)
IR drop 11.8%                   single-cut M5-M8      M8 on every rail pair
clock slew, insertion           east-strip leaves     tree settings
clock layers 86%                pin access, tap       trunk to the branch buffers
==============================  ====================  ================================
