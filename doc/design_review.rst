Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the specification's requirements and the plan alone. A second review
of the plan followed, whose cases were settled in the specification before
the RTL was written. Each finding below gives the failing case, its severity,
the fix now in the design (or the reason for none), and the test or run that
covers it. Run names are those of the testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - K = 1 stripes back to back. With a separate clear, a stripe cost K+4
       stripe-table updates on a port that takes one update every two cycles,
       so ingress fell to about 40% of line rate.
     - serious
     - The clear is folded into the retiring write, so a stripe costs 2K+6
       port cycles. Line rate is specified for K from 4 to 12 and 4K/(2K+6)
       of it below.
     - ``rates`` (K = 1 and K = 4 measured), ``workload``
   * - R2
     - Finality known only in I2, and a stall only on beat 0, so a final
       fragment needed four free entries in a 4-beat P FIFO. Beats could be
       lost when ``par_p_ready`` fell at the wrong time.
     - serious
     - The context table is read in I0, so finality is known in I1, and I1
       can hold any beat against each FIFO's free entries less the beats
       already past I1. The P and Q FIFOs are 6 beats deep and the
       transport FIFO 4, as the specification derives from the beats in
       flight.
     - ``workload`` (three finals in a row), ``rates``, ``backpressure``,
       ``stress``
   * - R3
     - A registered ready input halves every output stream.
     - serious
     - Each ready input drives its output register's load enable directly.
       A registered copy feeds only the FIFO counts and the I1 stall.
     - ``workload`` figure, placed timing of the ready paths
   * - R4
     - Targets slower than about 700 cycles use up the 512 tags, and beat 0
       then reused a tag still in use. P and Q tags were taken past the
       stall point.
     - serious
     - I1 holds beat 0 until its one or three tags are free. The command-map
       writes of one fragment go in different cycles.
     - ``tags``
   * - R5
     - A target error on fragment 0 before the stripe's last fragment let
       the row retire before its issued bits existed, and a reuse of the
       slot inherited stale bits.
     - serious
     - The final fragment seals the row. A row retires only once sealed with
       completed equal to issued, in the write that also decides the host
       completion. Slot states live in flops.
     - ``errors``
   * - R6
     - A spill write answered with SLVERR never freed its context, a refill
       with a bad response completed cleanly, and a core reset in mid-burst
       left the slave inside the old burst.
     - serious
     - A spill is retried once and then marks its stripe errored. A bad
       refill response marks the stripe errored. ``rst_n`` is the AXI4
       interface reset, and the integration notes require the slave to be
       reset with it.
     - ``axi_errors``, ``resets`` (reset after the third W and R beat)
   * - R7
     - Registered ready was still high at the edge where the reset arrived.
     - minor
     - Every ready and valid output is forced low by its domain's reset pin.
     - every run (reset monitor), ``resets``
   * - R8
     - Indexes 12 to 15 aliased the parity numbers, and a completion for a
       tag never written read a stale command-map entry.
     - minor
     - An index at or above K is a bad fragment. A completion for a tag not
       in use is dropped and counted before the command map is read.
     - ``errors``
   * - R9
     - The throughput figure included reset and the init sweep.
     - minor
     - ``ingress_gbps`` counts from the first accepted beat to the last.
     - ``workload``
   * - R10
     - An APB access during a core reset waited for an acknowledge that
       could not come.
     - minor
     - While the core is in reset the bridge ends every access at once with
       PSLVERR. The core acts on a request only after seeing it low once
       after its reset.
     - ``registers``, ``reset_sweep``, ``resets``
   * - R11
     - ``SPILL_DEPTH`` as a sizing knob read as logic added to reach a size.
     - minor
     - No change. The specification names this parameter and its range,
       and every depth serves the function.
     - Cell count of the first synthesis and the chosen depth, in the runs
       table

Second review
-------------

