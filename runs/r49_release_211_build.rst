r49: the build of release 2.1.1, not signed off
===============================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
4dec2ad into an empty build folder, started at 21:35 UTC. It ran its route
stage alone after run r48 was stopped, took two ECO rounds of about 50
minutes of detailed routing each, and reached the sign-off command and the
own checks at about 02:00. The netlist and the clock-stage database are
byte for byte those of run r48.

The sign-off command failed on two items, and passed the other 25 checks:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 356 s
           fail setup/func/SS: -0.00074 ns (at least 0), i1_valid$_DFF_P_/QN to
           u_ingress.slot_state[239][1]$_DFF_P_/D; 1 of 24941 endpoints miss, by 0.00074 ns in all
   FAIL  drc          3 of 4 items passed, 1581 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ...'
           at (130.52, 119.71) in wcc; stock blocks have none
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL wcc (not signed off): 25 passed; failed: drc, slack

The ECO's first round left setup at +1.7 ps and hold at +1.7 ps with two
slew misses. Its second round repaired the slews and ended at -0.7 ps of
setup on the path above, which the flow does not repair further. The V1
marker lies in the area that the ECO rerouted. Both items stand in
``tb/pending``. The next step is a scripted ECO on r49's routed database
that resizes a cell on the ingress slot-state path and reroutes the net at
the marker, then the sign-off command again.

Everything else met its target:

===============================================  ==================  ==================
Figure                                           r40 (release 2.1)   r49 (release 2.1.1)
===============================================  ==================  ==================
setup at SS, functional mode                     +12.7 ps            -0.74 ps (one endpoint)
hold at FF                                       +3.0 ps             +2.9 ps
setup in shift at SS                             +5,017 ps           +851.3 ps
hold in shift at FF                              not timed behind    +2.9 ps, every chain
                                                 the register gates  link timed
clock insertion and skew at SS                   309.0 ps, 55.7 ps   304.5 ps, 55.4 ps
worst clock slew at SS and FF                    49.7 ps, 49.6 ps    45.0 ps, 44.3 ps
clock wire above the leaf level on M6 and M7     91.5%               90.1% of 9,324 um
static IR drop, worse rail                       1.48%               1.41% (9.9 mV)
power at the workload                            64.430 mW           63.660 mW
clock power                                      7.1 mW              6.6 mW
logic cells, placed cells                        48,495, 70,024      48,295, 69,472
utilization                                      60.2%               59.9%
mutants caught, all and control                  96.7%, 95%          93.3%, 95%
===============================================  ==================  ==================

The clock report passed at SS, TT and FF in both modes, the clock-gate
fault check saw it fail on its copy, and these own checks passed: scan
shift through all nine chains, the four-state reset, the reset capture check
(200 trials), the cell mix (SLVT 2.0%) and the placement check with the
spare plan (77 of 77). In shift the clock reports give an arrival at every
register, the macro pins alone without one. The run was stopped in the
stream testbench on the final netlist, so that test, the idle power, the
gate enable comparison and the spare fault check were not run on this
build, and no release run or hand-off was made from it. The layout picture
and the integration notes' timing figures stay release 2.1's.

The mutant survivors are those of the list of logic that no port-level test
can reach (doc/verification.rst): ``init_done`` in the stripe-table
arbiter, the valid bit of the spill pick, and the reset priority over the
slot-state write.
