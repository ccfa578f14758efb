r42: the watchdog stop of ``refill_repeat`` at 1.111 ns
=======================================================

The locked testbench's ``refill_repeat`` stopped on its watchdog in a run at
1.111 ns during release 2.0, and the design review found that the plan's
reason for it did not add up (finding T2). We ran that case alone, on the
RTL, with the sign-off command's own Verilator 5.046 build lines for the
testbench, at four periods:

.. code-block:: text

   bench +verilator+seed+1 +test=refill_repeat +verilator+rand+reset+2 +verilator+seed+13 +period_ns=P

=========  ==============  ===============  ===================================
period_ns  simulated clk   result           ``pclk`` edges per phase search
=========  ==============  ===============  ===================================
1.110      1.110 ns        BENCH PASS       71, 53, 44, 43
1.111      1.112 ns        watchdog stop    443 and still searching
1.1115     1.112 ns        BENCH PASS       136, 147, 141, 139
1.112      1.112 ns        BENCH PASS       73, 110, 99, 99
=========  ==============  ===============  ===================================

.. code-block:: text

   BENCH FAIL at 33858.732 ns, cycle 30449, case line 2001: watchdog: no transfer for 4001 cycles;
   sent-not-out 0 beats, P 1 Q 1 segments expected, 0 completions pending (0 released), 0 tags out,
   0 host completions due, frag_in valid 0 ready 0

Cause
-----

The stop comes in the first phase search of the aimed calibration for slot
213, with ``CTRL.ENABLE`` just cleared and no APB access in flight. The
search samples 2 ns after a ``pclk`` edge and computes the phase of the next
edge as frac((t + 10) / period_ns - 0.5), from the plusarg and not from the
simulated clock. Each ``pclk`` edge moves that figure by frac(10 / period_ns),
which is +0.0090 at 1.110 ns, +0.0009 at 1.111 ns and -0.0072 at 1.112 ns.
At 1.111 ns the search began at 0.632 and needed 521 edges to reach its band
of 0.1 to 0.29, while the watchdog allows about 443 edges of no transfer. In a
traced copy of the testbench (not kept) the computed phase went 0.632, 0.633,
... 0.991 at edge 400, while the real phase against the 1.112 ns clock fell by
0.0072 an edge, as the design review computed. With the watchdog raised in
that copy the search finished after 521 edges at a computed 0.100 and a real
0.063, the first aimed write landed as planned, and the second one failed the
testbench's own check (an APB write from the same phase reached the registers
after 11 cycles, against 12 at the earlier aim). With the search reading the
real clock, the 1.111 ns run passed with the same search lengths as at
1.112 ns.

So the stop is a property of the testbench's phase search where the period
given to it differs from the simulated one, and not a fault of the design.
The block was idle and owed nothing while the watchdog counted. At 1.1115 ns
the two differ as well, but the computed phase moves 3.5 times faster and
every search ended inside the watchdog. The testbench is locked and
was not changed, and the RTL is unchanged. Only ``refill_repeat`` was run at
these periods; the other cases and Icarus were not.