Each case was settled in the specification and built into the first RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A duplicate fragment's second tag, or a fragment sent after the seal,
       completed after the stripe retired and set a completed bit of the
       next stripe in the slot. An index of 7 with K = 4 set a bit that
       issued never holds, so the slot never retired.
     - serious
     - Every bad fragment gets an untracked command-map entry, so its
       completion only frees the tag. The error mark on a sealed stripe is
       applied only while the row is still sealed.
     - ``errors`` (late completions of bad fragments after reuse)
   * - S2
     - All 32 contexts held by unfinished stripes and every spill write
       failing. Each victim became errored but kept its context, so the
       stream hung until reset.
     - serious
     - An errored stripe is spilled without an AXI4 write, its arrival
       record and error state saved in the stripe table, and is reloaded
       without a read.
     - ``axi_errors``
   * - S3
     - A fragment's later beats held by back-pressure while its context was
       spilled and freed under it, so its parity update was lost.
     - serious
     - A context is busy from the I0 lookup of a fragment to its last
       parity write. A busy context is never a victim, and becoming busy
       during a spill cancels it.
     - ``spill`` (transport held while spills run), context model
   * - S4
     - After ``rst_n`` alone, an old completion matched a new fragment that
       had taken the same tag.
     - serious
     - ``frag_in_ready`` stays low after ``rst_n`` until software sets
       ``CTRL.ENABLE``, which it does only once the transport can no longer
       deliver old completions. Old completions find their tags free and
       are dropped.
     - ``resets`` (completions held across the reset)
   * - S5
     - Two stripes failing a few cycles apart, with one status register, so
       one failure could not be identified.
     - serious
     - One sticky error bit per slot in ERROR_SLOT0 to ERROR_SLOT7, cleared
       by writing 1. A new error wins over a clear in the same cycle.
     - ``errors``, ``registers``

Review of the refill read repeat
--------------------------------

Release 1.3 repeats a bad refill read burst once, as a metal-only change on
release 1.2's routed database. The change was reviewed against the
requirements, the plan and release 1.2's refill and spill RTL, interface and
spare-cell plan, and each case below was settled in the plan before the
change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The repeat flag's clock pin on the nearest leaf, which is behind a
       refill buffer entry's clock gate (enable ``r_valid & tail[0]``). The
       last pair of the first burst is written a cycle after the eighth
       beat, when that gate is closed, so the flag stays 0. A bad repeat
       then sends a third burst, a fourth, and the stream waits until
       ``rst_n``. Shift mode opens every gate, so scan does not show it.
     - serious
     - The flag joins an ungated leaf of ``clk`` that clocks the refill
       state register.
     - The patched testbench with a bad response on every burst of one
       slot (exactly two bursts, then errored) on the ECO's final netlist,
       the equivalence check against the patched RTL, and the clock
       report's slew at the flag's leaf. Model case 8
       (``REPEAT_FLAG_SET``).
   * - E2
     - Spare flops are on no scan chain, so the flag breaks full scan and
       the repeat logic cannot be tested. Stitched beside flops of other
       leaves, its shift pairs cross leaves and miss hold, and the change
       allows no new hold buffer.
     - serious
     - The flag sits between two consecutive chain flops of its own leaf,
       with scan enable on ``scan_en``. The chain's new length and
       inversion go to the shift simulation and the chain table.
     - The scan shift simulation through all nine chains on the ECO's final
       netlist with the flag in its chain, and hold in shift mode at FF.
   * - E3
     - The placement check requires every spare input tied and every
       output open, so the spares that the change uses fail it and
       ``make signoff`` fails.
     - minor
     - The change's configuration lists the spares that it uses. The check
       treats those as logic and holds the rest to the spare plan, and the
       spare report and cell counts move them to the design.
     - The placement check on the ECO's final database with the list of
       used spares, and once on a copy where an unused spare is wired.
   * - E4
     - The first burst fails, the flag is set, and ``rst_n`` falls during
       the repeat. The spare flop has no reset and keeps 1, so if it were
       cleared only at the end of a refill, the next refill with one bad
       burst would end errored without a repeat.
     - minor
     - The flag is cleared when a refill starts (in ``STATE_RESPONSE``,
       before the first burst), and the specification's reset list says so.
     - The patched testbench's core reset alone in mid-repeat, followed by
       a refill with one bad burst. Model case 9 (``CLEAR_AT_START``) and
       the ``context_repeat_reset`` run.

Second review of the refill read repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed specification and the plan were reviewed again by a reviewer
who had no part in the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E5
     - Stripe S in slot ``s`` is spilled at ``SPILL_BASE`` A. With no spill
       or refill running, which the old rule allowed, software moves
       ``SPILL_BASE`` to B. The next fragment of S refills it from
       B + 256*s, the slave answers OKAY, and S loads wrong parity, sends
       wrong P and Q and retires with a host completion and no error.
     - serious
     - A software rule, with the hardware unchanged. ``SPILL_BASE`` may be
       changed only while every slot is idle, which is before the first
       ``CTRL.ENABLE`` after ``rst_n``, or once the stream is stopped and
       every stripe sent has retired (seen in ``HCPL_COUNT`` plus
       ``ERRORED_COUNT``). The Interface specification states it under
       Spill and refill and in the ``SPILL_BASE_LO`` and ``SPILL_BASE_HI``
       rows, and the specification repeats it (Refill engine).
     - The rule in the Interface specification. No test can catch software
       that breaks it. The ``SPILL_BASE`` case of ``refill_repeat`` checks
       only which address each burst uses.
   * - E6
     - The Interface specification said that a ``SPILL_BASE`` write landing
       during a refill moves neither burst. A write taken in cycle 2 of a
       refill, before the LOAD response in cycle 4, is used by both bursts,
       and a LOAD that waits for the stripe-table port widens that window.
     - minor
     - The Interface specification now matches the specification. Both
       bursts use one address, taken when the refill's stripe-table row has
       been read. A write that lands before that point moves both bursts,
       and one that lands after it moves neither.
     - The ``SPILL_BASE_LO`` and ``SPILL_BASE_HI`` writes during a refill
       in ``refill_repeat``. They land after the first AR, so only the
       case that moves neither burst is checked.
   * - E7
     - The specification gave the refill's two AXI4 error pulses as at
       least 16 cycles apart, which holds only at ``SPILL_DEPTH`` = 2. From
       depth 4 ``rready`` never falls and they are 10 + L cycles apart
       (13 + L at depth 3). No pulse is lost at any depth, but the stated
       reason left out the spill engine.
     - minor
     - The specification (Refill engine) now gives at least 10 + L cycles
       at any depth and 16 + L at the shipped depth of 2. No pulse is lost
       because neither engine pulses in two consecutive cycles, and the
       spill engine has a whole write burst between two B responses.
     - The spill write error swept across the repeat's AR in
       ``refill_repeat``, which checks ``AXI_ERROR_COUNT`` where both
       engines pulse together. It runs at depth 2 only.
   * - E8
     - The plan (Units and pipeline) still says that a refill with a bad
       response marks the stripe errored.
     - minor
     - None here. The plan is kept outside this repository and that
       sentence describes release 1.2. For release 1.3 the specification
       and the Interface specification are the reference, and there only a
       bad repeat makes the stripe errored.
     - None needed

The repeat itself held in every case worked. These were one bad burst with
the bad beat first, in the middle or last, two bad bursts, the clear of
``read_error`` and the pair count at the repeat, the stop table at depth 2
(46 cycles against 26 at L = 4), the lack of a third burst, back-to-back
refills, a refill beside a spill of another stripe, both error pulses in one
cycle, ``rst_n`` alone at each step of a refill, ``presetn`` alone during a
repeat, the first refill after ``rst_n``, ``SPILL_BASE`` writes around the
LOAD response cycle, the stripe-table port, FIFOs and stalls during the
stop, the ingress CAM assertion, and the flag's clock, scan chain and
unknown power-up value. The slew, skew and hold effect of joining the flag
to its leaf and chain cannot be judged from these documents and is left to
the ECO sign-off.

Review of the 900 MHz grade
---------------------------

Release 2.0 runs the core clock at 1.110 ns and loads the payload of each
output register through a clock gate. So far the locked testbench has
passed at 1.110 ns (16 of 16 runs, the workload at 230.66 Gb/s) on the RTL
before the output registers got their gates. The other runs in the last
column, the extra testbench (``wcc_stream_tb``) and everything on the final
netlist among them, belong to release 2.0's sign-off and have not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The gated output register misses the reset. A spill is under way
       with ``axi_wvalid`` at 1, and the AXI4 slave, reset by the same
       ``rst_n``, holds ``axi_wready`` low. A gate enable of ``ready or not
       valid`` stays 0 for the whole reset, so a valid flop behind it keeps
       1, and ``axi_wvalid`` rises with a stale beat when ``rst_n`` rises.
       The same happens to ``frag_out``, ``par_p`` and ``par_q`` under
       transport back-pressure when the core is reset alone.
     - serious
     - Only the payload flops are gated. The valid flop stays on an ungated
       leaf with its own enable and a synchronous reset (the specification,
       Output registers).
     - Each reset alone with every sink's ready held low throughout, in the
       extra testbench (``wcc_stream_tb``), on the RTL and on the final
       netlist.
   * - G2
     - A registered ready loses or repeats beats. With ready 1 in cycle n-1
       and 0 in cycle n while beat A is shown, a registered ready still
       reads 1, so B replaces A. With 0 and then 1, A is taken twice.
       Avoiding both halves the stream.
     - serious
     - No registered ready. Where one gate cannot hold the 50 ps clock
       slew, buffers go under it or the ready pin drives a few gates.
     - The ``backpressure`` and ``stress`` runs of the testbench, the extra
       testbench's sinks whose ready toggles every cycle and at random, and
       the clock report at every gate's leaf.
   * - G3
     - The throughput claim, and a bar that cannot see it. One beat per
       cycle is 217.6 Gb/s at 850 MHz and 230.6 Gb/s at 1.110 ns, a spare
       share of 5.5%. At 1.110 ns the sign-off's 217.5 Gb/s bar passes a
       workload with 5.7% of the cycles lost. Only the workload run's own
       floor (0.99914 of the line rate at its period) would still fail it.
     - serious
     - The figures are corrected, the workload runs at the new period, the
       sign-off configuration adds a 230 Gb/s bar on the workload figure,
       and the specification states the refill rate that can be drained
       (Line rate).
     - The ``workload`` run at 1.110 ns against that bar, and the extra
       testbench's run with the source paced at 218 Gb/s, which measures
       the drain after a refill with its repeat.
   * - G4
     - The reset-to-port budget without the uncertainty. One period less
       the 590 ps output budget leaves 520 ps at 1.110 ns, but the 35 ps
       uncertainty applies as well, which leaves 485 ps.
     - minor
     - The physical design notes give the figure with the uncertainty
       (Timing budget of the tight stages), and the net gets repeaters on
       the upper layers.
     - The sign-off timing of the reset paths to the ports at SS.

The rest held when it was worked out again at 1.110 ns. The I0 lookup keeps
964 ps, and the read-modify-write and the I1 stall 774 ps after the 254 ps
macro read. The derates stay at 1.113 and 1.166. Scan shift, with
``scan_en`` on the gates' test enable, has about 6 ns. A layout closed at
1.110 ns meets 850 MHz as well. The stripe-table rates for K = 1 to 3 and
every figure given in cycles are unchanged.

The review also found a weakness of the testbench, not of the design. At
1.111 ns the testbench's clock comes out at 1.112 ns, and the locked
testbench's run ``refill_repeat`` stopped on its watchdog while its aimed
``SPILL_BASE`` write searched for a ``pclk`` phase. At that ratio the phase
that it computes moves by only 0.1% of a core cycle per ``pclk`` cycle. The
grade is therefore constrained at 1.110 ns, whose half period is a whole
555 ps.

Second review of the 900 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second reviewer got only the changed specification and the plan, and
worked the new period, the output registers, the drain and the clock tree
through again. It found no serious fault. Three minor ones follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The 230.0 Gb/s bar is looser than the workload run's own floor. At
       1.110 ns that floor is 0.99914 x 230.63 = 230.43 Gb/s. The run
       counts about 7,844 beats, so it fails after about 8 lost cycles,
       while the 230.0 bar fails only after about 22. A stall of 10 cycles
       gives 230.37 Gb/s, which fails the run and passes the bar. The
       specification's "room for 0.27% of the cycles" overstated the room.
     - minor
     - The specification states that the run's floor binds, at about 8 lost
       cycles. The sign-off keeps its 230.0 Gb/s goal as a second bar on
       the recorded figure.
     - The ``workload`` run at 1.110 ns (its floor) and the sign-off goal
       ``bench_ingress_gbps``.
   * - T2
     - The stated cause of the watchdog stop at 1.111 ns does not add up.
       With the simulated clock at 1.112 ns, the ``pclk`` phase moves by
       10,000 - 9 x 1,112 = -8 ps a ``pclk`` cycle, 0.72% of a core cycle,
       not 0.1%. The 0.1% holds for a clock of exactly 1.111 ns. So the
       real cause of that stop is not known.
     - minor
     - None in the design. The testbench is locked, and the grade stays at
       1.110 ns, where every run passes. The cause was later found in the
       testbench: its phase search computes the ``pclk`` phase from the
       given period, which moves it by only 0.09% an edge at 1.111 ns, while
       the simulated clock runs at 1.112 ns.
     - The locked testbench at 1.110 ns, 16 runs passing, and
       ``refill_repeat`` alone at 1.110, 1.111, 1.1115 and 1.112 ns
       (run r42).
   * - T3
     - One of the plan's fallbacks for a gate that cannot hold the clock
       slew, a buffer level under the gate, adds about 35 ps to its flops.
       Tap to branch becomes about 174 ps against the 150 ps allocation,
       and the skew to the earliest flop about 91 ps against 80 ps.
     - minor
     - Only the other fallback is allowed: a gate is copied on the same
       enable, which keeps every flop at one depth (the physical design
       notes, Clock tree). In run r32 the transport register's payload gate
       had a copy 103 um from ``frag_out_ready``, whose enable kept +14.6 ps
       of setup at SS.
     - The clock report on the final layout (insertion, skew and slew at
       every corner and mode).

Review of power recovery
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 gates each macro's clock by its own access (Specification, Macro
clock gates). One reviewer got the requirements and the plan, worked the macro
gates through the clock-tree stage, the clock report and both modes, and
recomputed the power from the macro views and the RTL's enables. The plan
was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - In ``shift`` the case analysis holds ``scan_en`` at 1, so every macro
       gate has a constant 0 on its enable and the timer passes no clock to
       the macro pins. The clock report required an arrival at all eight
       macro pins in every mode, so it would fail in ``shift`` at SS, TT and
       FF, and ``make signoff`` with it.
     - serious
     - The clock report requires the eight macro arrivals in ``func`` and
       counts the macro pins with the other gated sinks in ``shift``, where
       their slew is still judged.
     - The clock report on the final layout in both modes at every corner,
       and ``make clock-gate-fault-check``, which ties one macro gate's
       enable low on a copy of the final database and must see the report
       fail in ``func``.
   * - P2
     - The tree script stopped when ``clk`` reached fewer than eight macro
       pins directly, or when a gate drove anything but flops. Relaxed, it
       would swap every gate to the feed-level ICGx5, which drives the
       25 fF macro pin with 59 ps at SS (limit 50 ps), 17 ps later than the
       BUFx16f leaf buffer. That delay costs hold on the parity write data
       (+3.5 ps at FF in release 2.0). The wrapper's ICGx1 would give 357 ps.
     - serious
     - Each macro gate is a leaf of the tree that drives exactly one macro
       pin, is left out of the feed-level swap and the copies, and is sized
       for the pin (ICGx8DC_ASAP7_75t_SL, 37 ps at SS, delay within 2 ps of
       the leaf buffer at every corner).
     - The clock report (slew, insertion and skew at every macro pin), and
       hold at FF in the sign-off timing.
   * - P3
     - The 0.9 points of the M6 and M7 share that release 2.0 lost lie
       between run r32 (20 gate copies, 89.4%) and run r34 (6 copies,
       90.3%), so they belong to 14 copies and the buffer moves of r33, not
       to 20 gates. With 0.3 points of margin, keeping new gates few needs a
       number.
     - minor
     - At most three new register gates, each with the share before and
       after it in its run record.
     - The clock-layer report of each build.

The rest held when it was worked out again. Each macro draws 1.345 pJ at
each of two edges a cycle, 2.42 mW at 900.9 MHz and 19.4 mW for the eight.
The RTL's enable shares (each parity bank 75.1%, the context table 39.3%,
the two command-map banks 47.8% together, the stripe table 51%) save
8.8 mW at the workload, which leaves about 64.2 mW against the 66.0 mW goal.
Every macro enable comes from flops through a few gates, and none passes
through the I1 stall, a ready input or the stripe-table merge, so all eight
gates take their macro's exact access. A closed ICGx8DC costs about 5 fJ a
cycle, so the idle bar is set at 18.0 mW below release 2.0's idle figure,
against the 19.4 mW that the macros save.

Second review of power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second reviewer got only the changed specification and the plan, and
worked the macro gates through resets, reads after a closed cycle, the
read-modify-write, a spill read that loses arbitration, scan shift and
capture, the enable timing at SS, hold at FF, both modes of the timer and
the power figures. It found one serious fault and six minor ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - In ``shift`` every macro gate has a constant 0 on its enable. If the
       timer then sees no clock at the macro pins, each of their 1,198 data
       pins and the address and control pins would be an unclocked
       endpoint in ``shift``, which CI fails. If it does see one, a clock
       report built on the other reading trips over arrivals that are
       there. The plan did not say which, and it said wrongly that the timer
       sees a clock behind the register gates that ``scan_en`` holds open.
     - serious
     - The shift constraints hold ``scan_en`` at 1 on the scan flops' SE
       pins and the macro gates' enables at 0, and leave the port free,
       because the timer passes no clock through a gate whose SE input is a
       constant. The timer then gives an arrival at every register in
       ``shift``, the flops behind the register gates included, so every
       chain link has its setup and hold check, and none at the eight macro
       pins, which have no data path in shift. The specification states
       both cases.
     - ``make check-place`` in CI, which fails in ``shift`` on a register
       without a clock, the clock report in ``shift`` at every corner, which
       fails on one without an arrival, and the sign-off timing in both
       modes at SS and FF.
   * - Q2
     - The specification's terms of the stripe table's enable left out the
       write in the cycle after each update's read, and named "a stripe
       opened", which is no stripe-table access. Counting the listed
       one-cycle events gives a share of 25.6% against the measured 51%.
     - minor
     - The row names the init sweep's writes, the read of the granted
       request or completion update and the write of that update in the
       next cycle (``open_valid``).
     - Specification, Macro clock gates.
   * - Q3
     - The output-register section said that the payload gate's test
       enable is ``scan_en``, "as for every gate of the block", which the
       macro gates are not.
     - minor
     - The sentence is limited to the register gates.
     - Specification, Output registers.
   * - Q4
     - Release 2.0's groups (44.9, 9.8, 7.0, 11.4 and 1.17 mW) add up to
       74.3 mW, not 73.0 mW, unless the leakage lies inside the groups.
     - minor
     - The groups of the sign-off power include their leakage (73.03 mW =
       44.87 + 9.75 + 6.98 + 11.43). The physical notes say so, and the
       estimate of 64.2 mW stands on that basis.
     - The sign-off power of each build.
   * - Q5
     - Decap sized from release 2.1's average charge per cycle would fall
       short in a cycle with every macro gate open, which draws release
       2.0's charge of every cycle.
     - minor
     - The decap stays sized on the cycle with every macro gate open, and
       the 700 pF estimate stands.
     - The decoupling estimate in the physical notes.
   * - Q6
     - A gate that opens too often changes no data, because read data after
       a cycle without a read is unknown either way. A gate enable of just
       ``not scan_en`` on the command map would survive every testbench and
       cost 2.3 mW.
     - minor
     - The idle testbench checks, over the workload and the idle window,
       that every rising edge of a macro clock pin comes with that macro's
       ``ce_in`` high.
     - The idle testbench on the RTL in CI and on the final netlist in
       ``make signoff``.
   * - Q7
     - The specification's opening paragraph described release 2.0 only.
     - minor
     - It says how release 2.1 differs.
     - Specification.

The rest held when it was worked out again. The gate latch needs no reset,
every term of a macro enable comes from reset registers, and the first
stripe-table access is the init sweep. A read whose data is used in the next
cycle gets its edge at the end of its own cycle, whether the gate was closed
before it or not. A spill read that loses arbitration loses it only to
another access of the same bank, whose gate is open anyway. In scan shift
the macros get no edge, and capture after shift uses the functional enables.
An enable at SS has 953.5 ps for clock-to-output, logic and wire, about
99 ps less than a flop's D input. Hold on the parity write data keeps at
least +1.4 ps if the gate is 2 ps later than the leaf buffer at FF. The
shares recomputed from the specification's access counts match the RTL's
workload run, and the workload saving is 8.79 mW.

Review of the clock trunk
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 lays the clock tree above the leaf level round the parity block
(Physical design, Clocking). It is not signed off and waits, and its flow,
its notes and the checks named in this table and the next stand at commit
5d6deb0, not at the head. One reviewer read the requirements and the plan,
worked the trunk's tracks, the parity block's layers, the slew and share
targets, hold and the two-placement judgment through the plan with the
kit's technology LEF and release 2.1's figures, and recomputed the plan's
numbers. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The trunk wire is 0.096 um wide and the kit asks 0.072 um beside a
       wire over 0.033 um wide, so a signal's centre stays 0.136 um from the
       trunk's and the second track on each side (0.128 um) is blocked. A
       lone trunk wire takes five tracks of 0.064 um and N side by side take
       3N + 2, while the global router charges three a wire: seven in one
       corridor take 23 tracks and look like 21. A corridor sized from the
       global route passes its overflow check and fails in the detailed
       route.
     - serious
     - Corridors are sized at 3N + 2 tracks, and the clock-layer report
       reads every upper net as the detailed route drew it, with its width
       and layer, and fails on any run off M6 and M7 beyond pin access.
     - The clock-layer report on the final layout of each build, and
       ``make clock-layer-fault-check``, which moves one trunk run to M5 on
       a copy of the final database and must see the report fail with the
       moved length among its runs off M6 and M7 (run r41).
   * - K2
     - Over the two macro columns M1 to M4 are blocked by the macros, M5
       carries the grids' straps and M8 and M9 the supplies, so M6 is the
       one horizontal signal layer, and the macro grids put continuous M6
       and M7 straps on it too. A trunk routed first, or a signal capacity
       cut along its tracks, takes at least 284 track-um more from the
       read-modify-write and parity buses, so the route fails on overflow or
       the buses detour round the block.
     - serious
     - The upper tree stays off the parity block and its channel, and the
       macro grids over the block lose M6 and M7 straps where the static
       drop stays within 2% per rail. The straps are halved to 8.64 um
       apart: stacks from M5 to M8 in their place would break more M6
       tracks than the straps (grid trials in Physical design, Power grid).
     - The global route of each build (no overflow, no rule dropped), the
       sign-off command's static drop, and the clock-layer report.
   * - K3
     - Hold at FF is +3.0 ps on the parity write data into a P macro. A slew
       mismatch of 5 ps a net between the clock stage and the final layout
       is 1.6 to 2.1 ps of delay, and the launch and capture clocks split
       below the trunk's end through several nets, so the skew can move by
       about 12 ps from what the clock stage timed.
     - minor
     - Hold is judged and repaired on the routed, extracted database in the
       ECO stage and never taken from the clock stage's figures.
     - Hold at SS, TT and FF in both modes in the sign-off timing of each
       build, and the ECO stage's hold at FF on the parity write data in
       each record.
   * - K4
     - The plan judged the construction at the clock stage and the global
       route, but its four targets are read on the final layout, and release
       2.1's slew and share moved only after the detailed route and the ECO
       (29.9 ps at the clock stage against 49.7 ps final, 89.4% after the
       detailed route and 91.5% after the ECO in trial r39b).
     - serious
     - Two placements of the same netlist, release 2.1's and one at a
       global placement density of 0.70, are taken through the detailed
       route and extraction and judged on the four targets.
     - The clock report and the clock-layer report on both placements'
       routed databases, in their run records.
   * - K5
     - A share target of 93% took the guides of a new global route of the
       clock stage's database (142 um) together with a share read after the
       ECO's route (91.5%). If the ECO had already lifted those guides, only
       64 um are gained and the share is 92.1%.
     - minor
     - The share target is at least 92%, and the structural target carries
       the rest: every upper net at the rule's width on M6 and M7 beyond its
       pin access, which the clock-layer report counts apart.
     - The clock-layer report of each build.

The rest held when it was worked out again. Release 2.1's share is 91.49%
(9,235.5 of 10,095 um). M4 and M5 have about five times the resistance of a
trunk wire on M6, and the worst net reads the same slew at SS and FF, so it
is limited by its wire. 45 ps is 10% under 50 ps. The static drop with fewer
macro straps was not recomputed in the plan, which gives no strap pitch over
the macros; the grid trials give it.

Second review of the clock trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second reviewer got only the changed physical notes (Clocking, and the
parity macros' straps under Power grid) and the plan, and worked the tree's
levels, the routes round the block, the corridors' tracks, the slew,
insertion and correlation budgets, hold, the estimate's wire figures, the
static drop and the two-placement judgment through them. It found four
serious faults and four minor ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The notes expect 47.2 ps at the worst clock pin at SS on release
       2.1's placement and 46.9 ps at a density of 0.70, over the 45 ps
       bar, and 5 ps of allowed correlation would put them at 52 ps. The
       worst pins are the corner spokes' inputs at the end of a 96 um tap
       net (1,622 ohm and 11.7 fF, about 19 ps of RC) and the gates on those
       spokes, and the stage splits only leaf, branch and region nets. Half
       the length would take about 4.7 ps of RC, but a level more costs 21
       to 25 ps against 21.4 ps of insertion margin at the 0.70 density.
     - serious
     - None in this build. The tap and spoke nets cannot be split without
       a level that the insertion cannot pay. The final layouts decide: a
       pin over 45 ps there fails the clock report and stands in
       ``tb/pending`` with its figure and cause.
     - The clock report at SS and FF on the routed layouts of both
       placements (runs r45 and r46): 60.2 and 54.6 ps at SS, so the bar is
       missed and the miss stands in ``tb/pending``.
   * - N2
     - Under the M9 straps the rails' stacks leave M6 pads every 0.27 um
       across the VDD and VSS columns, 0.216 um apart, and a trunk wire
       needs 0.24 um, so no horizontal trunk wire passes a strap pair on one
       track. A jog between the columns fits only on M7. The trunk's east
       run, every lane along the block's edges and the corner spokes' runs
       cross strap pairs, and in release 2.1 this was the cause of 468 of
       the 705 runs off M6 and M7.
     - serious
     - None in this build: the router has no per-net layer range, and a
       blockage on M4 and M5 at the stack columns would cut the signals'
       tracks under every strap. The clock-layer report counts these runs
       apart, and they fail its structural target.
     - The clock-layer report of the final layout (runs under the M9
       straps).
   * - N3
     - Each trunk end buffer drives up to four taps, so at least four of
       them stand together against the block's west side beside P even and
       Q even, with seven taps at the north-west corner and five at the
       south-west corner. In run r32 four clock buffers beside a parity
       macro dropped VDD by 14.5 mV (2.07%). The sideways move under the
       strap pairs leaves out the end buffers, trunk repeaters and gates,
       and every grid trial ran on release 2.1's tree.
     - serious
     - The trunk's end point lies 0.2 um from a VDD stack column of the M9
       straps (x 91.7 against 91.5), and the taps move under the strap pair
       there. The static drop of release 2.2's own layouts is judged.
     - The sign-off command's ``ir`` check on both placements' routed
       layouts: 1.21% and 1.45% on the worst rail (runs r46 and r45).
   * - N4
     - The 16.9 ohm/um of the estimate is above the kit's 11.9 ohm/um for a
       minimum-width wire, where a wire three times as wide should be near
       4 ohm/um, and the seven sample nets might be those that lost the
       rule. On a 96 um net the two differ by far more than 5 ps.
     - serious
     - Held when checked: the kit's extraction rules give a wide wire the
       resistance per um of a minimum-width one (run r11), and all seven
       sample nets are 0.096 um wide on M6 and M7 along their whole length
       (the clock-layer report finds no narrower shape on release 2.1's
       layout, run r41). The notes now say so.
     - The correlation of each upper net's slew between the clock stage and
       the final layout in the clock report (runs r45 and r46).
   * - N5
     - The notes give only the clock stage's figures of the two placements,
       at SS and in one mode, with no share, no FF figure and no
       correlation, so the two-placement judgment was not yet made.
     - minor
     - Both placements are taken through the detailed route and extraction
       and read on the four targets in their records.
     - Runs r45 and r46.
   * - N6
     - Copying a clock gate for each zone adds gate instances, while the
       plan keeps the netlist as release 2.1 built it.
     - minor
     - The netlist that the plan keeps is the synthesized and scan-stitched
       one; the clock stage adds buffers and gate copies on the same enables
       in every release (release 2.1 had four copies). The sign-off
       command's equivalence check compares the final netlist with the
       synthesized one.
     - The sign-off command's ``equiv`` check of each build.
   * - N7
     - The rule that a spoke stands halfway between its tap and its loads
       puts an east spoke over the block, at about (146.5, 109) for a tap at
       (92, 121) and loads near (201, 97).
     - minor
     - The notes now state the east spokes as an exception to the rule,
       as the clock stage builds them.
     - The clock stage, which puts every east spoke at a corner and stops
       on a spoke group in the channel.
   * - N8
     - Trial e was rejected for cutting eleven of release 2.1's clock nets,
       which release 2.2's tree no longer runs there. No grid trial routed
       signals, so the buses' gain is asserted. The corridor widths did not
       match their coordinates, and the west corridor had no width.
     - minor
     - Trial c stays the choice for its M7 room (93.8% of the tracks
       unbroken against 75.7% in e). The corridor table now gives exact
       coordinates and widths. The buses' room is read on the routed
       layouts, not from the trials.
     - The global route and the detailed route of each build.

The rest held when it was worked out again: the die and core outlines at
about 3:2, 900.9 MHz and the derates of 1.113 and 1.166, 45 ps as 10% under
50 ps and 92% as two points over 90%, the five tracks of a lone trunk wire
and the 3N + 2 rule, 33.75 tracks a lane with seven lanes in 22.8 um, the
96 um tap nets against the block's 91.5 um and its halos, eight buffer
levels on every path, the insertion and skew of trial t8 within 350 ps and
80 ps, the IR percentages on a 0.70 V basis, trial c's macro drop under the
cells', trial d's failure, and the unbroken tracks scaling with the strap
pitch.
