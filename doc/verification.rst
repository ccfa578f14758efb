Verification
============

The write context cache is verified at its ports by one self-checking
testbench, ``wcc_tb`` in ``tb/wcc_tb.sv``, written from the Interface
specification alone. It never looks inside the design. A Python reference
model (``model/reference.py``) gives the parity, completion, counter and error
outcomes of any fragment and completion sequence, and ``model/gen_cases.py``
turns a set of scenarios into command files in ``tests/cases/``, one per run.
The testbench reads the command file named by ``+test``, drives it into the
block, and checks everything that comes out against the file and against the
rules of the Interface specification. A second testbench, ``wcc_stream_tb``,
measures a paced stream through a refill and checks each reset alone and
sinks whose ready toggles (Stream testbench).

How a run works
---------------

Each run starts with both resets low, releases ``presetn`` and then
``rst_n``, and polls ``STATUS.INIT_DONE`` before it reads its first command.
The fragment driver then works through the file line by line. Fragments are
sent back to back unless the run asks for gaps, and the data of each fragment
comes from a 32-bit seed through splitmix64, computed the same way in Python
and in SystemVerilog, so the files stay small. The model writes the expected
P and Q segments of a stripe into the file just ahead of the stripe's last
fragment.

Every data input carries garbage while its valid is low. That covers the
fragment beat, slot, index and last, ``tcpl_data``, the AXI4 R and B payloads,
and the APB address, data and direction while ``apb_psel`` is low. The values
change in the middle of every cycle and come from a counter of their own, so
the random draws of a run are the same as without them.

Everything that the block does on its own time is checked as it happens:

* The transport stream must equal the accepted input stream beat for beat,
  with data, slot, index and last unchanged, and one tag per fragment.
* A tag on the transport or parity streams must not already be outstanding.
  A tag is outstanding from its first beat until the block accepts its
  completion.
* P and Q segments must come in the order in which their stripes finished,
  with the reference data, the stripe's slot and ``last`` on beat 3 only.
* The target model answers each fragment and segment after a latency set by
  the run, with the status that the file gives. A file can hold completions
  in a numbered group and release the group later, which is how the error
  cases set their order. It can also release only those completions of a
  group whose tags lie on a given range and step, which is how ``tags``
  scatters the free tags. The model knows no tags and holds such a group
  until the whole group is released, so each stripe of the group keeps a
  completion among the tags still held.
* A host completion is accepted only for a stripe whose K data fragments, P
  and Q have all completed with status 0 and which was never errored. It must
  carry the stripe's K and the next sequence number, and come only once.
* The AXI4 slave keeps a memory of the spill area. It checks each burst's
  address against ``SPILL_BASE``, ``awlen``/``arlen`` of 7, eight W beats with
  ``wlast`` on the eighth, at most one write and one read burst open, and that
  a refill reads a slot only after a good spill write and never while that
  slot's write is open. Parity after a refill is then checked by the P and Q
  scoreboard.
* Every valid/ready output keeps valid and its payload until ready.
* While ``rst_n`` is low every core ready and valid output must be low, and
  while ``presetn`` is low ``apb_pready`` must be low. ``tcpl_ready`` and
  ``frag_in_ready`` must stay low for 256 cycles after ``rst_n`` rises, and
  ``frag_in_ready`` until software sets ``CTRL.ENABLE``.
* ``scan_out`` must read 0, and ``axi_awlen`` and ``axi_arlen`` 7, in every
  cycle after the first reset.
* While a run forbids spill writes (``set no_write 1``), any AXI4 write
  burst fails. Runs use this where an idle errored stripe is on chip, because
  the block must spill that stripe first and without a write.

In test mode (``set test_mode 1``) the core reset pin skips its synchronizer
and the outputs clear at the first ``clk`` edge after ``rst_n`` falls, so the
reset check of the outputs starts one edge later there.

The ``end`` command waits until the block is quiet and then checks that every
stripe opened since the last core reset has finished, that every clean one
had its host completion and that no errored one had one. A missing host
completion therefore fails the run even where no counter check follows.

At quiet points the file asks for the counters, ``ERROR_SLOT0`` to
``ERROR_SLOT7`` and the other registers, and the testbench compares them with
the model. Some outcomes depend on timing that the model cannot see, so the
testbench adds them itself:

* Which stripe an AXI4 error hits depends on the victim that the block
  picks. A spill write that fails twice for one slot, or a refill read with a
  bad response, marks that slot's stripe errored in the testbench. It then
  expects no parity for it, one more ``ERRORED_COUNT``, one less
  ``HCPL_COUNT`` and its ``ERROR_SLOT`` bit. The release 1.3 testbench marks
  a refill's stripe errored only when its repeated burst is bad as well.
* ``AXI_ERROR_COUNT`` must equal the bursts that the slave answered with an
  error. Each bad burst counts once, whichever of its beats were bad, and
  with release 1.3 a bad repeat counts as a burst of its own.
* ``SPILL_COUNT`` and ``REFILL_COUNT`` are not predicted. They must be equal
  once no stripe is open, because a spilled stripe can only finish through a
  refill. Both must be 0 while no more than 28 stripes have been open at
  once since the last reset, two below the point where the block starts to
  spill, and ``SPILL_COUNT`` must not be 0 once more than 32 have been.
  Where the victims are known, ``spilled`` checks the exact rise of
  ``SPILL_COUNT`` since ``spill_mark``.
* In the release 1.2 testbench ``REFILL_COUNT`` must be at least the refill
  bursts seen, which are one per refill. Once reads repeat that no longer
  holds, because ``REFILL_COUNT`` counts each refill once, repeated or not.
  The release 1.3 testbench counts a refill at its first AR only and holds
  ``REFILL_COUNT`` to at least those refills. In ``refill_repeat`` it also
  checks, between ``refill_mark`` and ``refilled``, that ``REFILL_COUNT``
  rose by exactly the refills seen and ``AXI_ERROR_COUNT`` by exactly the
  bad read bursts and bad write responses.
* Completions still owed when ``rst_n`` falls are sent after the init sweep
  and before ``CTRL.ENABLE`` is set again, and each one must raise
  ``UNKNOWN_TAG_COUNT``.
* A duplicate sent by ``hit`` goes to whichever stripe the spill engine
  picked. The model counts the fragment, and the testbench marks that
  stripe errored in the same way as for an AXI4 error.
* A stripe named by ``either`` may retire clean, because its bad fragment
  met the retire. Its host completion then moves one count from
  ``ERRORED_COUNT`` back to ``HCPL_COUNT``, and its ``ERROR_SLOT`` bit must
  stay clear.

A watchdog ends the run with ``BENCH FAIL`` after 4,000 core cycles without
a transfer on any port or APB, and every APB access must end within 200
``pclk`` cycles. A run passes when its last line is ``BENCH PASS``.

Clocks and timing
~~~~~~~~~~~~~~~~~

``clk`` runs at the period given by ``+period_ns`` (1.176 ns by default, and
the design's 1.110 ns from release 2.0, which the sign-off command appends) and
``pclk`` at 10 ns from a phase of 3.3137 ns, so the two edges never line up.
Testbench threads change inputs a fifth of a core period after the edge and
read what the monitors recorded at the edge, because a thread that drove an
input at the edge itself could be seen by the design in the same edge. Resets
are asserted a third of a period after a core edge and held for the
specification's minimum of 40 ns unless the test says otherwise.

Runs
----

The release 1.3 testbench has twelve runs and is described in its own
section (Release 1.3 testbench). Release 1.2's eleven runs are all built from
one compile. The cycle counts are those of the RTL under Verilator 5.046,
where the eleven runs together take about three seconds of wall time against
the 40-second limit (about 30 seconds for the whole bench check, compile
included).

.. list-table::
   :header-rows: 1
   :widths: 22 48 18 12

   * - Plusargs
     - What it covers
     - Design review
     - Cycles
   * - ``+test=workload``
     - K = 12, 168 stripes with 6 to 24 open at a time, fragments in random
       order, three stripes finishing in a row every 20 stripes, always-ready
       sinks, completions after 12 cycles. Prints ``FIGURE ingress_gbps``
       over the accepted beats and fails below 217.5 Gb/s. No spill may
       happen.
     - R1, R2, R3, R9
     - 9,800
   * - ``+test=rates``
     - K = 1 stripes back to back, first with completions in order, then
       with completions shuffled over 4 to 60 cycles, and K = 4 stripes
       interleaved. Each of the three streams is measured over the
       steady-state window of the Specification (Port budget) and must reach
       the rate stated there, 50% at K = 1 with its one-cycle allowance and
       line rate at K = 4. The rate from the first to the last beat of the
       marked stretch is printed as a note and not compared. Then K = 2 stripes
       whose fragment 0 completes 1 to 20 cycles after it leaves, so the
       completion meets the seal of its stripe in every cycle around it.
       Last, five interleaved stripes for every K from 1 to 12, with
       completions shuffled over 4 to 30 cycles.
     - R1, R2
     - 21,800
   * - ``+test=spill``
     - 70 stripes of K = 8 with 34 to 44 open, then 50 of K = 12, with
       ``SPILL_BASE`` set and random AXI4 latency and ready. One stripe has a
       duplicate, so an errored stripe is spilled without a write. In the
       second part ``frag_out_ready`` is held low for 160 of every 420
       cycles while spills run. Then the errored victims of the next
       section, and last a duplicate sent to the victim of an open spill
       write at 17 timings of its write response.
     - R6
     - 28,600
   * - ``+test=backpressure``
     - Spill traffic at K = 12 and then K = 1 and K = 2 stripes back to
       back, with random ready on the transport (60%), P (50%), Q (70%) and
       host completions (40%) and on every AXI4 channel (50%), gaps on the
       input, the target and the read data, completions shuffled over 2 to
       80 cycles, EXOKAY answers, and random slot and index on beats 1 to 3.
       Last, 30 K = 1 stripes with P and Q ready 4% of the time, so both
       parity FIFOs fill and hold the stream.
     - R2, R3
     - 11,000
   * - ``+test=stress``
     - The same with other ready rates (85, 25, 90, 15 and 30%) and seed.
     - R2, R3
     - 10,700
   * - ``+test=tags``
     - The target holds every completion until the stream has stalled for
       100 cycles, then 512 tags must be out. Then K = 1 against a target
       that answers after 700 to 900 cycles, then 170 K = 1 stripes that
       leave two tags, so the next last fragment, which needs three, must
       stall with 510 out. Last, scattered free tags, once for the even and
       once for the odd ones. 37 stripes take all 512 tags with their
       completions held. The target then returns the tags of that parity in
       the lower half, and later those in the upper half. After each return,
       K = 1 stripes go one every 8 cycles, with data and P completing after
       8 cycles and Q held until the half is done. The RTL gives Q the
       highest free tag, so Q walks down the returned tags one at a time,
       each with its neighbour and every tag above it outstanding. It takes
       every even tag from 510 down to 16 and every odd tag from 511 down to
       17 in that state. The count of outstanding tags is checked at every
       stage.
     - R4
     - 21,200
   * - ``+test=errors``
     - Bad fragments and their counts, a target error on fragment 0 before
       the stripe's last fragment followed by reuse of the slot, late
       completions of bad fragments after the slot is reused, errors in two
       slots a few cycles apart, a clear of one ``ERROR_SLOT`` bit swept over
       the time another is set, coefficient and WIDTH writes between
       fragments, ``CTRL.ENABLE`` cleared in mid-stream, and the 6-cycle host
       completion latency on a quiet block. Also the sweeps of the model
       cases 2, 3, 4 and 6 (next section).
     - R5, R8
     - 34,800
   * - ``+test=axi_errors``
     - One failed spill write (retried), two failures on one victim (the
       stripe is errored), every write failing with all 32 contexts held and
       six more stripes arriving, and refill reads with SLVERR on beat 3 and
       DECERR on beat 0.
     - R6
     - 14,000
   * - ``+test=registers``
     - Reset values of every register, read and write of every RW field,
       WIDTH of 0 and above 12 ignored, writes to read-only registers
       ignored, unmapped addresses, ``ERROR_SLOT`` set in every word and
       cleared bit by bit, APB accesses while only ``rst_n`` is low, and
       ``presetn`` landing in every core cycle of a write and of a read.
     - R10
     - 30,500
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - From a random start state: ``rst_n`` in mid-traffic, ``rst_n`` with
       completions held at the target, ``presetn`` alone in mid-traffic and
       while idle, both resets in mid-traffic and while idle, and ``rst_n``
       after the third W beat of a spill and after the third R beat of a
       refill, each followed by spill traffic. The 20 slots in use at the
       first mid-traffic reset take new stripes right after it. Then a core
       reset and eight K = 11 stripes in test mode. Also 13 core resets
       with five completions owed, sent 0 to 12 cycles after ``tcpl_ready``
       rises.
     - R6, R7, R10
     - 30,600
   * - ``+test=reset_sweep``
     - ``rst_n`` landing in every core cycle of an APB write and then of an
       APB read, with the register contents checked after each.
     - R10
     - 24,800

Every ``reset``, ``reset_at``, ``reset_on`` and ``pulse`` command is
followed by an APB write in the first ``pclk`` cycle after the release and a
read of the same register, and every release of ``rst_n`` is checked against
the init sweep and the first ``CTRL.ENABLE``. The reset and handshake checks of the previous section run in
every run, so R7 is covered throughout.

Directed hazard cases
---------------------

Six hazards of the plan, where requests meet on one slot, context or
register, each have a directed test. The six counterexamples of the protocol
models (Protocol models, Cases for the testbench) follow them as model cases
1 to 6. The cycle in which an event lands inside the block is not visible
at the ports, so each model case is repeated with the colliding event moved
over a range of cycles. Where the Interface specification leaves the order
free, either outcome is accepted, but the ends of each sweep are held to the
outcome that the port timing forces.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Case
     - Run
     - How
   * - Bad fragments whose completions come after the stripe retired and the
       slot was reused
     - ``errors``
     - A duplicate, a fragment after the seal and an index of 4 with K = 3,
       each with a failing completion held until three new stripes hold the
       slots. The new stripes must complete cleanly.
   * - All 32 contexts held, every spill write failing, a 33rd stripe
     - ``axi_errors``
     - 32 stripes with two fragments each, six more stripes, every write
       answered with an error. The stream must go on and the victims end
       errored.
   * - A fragment held by transport back-pressure while spills run
     - ``spill``
     - ``frag_out_ready`` is held low for 160-cycle stretches with more than
       32 stripes open. Parity is checked after every later refill.
   * - An old completion after ``rst_n`` alone, after the sweep and before
       ``CTRL.ENABLE``
     - ``resets``
     - Completions are held at the target across the reset and sent after
       the sweep. Each must raise ``UNKNOWN_TAG_COUNT``, and the new stripe in
       the same slot must complete on its own completions.
   * - Two slots failing a few cycles apart, and a clear that must not lose a
       new error
     - ``errors``
     - Slots 40, 41 and 72 fail three and one cycles apart. Then a W1C
       write of one bit of ``ERROR_SLOT3`` is started 23 times while the next
       slot's error lands 0 to 44 cycles later, and the new bit must always
       be set.
   * - Idle errored stripes on chip when the block runs short of contexts,
       once with the errored stripe the last one to pass while a refill
       holds the stream
     - ``spill``
     - 30 stripes of K = 9 open with every context free, so they hold
       contexts 0 to 29. Duplicates make the stripes in contexts 22 and 23
       errored. With spill writes forbidden, two new stripes must each spill
       exactly one of them. Then a duplicate goes to the stripe in context
       10, and the next fragment refills an errored stripe, which must spill
       the stripe in context 10, again with no write.
   * - Model case 1: a hit on the spill victim against its write response
     - ``spill``
     - 32 stripes of K = 2 hold fragment 0. At each of 17 points two new
       stripes start a spill, its write response is held, and a duplicate
       fragment 0 goes to the slot that the write names, with beat 0 taken 8
       cycles after the response to 8 cycles before it. The duplicate is
       counted and the victim retires errored. A refill of the victim shows
       that the response came first, and ``SPILL_COUNT`` must then rise by
       one more. A response 6 or more cycles ahead of beat 0 must give a
       refill, and one 6 or more cycles behind must not.
   * - Model case 2: a fragment right behind the final fragment of its
       stripe
     - ``errors``
     - With the completions held, a duplicate fragment 0 follows the final of
       a K = 2 stripe 0 to 12 cycles later, once after a clean final that
       sends P and Q and once after a stripe already errored by a duplicate
       fragment 1. The fragment must be counted, and the stripe must retire
       errored with its ``ERROR_SLOT`` bit and no host completion. In the
       clean pass a new stripe right behind takes the freed context and must
       complete cleanly, and new stripes in the same slots must too. One more
       point holds 508 tags first, so the fragment waits at I1 with all 512
       tags out until a failed completion comes back.
   * - Model case 3: the completion of a duplicate ahead of the original's
     - ``errors``
     - Fragment 0 and a duplicate, both failing. The duplicate's completion is
       released first and the original's 0 to 8 cycles later, once with a
       register check in between. The stripe must not retire, so its
       ``ERROR_SLOT`` bit stays clear, until the original's completion.
   * - Model case 4: a bad fragment against the retire of its sealed stripe
     - ``errors``
     - A duplicate of a sealed K = 2 stripe whose Q completion is held, with
       beat 0 taken from 14 cycles before that completion to one cycle after
       it. The stripe may retire errored, or clean with the fragment only
       counted, but clean only when the fragment came less than 10 cycles
       ahead. A new stripe in the slot must send P and Q and complete
       cleanly.
   * - Model case 5: an old completion after ``rst_n`` and new commands in
       the same slots
     - ``resets``
     - 13 core resets with five completions owed for slots 1 and 2, sent 0
       to 12 cycles after ``tcpl_ready`` rises. Each must raise
       ``UNKNOWN_TAG_COUNT``, and new stripes in slots 1 and 2 must complete
       on their own completions.
   * - Model case 6: a W1C clear of the ``ERROR_SLOT`` bit of a slot that
       retires errored
     - ``errors``
     - The bit is left set by an errored stripe, and the last completion of
       the next errored stripe in the slot is released 0 to 44 cycles into a
       W1C write of that bit, with one more point on each side.
       ``ERRORED_COUNT`` must count every stripe. The bit may read either
       way, but it must be set when the write ended before the last
       completion, and clear when the write started more than 6 cycles after
       it, since the retire follows the last completion as closely as a host
       completion does.

Command files
-------------

The command files are written by ``python3 model/gen_cases.py`` and checked
against the model again by ``python3 model/reference.py tests/cases/*.txt``.
A file may be replaced by another with ``+case=PATH``, and ``+verbose`` prints
each command as it runs. ``+maxfail=N`` lets a run go on after N - 1
failures.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``set KNOB VALUE``
     - Completion latency, order and gaps, ready rates of the sinks and the
       AXI4 slave, AXI4 latency and error injection, held write responses,
       input gaps, tag-stall check, host completion latency check, forbidden
       spill writes, delay of completions owed across a core reset, test
       mode.
   * - ``apbw``, ``apbr``, ``apbx``
     - APB write, read and compare, and access to an unmapped address.
   * - ``I``, ``X``, ``F``
     - A stripe opens, a stripe finishes (with its P and Q and their
       completion plans), a fragment (stripe, slot, index, seed, completion
       status, group, good or bad).
   * - ``release``, ``release_after``, ``release_tags``, ``sync``,
       ``wait``, ``unknown``
     - Release a group of completions, now or after some cycles, or only
       those of its completions whose tags lie on a range and step (every
       such tag must be held in the group), wait until the block is quiet,
       wait, send completions for tags not in use.
   * - ``counters``, ``errslot``, ``outstanding``, ``measure``
     - Counter and ``ERROR_SLOT`` checks (an ``errslot`` mask names bits that
       may read either way), the number of tags outstanding, rate
       measurement. For ``ingress_gbps`` the rate runs from the first to the
       last beat between ``measure start`` and ``measure stop`` and is held
       to the floor in the file. For ``k1_gbps``, ``k4_gbps`` and
       ``k1_shuffled_gbps`` the bench finds the steady-state window among
       the first beats of every stripe since the previous measurement, and
       the floor in the file is not used.
   * - ``hit``, ``either``
     - A duplicate to the stripe of the open spill write, a given number of
       cycles after its held write response. A stripe that may retire clean
       or errored.
   * - ``spill_mark``, ``spilled``
     - Note ``SPILL_COUNT``, and check that it rose by exactly N since the
       last note.
   * - ``reset``, ``reset_at``, ``reset_on``, ``resume``, ``pulse``
     - A reset now, after some cycles, or on the Nth W or R beat of a burst.
       Commands up to ``resume`` are dropped once the reset lands.
   * - ``disable_after``, ``call``
     - ``CTRL.ENABLE`` cleared in mid-stream, and the APB reset routines.

Results on the RTL
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``workload``
     - Pass, ``FIGURE ingress_gbps 230.66`` at 1.110 ns (217.71 at
       1.176 ns).
   * - ``rates``
     - Pass. Over the steady-state window K = 1 runs at 66.67% of the line
       rate with completions in order (``FIGURE k1_gbps 153.75`` at
       1.110 ns, 145.12 at 1.176 ns) and at 50.48% with shuffled
       completions (``FIGURE k1_shuffled_gbps 116.42``, 492 stripes). At
       1.176 ns the shuffled run gave 109.23, 50.18%, 14 cycles ahead of 50%
       from merged updates. K = 4 runs
       at 100.00% (``FIGURE k4_gbps 230.63``, 217.69 at 1.176 ns, 192
       stripes). From the first to
       the last beat the same streams read 66.75%, 48.68% and 100.02%. Run
       through ``+case`` on its own, or after the in-order stream, the
       shuffled K = 1 stream reads
       43.21% and 59.02% from the first to the last beat and 50.21% and
       50.13% over the window. The check was seen to fail with the stated
       K = 1 rate raised to 4/7, and with the three end-point notes dropped
       so that the window ran from stripe 171 to the last one (45.42%).
   * - ``errors``
     - Pass. The first runs on the RTL stopped on a range assertion of the
       command map for a bad fragment with index 14 or 15, which is now held
       to tracked entries only. They also sent P and Q for the stripe whose
       fragment 0 failed at the target, which the first issue of the
       Interface specification forbade. The specification was changed
       instead, because the parity of such a stripe is still right: the
       stripe sends P and Q and retires with an error. In the model cases,
       a duplicate of a sealed stripe marks it errored up to the cycle of
       its last completion and is only counted from one cycle after. A clear
       of a slot's ``ERROR_SLOT`` bit removes the new error when the last
       completion is released up to 10 cycles into the write, and the bit
       stays set from 12 cycles.
   * - ``spill``
     - Pass. The hit cancels the spill when the write response is taken at
       most one cycle before the duplicate's beat 0. From two cycles before,
       the slot is spilled and then refilled for the duplicate.
   * - ``resets``
     - Pass. In test mode the ready and valid outputs are not forced low by
       ``rst_n``; they clear at the first ``clk`` edge after the pin falls.
       The Interface specification says only that the pins act directly in
       test mode, so the testbench accepts that one edge.
   * - all others
     - Pass.

What is not covered
-------------------

* The same-cycle race between an ``ERROR_SLOT`` set and a clear of the same
  bit cannot be aimed at from the ports, because the cycle in which an APB
  write lands in the core is not visible. The same-bit sweep shows the
  outcome turning once from cleared to set, but a clear that won in the
  very cycle of the set would look the same as a clear one cycle later.
* The hit on a spill victim is checked through ``SPILL_COUNT``, the refill
  read and the victim's error. The cancellation is not visible in itself,
  and because the duplicate errors the victim, its parity is not checked
  after the hit.
* The sweep of a bad fragment over a retire stops one cycle after the last
  completion. A later fragment can find the slot idle and open a stripe of
  its own, which the command files do not model.
* After a core reset the new stripes in slots 1 and 2 get the tags that the
  block hands out. The testbench does not check that they are the tags of
  the completions still owed.
* Scan is not exercised. ``scan_en`` and ``scan_in`` are tied low, and
  ``test_mode`` is raised only in ``resets``, for a core reset and some
  traffic.
* The order of host completions between stripes is not predicted. Only the
  sequence numbers, the set of stripes and the rule that each comes after all
  of its stripe's completions are checked. The 6-cycle latency is checked
  only in one quiet step of ``errors``.
* ``SPILL_COUNT`` and ``REFILL_COUNT`` are checked against each other and
  against the AXI4 traffic. Only the errored-victim steps of ``spill`` check
  an exact rise of ``SPILL_COUNT``.
* A write cut by ``presetn`` may or may not take effect, and either outcome
  is accepted.
* The scattered-tag step of ``tags`` gives out tags 0 to 15 only as data
  and P tags, never as a Q tag with every tag above it outstanding, because
  the walk needs them for data and P.
* Bit 0 of a group's highest free tag in the tag allocator
  (``rtl/tag_alloc.sv``, line 168, the choice between the high and the low
  half) stuck at 1 survived every sign-off run from r16 to r19, since no run
  gave out a Q tag whose neighbour above was outstanding while it was the
  highest free tag. The scattered-tag step of ``tags`` now catches it. In a
  run of the lock, design, bench and mutants checks of the sign-off command
  with this step, the ``tags`` run fails on that mutant in the even walk of
  the upper half, with Q tag 275 still outstanding, and 28 of the 30
  mutants drawn over all modules are caught, against 27 in the same checks
  run without the step. The three that still survive lie in the logic
  listed below.
* The testbench's clock is only right at a period with a whole number of
  picoseconds in its half period. At 1.111 ns its clock comes out at
  1.112 ns, and ``refill_repeat`` then stops on its watchdog. The cause is
  the testbench's phase search, not the design (run r42). The search in
  ``pclk_phase_align`` computes the ``pclk`` phase from ``+period_ns`` and
  not from the clock that it simulates. At 1.111 ns a ``pclk`` period is
  9.0009 of those periods, so the computed phase moves by only 0.09% of a
  core cycle at each ``pclk`` edge. In run r42 the search for slot 213 began
  at a phase of 0.632 and would have needed 521 ``pclk`` edges (about 4,690
  core cycles) to reach its band of 0.1 to 0.29, and the watchdog stopped the
  run after 4,001 idle cycles at 33,858.732 ns, with the block idle and no
  transfer owed. The real phase against the 1.112 ns clock moves by -0.72%
  an edge, as the design review worked out (finding T2), so even a search
  that finishes lands at an arbitrary real phase. With the watchdog raised in
  a traced copy the search did finish, and the testbench's own check then
  stopped the run, since the calibrated offset from setup to the registers
  came out at 12 and then 11 cycles. At 1.110 ns and at 1.112 ns the computed
  and the real phase agree and the run passes. The testbench is locked, and
  the grade is constrained at 1.110 ns, where every run passes.

Logic that no port-level test can reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault in the following terms cannot change any output under stimulus that
the Interface specification allows, so we do not aim tests at them.

* The load enable of each refill buffer entry (``refill``). The buffer is
  emptied one P and Q pair in the cycle after the pair is complete, because
  the fragment stream is held and the stripe pipeline is empty for the whole
  refill. An entry loaded in every cycle would hold the same data when it is
  read, whatever ``axi_rdata`` carries between beats.
* The full term in the write enable of the P parity FIFO
  (``stream_fifo``). The stall of the fragment stream reserves room for every
  segment in flight, so the FIFO is never written while full. The assertion
  in ``stream_fifo`` holds this in every run, including the parity sinks of
  ``backpressure`` and ``stress`` that take a beat one cycle in 25.
* ``init_done`` in the stripe-table arbiter (``cpl_merge``). Nothing can be
  queued for the stripe table during the init sweep, because ``tcpl_ready``
  and the ready of the table requests stay low until the sweep ends.
* The valid bit of the registered victim pick in the spill start
  (``spill``). The pick is invalid only when no on-chip context is idle,
  while a start also needs at least 31 contexts on chip and at most five
  contexts are busy at a time, one per stage from I0 to I3.
* The reset priority over the slot-state write at the end of a refill
  (``ingress``). The refill engine leaves its done state at the first reset
  edge, and a legal ``rst_n`` pulse gives at least 34 reset cycles, in which
  the reset clears the slot states again.

Release 1.3 testbench
---------------------

Release 1.3 reads a refill burst with a bad response once more from the same
address (the specification, Refill engine). Its testbench is release 1.2's
with ``eco/tb.patch`` applied, and its command files come from the reference
model with ``eco/model.patch``. ``make eco-src`` copies the RTL, testbench,
model and ``design.json`` to ``build/eco/src``, applies the ECO's three
patches there and runs the patched ``gen_cases.py``, which writes its command
files into ``build/eco/src/tests/cases``. The patched testbench finds that
folder from its own source path, so release 1.2's files in ``tests/cases``
and release 1.2's testbench stay as they are. CI runs the patched testbench
with ``make eco-bench``, which runs the lock, design and bench checks of the
sign-off command on ``signoff/wcc_eco.toml``.

There are twelve runs, release 1.2's eleven and ``refill_repeat``, which runs
as ``+test=refill_repeat +verilator+rand+reset+2 +verilator+seed+13``.

Refill checks
~~~~~~~~~~~~~

The testbench follows each refill from the beat 0 that starts it to the end
of its last burst. That beat 0 is the first of its slot taken after the
slot's good spill write response. These checks hold in every run:

* A bad burst must be followed by exactly one repeat, read from the address
  of the first burst whatever ``SPILL_BASE`` holds by then. A third read
  burst fails the run, and so does a repeat whose AR comes before the first
  burst has ended.
* The stripe is marked errored only when the repeat is bad as well. After a
  good repeat it must send P and Q and get its host completion.
* The fragment stream stops at the beat 0 that starts the refill. That beat
  stalls in I1, and the skid buffer takes at most the two beats behind it
  (the specification, Stalls and Skid buffer). So from that beat 0 to the
  first AR, through the wait for a free context, the LOAD and its response,
  at most two more beats may be accepted. From the first AR to the end of
  the last burst no beat may be accepted. A first AR for a slot with no such
  beat 0 also fails the run. The check of the LOAD is made at the first AR
  and names the cycle of the first beat too many.
* When the slave answers at once (``arready`` always high and no gaps in R),
  the repeat's AR must come no later than 16 + L cycles after the first AR,
  where L is the latency of the first burst. On the patched RTL it comes
  exactly 16 + L cycles after.
* The hold of the stalled beat 0 is timed from its acceptance to its
  transport beat. The beat enters I1 at the edge after it is taken. After
  the cycle in which it leaves I1, its transport FIFO entry is written at
  one edge, the output register loads at the next and the transport beat is
  taken at the one after. The cycle of the stop in which the beat leaves I1,
  counted from its first cycle in I1 as in the specification (Length of the
  stop), is therefore the cycle of the transport beat less the cycle of the
  acceptance less 4. With L1 and L2 the latencies of the two bursts, the
  figure is 22 + L1 for a refill without a repeat and 38 + L1 + L2 with one
  (38 + 2L when both latencies are L). The specification adds every cycle
  that the LOAD waits for the stripe-table port, so the figure is exact only
  with the port free. Where the command file sets ``hold_exact``, the step
  keeps the port free, the slave and the transport sink must answer at once,
  and the hold must equal the figure. In every other refill the hold is
  printed as a note and not compared.
* A ``SPILL_BASE`` write aimed at the LOAD (``write_load``) must move both
  bursts of the refill to the new base if regs takes it before the edge that
  ends the LOAD response cycle, and neither burst if regs takes it at that
  edge or later, which is a request in the response cycle or after it (the
  specification, Refill engine). With ``arready`` high, that edge is the one
  before the edge that takes the first AR.
* Every beat of a bad burst carries the inverted spill data, not only the
  beat with the error. P and Q are therefore right only if the repeat
  rewrote all four pairs.
* ``REFILL_COUNT`` counts refills, not bursts. The testbench counts a refill
  at its first AR only.

In ``axi_errors`` each of the two refills with SLVERR on beat 3 and DECERR on
beat 0 now has one bad burst. Both must be repeated, and their stripes must
stay clean. None of the run's other checks changed.

The cycle in which an APB write reaches regs is not visible at the pins, so
the aimed write is timed in two steps. The testbench holds the next fragment
of a spilled slot until the block is quiet, clears ``CTRL.ENABLE``, and
sets it again with a write that starts at a ``pclk`` edge falling 0.1 to
0.29 of a core period after a rising edge of ``clk``. The rising edges of
``pclk`` come 8.503 core periods apart, so every edge of an access started
in that band, and its setup 2 ns later, stays clear of the core edges, and
the access reaches regs a fixed number of core cycles after its setup.
While ``CTRL.ENABLE`` is clear and a beat 0 is next, ``frag_in_ready`` is
low. regs takes the write that sets it at an edge W, and the testbench sees
``frag_in_ready`` high at the edge W + 2 (the specification, Skid buffer),
which gives that number: 11 core cycles on the patched RTL, at all four
aims. The ``SPILL_BASE`` write then starts from the same band, and the beat
0 is driven so that it is taken 6 cycles, or 5, before the edge at which
regs takes the write. With the stripe-table port free, the first AR is taken
7 cycles after the beat 0 and the LOAD response cycle is cycle 4 of the
stop, so the request lands in the response cycle, or in the cycle before
it. The testbench checks that the first AR came 7 cycles after the beat 0
and that the delay was the same at every aim.

The patch adds these commands:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``set rerr_all N``
     - Every burst of the next N refills is bad.
   * - ``set hold_exact N``
     - With N = 1 the hold of every stalled beat 0 must equal the figure of
       the Length of the stop. The slave and the transport sink must answer
       at once, and when N returns to 0 at least one hold must have been
       compared, else the run fails.
   * - ``refill_mark``
     - Note ``REFILL_COUNT``, ``AXI_ERROR_COUNT`` and the refills seen, and
       start new tallies of bad bursts, repeats and errored stripes.
   * - ``refilled``
     - Since the mark, ``REFILL_COUNT`` must have risen by exactly the
       refills seen on AR, which must reach a given floor, and
       ``AXI_ERROR_COUNT`` by exactly the bad read bursts and bad write
       responses. Those, the repeats and the stripes errored by a refill
       must equal the file.
   * - ``write_on``
     - An APB write started at the first AR of a refill (``ar``) or after N
       beats of its repeat (``rrepeat``). A repeat sent before the write has
       ended fails the run.
   * - ``write_load OFFSET ADDR DATA``
     - A ``SPILL_BASE`` write aimed at the LOAD of the next refill, so that
       regs takes it OFFSET cycles after the refill's beat 0 is taken. The
       model sees no write, so the file writes the register again after the
       next ``sync``. A ``sync`` with the aim still open fails the run.
   * - ``reset_on``, ``reset_wait``
     - ``reset_on`` also takes the ``ar`` and ``rrepeat`` events. A
       ``presetn`` pulse alone drops no commands, and ``reset_wait`` waits
       until it is over.

The ``refill_repeat`` run
~~~~~~~~~~~~~~~~~~~~~~~~~

Most steps open 31 stripes of K = 2 in random slots, so the block spills one
of them, and then send the last fragments in random order. The first one for
the spilled stripe starts its refill with the errors that the step sets.
Completions come after 6 to 20 cycles and the slave answers after 2 to 12.
For every refill, ``refilled`` checks the bursts, AXI4 errors and errored
outcome that ``refill_reads()`` of the reference model gives.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Step
     - Stimulus
     - Checked
   * - One bad burst
     - SLVERR or DECERR on beat 3 of the first burst, good repeat
     - P and Q right, host completion,
       ``AXI_ERROR_COUNT`` up by exactly 1, ``REFILL_COUNT`` by 1
   * - Bad beat first and last
     - The same with the error on beat 0 and then on beat 7
     - As above
   * - Every burst bad
     - Error on beat 5 of both bursts
     - Exactly two bursts, the stripe errored with its ``ERROR_SLOT`` bit
       and no host completion, ``AXI_ERROR_COUNT`` up by 2
   * - Length of the stop
     - Four steps: no bad burst, and a bad first burst with the error on beat
       6, each at read latency knobs 0 and 7 (L = 1 and L = 8), with
       ``hold_exact`` set. The final fragments go 8 cycles apart and their
       completions are held until the last one has gone, so no line request
       or completion update meets the LOAD.
     - The beat 0 leaves I1 in cycle 22 + L of the stop (23 and 30), or 38 +
       2L with the repeat (40 and 54). The refill counts as in the first
       step, with no AXI4 error where no burst is bad
   * - ``SPILL_BASE`` during a refill
     - Read latency of 60 cycles and a bad first burst. A write of
       ``SPILL_BASE_LO`` starts at the first AR and ends inside the first
       burst, then the same for ``SPILL_BASE_HI``.
     - The repeat reads the first burst's address, and the next refill,
       with one bad burst, reads from the new base
   * - ``SPILL_BASE`` aimed at the LOAD
     - A bad first burst with the error on beat 3, and a write of
       ``SPILL_BASE_LO`` aimed with ``write_load`` at the LOAD response
       cycle (offset 6), then at the cycle before it (offset 5). Then the
       same for ``SPILL_BASE_HI``.
     - Both bursts read from the old base after the write in the response
       cycle, and from the new base after the write in the cycle before,
       with one repeat and no errored stripe
   * - ``presetn`` alone
     - ``presetn`` pulsed after two beats of the repeat
     - The refill goes on with one repeat and the counts of the first step
   * - Spill error beside a repeat
     - 32 stripes of K = 3, so two are spilled and a spill runs beside the
       refill. Its first write response fails, and a write response latency
       of 0 to 8 cycles moves that error from 5 cycles before to 5 cycles
       after the repeat's AR.
     - ``AXI_ERROR_COUNT`` up by exactly 2 at each of the nine points, with
       one repeat and no errored stripe
   * - ``rst_n`` in the repeat
     - ``rst_n`` alone at the repeat's AR, and again after three beats of
       the repeat. The testbench's slave is reset with the block, and the
       APB access comes in the first ``pclk`` cycle after the release.
     - After ``CTRL.ENABLE``, a refill with one bad burst is repeated and
       the stripe is not errored

Results
~~~~~~~

Every run ends with ``BENCH PASS`` on the patched RTL, in a pass of ``make
eco-src eco-bench`` from an empty ``build/eco/src``. The twelve runs take
296,589 cycles in every pass, and 2.4 to 3.1 s of simulation together on a
shared machine, against the 40 s limit. The bench check takes 23 to 26 s
with the compile.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Result
   * - ``workload``
     - 9,838
     - Pass, ``FIGURE ingress_gbps 217.71``
   * - ``rates``
     - 21,785
     - Pass
   * - ``spill``
     - 29,353
     - Pass
   * - ``backpressure``
     - 11,521
     - Pass
   * - ``stress``
     - 11,173
     - Pass
   * - ``tags``
     - 21,156
     - Pass
   * - ``errors``
     - 34,821
     - Pass
   * - ``axi_errors``
     - 14,327
     - Pass
   * - ``registers``
     - 30,458
     - Pass
   * - ``resets``
     - 30,756
     - Pass
   * - ``reset_sweep``
     - 24,829
     - Pass
   * - ``refill_repeat``
     - 56,572
     - Pass

The checks were first seen failing on a source copy with ``eco/model.patch``
and ``eco/tb.patch`` but without ``eco/rtl.patch``, whose RTL is release
1.2's and never repeats a read. There ten runs pass and two fail.
``refill_repeat`` stops with::

   BENCH FAIL at 1672.860 ns, cycle 1423, case line 117: fragment beat accepted during the refill of slot 235, after its bad read burst and before the repeat

``axi_errors`` stops with the same message for slot 177, at case line 837.
Release 1.2 ends the refill with the stripe errored after the bad burst and
lets the stream go on, while the testbench still waits for the repeat. The
same two lines came out again with the testbench of the table above.

On release 1.2's RTL both runs stop at that first failure, so the checks for
a third burst and for the repeat's address, and the three checks of the LOAD,
the hold and the aimed write, are not reached there. Each of them was
therefore seen failing once on a copy of the patched RTL with one change. The copies were made from
``eco/rtl.patch`` under ``build/`` and are not kept in the repository. Each
ran the twelve runs of the table above; the runs not named passed.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Check
     - Change to the patched RTL
     - Failing runs and the first failure
   * - Address of the repeat
     - The address register takes the live ``SPILL_BASE`` again when the
       repeat is sent
     - ``refill_repeat``, in the step ``SPILL_BASE`` during a refill:
       ``BENCH FAIL at 21334.404 ns, cycle 18142, case line 1388: repeat read
       of slot 236 from 4d5f1b1c00, expected 4d2c5eec00 as in its first
       burst``
   * - Third read burst
     - Every bad burst is repeated: the repeat flag is left out of the repeat
       condition
     - ``refill_repeat``, in the step Every burst bad: ``BENCH FAIL at
       9269.820 ns, cycle 7883, case line 572: third read burst for the
       refill of slot 4``
   * - Stop during the LOAD
     - The skid buffer's ready leaves out the full spare register while a
       refill runs
     - ``spill``, ``backpressure``, ``stress``, ``axi_errors``, ``resets``
       and ``refill_repeat``, each with this check first. In
       ``refill_repeat``: ``BENCH FAIL at 1646.988 ns, cycle 1401, case line
       121: fragment beat accepted in cycle 1396 during the LOAD of the
       refill of slot 235: 8 beats taken between its beat 0 in cycle 1392
       and its first AR in cycle 1401, where the skid buffer holds 2``
   * - Length of the stop
     - ``done`` follows a registered copy of the end of the last burst, so
       every refill ends one cycle late
     - ``refill_repeat``, in the first step of Length of the stop (no bad
       burst, L = 1): ``BENCH FAIL at 11925.228 ns, cycle 10141, case line
       741: stalled beat 0 of slot 101 held 24 cycles in I1, more than 22 +
       1 = 23``. No other check saw the change.
   * - Write in the LOAD response cycle
     - The first AR carries the live ``SPILL_BASE``, the repeat the address
       register
     - ``refill_repeat``, at offset 6 for ``SPILL_BASE_LO``: ``BENCH FAIL at
       31063.452 ns, cycle 26415, case line 2001: first read of slot 213
       from 4d7e968500, expected 4d2c5ed500: the SPILL_BASE write was
       requested in the LOAD response cycle``
   * - Write before the LOAD response cycle
     - The address register takes ``SPILL_BASE`` with the LOAD request
       instead of in the response cycle
     - ``refill_repeat``, at offset 5 for ``SPILL_BASE_LO``: ``BENCH FAIL at
       32834.508 ns, cycle 27921, case line 2103: first read of slot 194
       from 4d2c5ec200, expected 4d7e967200: the SPILL_BASE write was
       requested 1 cycle(s) before the LOAD response cycle``

With the testbench above, the lock, design, bench and mutants checks of the
sign-off command on ``signoff/wcc_eco.toml`` pass. The mutants check catches
28 of the 30 mutants drawn over all modules and 19 of the 20 in control
logic. The three survivors of the two draws are the full term in the write
enable of the P parity FIFO and the valid bit of the registered victim pick
in the spill start, both in the list of logic that no port-level test can reach, and the
reset stuck at 0 in the clear of the slot states in ``ingress``. The
sign-off command's gatesim check runs the patched testbench on the ECO's
netlist. With the testbench above it passed 24 of 24 items in the ECO's
sign-off of run r30, on the final database of run r29, and the coverage
check passed with 99.8% of lines and branches. Run r29 itself signed off
the ECO with the testbench as it was before the checks of the LOAD, the
hold and the aimed write.

What is not covered in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The block chooses the slot that it refills, so the generator cannot call
  the model's ``Wcc.refill()``. ``REFILL_COUNT`` is held to the refills that
  the testbench sees on AR.
* The stop during the LOAD is checked at the first AR. The refill of an
  errored stripe sends no read and is not checked, and neither is a refill
  that a core reset cuts before its first AR.
* The hold of the stalled beat is compared only in the four steps of Length
  of the stop, with the stripe-table port free. The specification gives no
  bound when the LOAD waits for the port, so in every other refill the hold
  is only printed. In the final pass it was never below the figure, and up
  to 2 cycles above it in the other steps of ``refill_repeat`` and up to 153
  cycles above it in ``spill``.
* The hold is read at the transport output, with the path from I1 to the
  output register taken as the fixed four edges of the specification's
  pipeline. That path is not timed on its own.
* The aimed write rests on the delay from an APB setup to regs found with
  ``CTRL.ENABLE`` and ``frag_in_ready``, and on the timing of the Skid
  buffer section. regs cannot be seen from the pins. If the ready were one
  register later than the specification gives, the aim would move by one
  cycle and the address check would fail on the refill, not on the ready.
* Only the LOAD response cycle and the cycle before it are aimed at, both
  with the stripe-table port free. A write that lands while the LOAD waits
  for a busy port, which by the specification also moves both bursts, is
  not tried.
* Nothing at the ports shows whether the spill and refill error pulses land
  in the same cycle. The sweep over the repeat's AR only makes it likely
  that one of its points does.
* Whether ``+verilator+rand+reset+2`` gives the repeat flag a random value
  cannot be seen from the ports.
* The checks for a third read burst and for the repeat's address still
  never fire on the patched RTL. They, and the three checks added for the
  LOAD, the hold and the aimed write, were each seen failing once on a copy
  of the patched RTL with one change (Results), and those copies are not
  kept.
* The four-state reset check (Own checks of the netlist, Reset in four
  states) now runs one refill with a bad first burst and a good repeat on
  the patched RTL. No control output is unknown through it, and the
  counters read 1, so the flag is cleared before its first use. The control
  outputs alone would not show an uncleared flag, because Icarus takes the
  else branch of an ``if`` on an unknown condition. That check sees it only
  through ``AXI_ERROR_COUNT``. It does not run a core reset in the middle
  of a repeat, a bad repeat, or more than one refill, and the netlist is not
  simulated in four states.

Stream testbench
----------------

``wcc_stream_tb`` in ``tests/wcc_stream_tb.sv`` is a second testbench of
``wcc``, written from the Interface specification and from the
specification's figures for the 900 MHz grade. Like ``wcc_tb`` it drives and
reads the ports only. It holds the block to three things that the main
testbench does not measure: how long a refill with a repeat stops a paced
200G source and how long the backlog takes to drain, what each reset alone
does to beats held in the output registers, and whether a sink whose ready
changes in every cycle gets every beat once and in order.

The sign-off command runs it as an ``[[extra_bench]]`` of
``signoff/wcc.toml``, so it counts for coverage and mutants but not for the
bench or gate-simulation checks. Its own runner builds and runs it on the
RTL of ``design.json`` or on a gate netlist::

   make stream-bench
   make stream-bench-netlist CHECK_DESIGN=build/wcc/11_final.odb

``scripts/stream_bench.py`` takes its runs from the ``[[extra_bench]]``
entry and appends ``+period_ns`` from the first clock of the design
description. For a database it writes the netlist through
``scripts/write_netlist.tcl``, and it takes the cell models from
``scan_shift.py``. A netlist run starts every flop and memory from a random
value (``+verilator+rand+reset+2``). The runner prints the last line and the
``FIGURE`` lines of every run and exits non-zero unless every run ends with
``BENCH PASS``. A missing tool or file, a failed build and a time-out fail it
too. ``scripts/test.sh`` runs ``make stream-bench``.

How the bench works
~~~~~~~~~~~~~~~~~~~

``clk`` runs at ``+period_ns`` (1.110 ns by default) and ``pclk`` at 10 ns
from a phase of 3.3137 ns, as in the main testbench. Every handshake is
sampled in the last tenth of the ``clk`` cycle, when the pins hold what the
next edge takes, and inputs change a fifth of a period after the edge. The
checks therefore read the same on the RTL and on a netlist without delays.

The stripes come from ``model/stream_plan.py``. It draws a 32-bit seed for
each fragment, runs every stripe through the reference model and writes the
slots, widths, seeds and the expected P and Q segments into
``tests/wcc_stream_plan.svh``, which the bench includes. The runner fails
when that file no longer matches the model. Fragment data come from the
seeds through splitmix64, as in the main testbench. P and Q do not depend on
the order in which a stripe's fragments arrive, so the bench chooses the
order while it runs. It has to, because it learns which slot was spilled
only from the AXI4 write address. Traffic sent before a reset in the reset
runs carries 16'hDEAD in the upper half of every 32-bit word instead, so
that a stale beat is recognised on any stream.

These checks hold in every run:

* The transport stream equals the accepted input beat for beat (data, slot,
  index and last), with one tag per fragment.
* A tag on the transport or parity streams is not already outstanding. The
  target answers every fragment and segment 12 cycles after its last beat
  with status 0.
* P and Q segments leave in the order in which their stripes finished, with
  the model's data, the stripe's slot and ``last`` on beat 3 only. The bench
  also keeps each stripe's partial parity over GF(2^8) with the reset
  coefficients, and fails if it differs from the model when the stripe
  finishes.
* A host completion names a stripe whose K + 2 completions have all been
  accepted, carries its K and the next sequence number since ``rst_n``, and
  comes once.
* The AXI4 slave checks the address and length of every burst, eight W
  beats with ``wlast`` on the eighth, and that each W beat equals the
  stripe's partial parity in the order P beat 0, Q beat 0, P beat 1 and so
  on. A read must be of a slot with a good spill write, and is answered from
  the memory of that write.
* Valid and payload stay as they are until ready, on every output stream.
* ``apb_pready`` is low while ``presetn`` is low.
* A watchdog ends the run after 3,000 cycles without a transfer on any port
  or APB, and a run stops at 40,000 cycles.

A fragment that the source takes up while its slot's spill write is open
could cancel that spill, and a cancelled burst may carry a mix of old and
new parity. The source therefore holds back a fragment of a slot from the
write address until the write response, and the W data of a spill that
starts within 16 cycles of a beat of its stripe are not compared. No run on
the RTL or on a netlist has hit that case, so every W beat was compared.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Plusargs
     - What it does and checks
     - Cycles
   * - ``+test=drain``
     - 31 stripes of K = 12 are opened, so one is spilled. A source paced at
       218 Gb/s then finishes two stripes, sends fragment 1 of the spilled
       stripe and finishes the rest, with every sink always ready. The
       refill's first read burst is answered with SLVERR on every beat and
       its repeat with the spilled data. The stop, backlog and drain are
       measured (below), and all 31 stripes are checked end to end.
       ``REFILL_COUNT`` and ``AXI_ERROR_COUNT`` must read 1,
       ``SPILL_COUNT`` 1 and ``HCPL_COUNT`` 31, with exactly two read
       bursts.
     - 2,388
   * - ``+test=core_reset``
     - Every output stream is filled with ``hcpl_ready``, ``axi_wready``,
       ``frag_out_ready``, ``par_p_ready`` and ``par_q_ready`` held low
       (below), then ``rst_n`` alone is asserted for 40 ns. After the init
       sweep a good K = 4 stripe runs in slot 77, which held an open stripe
       before the reset.
     - 1,479
   * - ``+test=apb_reset``
     - The same filling, then ``presetn`` alone for 40 ns. The held beats
       must then leave intact once the sinks are ready, and a good K = 4
       stripe follows.
     - 1,183
   * - ``+test=toggle``
     - Five phases, one for each of ``frag_out``, ``par_p``, ``par_q``,
       ``axi_w`` and ``hcpl``, in which that sink's ready falls and rises in
       every cycle and every other sink is always ready. Each phase opens
       34 stripes of K = 4 and then sends fragments 1 to 3 of each in turn,
       so the block spills and refills all through it.
     - 12,716
   * - ``+test=random +seed=5``
     - The same with the ready of the sink under test drawn at random in
       every cycle, from a generator seeded by ``+seed``.
     - 12,522

The five runs together simulate 34 us of core time in about 0.4 s on the
RTL. The build takes 23 to 28 s.

Stop and drain
~~~~~~~~~~~~~~

The source in ``drain`` adds 218 / 256 beats per ns to a credit in every
cycle, 0.9452 beats at 1.110 ns, and makes a beat ready whenever the credit
passes 1. The backlog is the number of beats made ready and not yet taken.
The bench counts as the stop S every cycle from the refill's beat 0 on in
which a beat waits and the block does not take it. The drain time D runs
from the last cycle of the stop to the first cycle in which the backlog is
back to its level in the cycle before the stop. A stop cycle before the
refill's beat 0 or after the drain fails the run, because no other stop is
expected in the window.

The bounds follow from the specification's figures for the 218 Gb/s port
(Line rate) and from Length of the stop:

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
   * - Stop
     - S at most 38 + 2L, with L the slave's read latency (4 by default,
       ``+read_latency``)
   * - Peak backlog
     - at most 0.9452 S + 2 beats
   * - Drain
     - D at most 17.26 S + 19 cycles

The 19 cycles allow for the credit's rounding. The backlog is counted in
whole beats while the credit keeps a fraction, so the last beat of a backlog
can take up to 1 / 0.0548 = 18.3 cycles longer to drain than 17.26 S.

Length of the stop takes the stripe-table port to be free. A completion that
meets the refill's LOAD delays it, so the target sends no completion from
the cycle in which the source starts the refill's fragment to the refill's
first AR. ``+free_completions`` lifts that pause, and
``+completion_latency`` moves the completions against the LOAD.

Resets under held sinks
~~~~~~~~~~~~~~~~~~~~~~~

Both reset runs fill the streams in the same way, with WIDTH set for each
step while the source is idle:

1. A K = 1 stripe in slot 200 with ``hcpl_ready`` low, so its host
   completion waits.
2. ``axi_wready`` low and fragment 0 of 31 stripes of K = 12, so the block
   spills one and ``axi_wvalid`` waits.
3. ``frag_out_ready``, ``par_p_ready`` and ``par_q_ready`` low and six K = 1
   stripes, so that the transport, P and Q streams show beats and the
   source stalls.

The reset is asserted a third of a period after an edge of its own clock
and held for the minimum of the Interface specification (40 ns), with every
ready still low. It ends at the first ``clk`` edge after the pin rises. Each
of ``frag_out_valid``, ``par_p_valid``, ``par_q_valid``, ``axi_awvalid``,
``axi_wvalid``, ``axi_arvalid`` and ``hcpl_valid`` is watched at every change
of its value, between edges as well, and a rise before that edge fails the
run. Every ready stays low for 30 more cycles.

After ``rst_n`` every one of these valids must be low at that edge and stay
low until the bench sends new traffic, and a beat with the 16'hDEAD pattern
on any stream after the reset is reported as a beat from before it. The
AXI4 slave and the target are reset with the block, and completions owed
before the reset are not sent.

During ``presetn`` no core valid may change at all. After it the five
streams must still show their beats, ``CTRL`` must read back ENABLE and the
last WIDTH, and once the sinks are ready every held beat must leave in order
and intact: the transport beats, the P and Q segments, the spill write and
the host completion.

Results
~~~~~~~

On the RTL at commit 3ff94e0 (the output registers of 2678d57 and the
ingress data gates of cd13d97), and on release 1.3's final netlist of run r29,
every run ends with ``BENCH PASS`` with the same cycle counts. The RTL at
2678d57 gave the same figures, and so did a synthesized netlist of the
release 1.3 RTL before the output registers (the same file as the
resynthesis of run r29). On the final netlist of run r32, release 2.0's
first build at commit 9c2c6b9, every run passed as well, with the drain
run's figures unchanged (``make signoff``'s own checks), and so it did on
r32's synthesized netlist (``make stream-bench-netlist
CHECK_DESIGN=build/wcc/1_synth.v`` on r32's build). Runs r33 and r34, the builds of
the clock tree fix, passed it on their final netlists with the same
figures.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - r29 final netlist
   * - ``drain``
     - Pass. ``FIGURE drain_stop_cycles 46``, ``FIGURE drain_cycles 789``,
       ``FIGURE drain_backlog_beats 45``, ``FIGURE drain_ratio 17.15``
     - Pass, the same figures
   * - ``core_reset``
     - Pass
     - Pass
   * - ``apb_reset``
     - Pass
     - Pass
   * - ``toggle``
     - Pass, 6,770 output beats, 315 spill writes and 315 refills
     - Pass
   * - ``random +seed=5``
     - Pass, 6,682 output beats, 304 spill writes and 303 refills
     - Pass

The stop equals 38 + 2L exactly. ``drain`` with ``+read_latency=1`` gives a
stop of 40 cycles, a drain of 685 and a peak of 39 beats, and with
``+read_latency=8`` 54, 927 and 52, all within the bounds. The ratio D / S
stays between 17.12 and 17.17. The netlist build takes about 3 min for
the final netlist and 2.5 min for the synthesized one, and the five runs
about 2 s together.

With the completions running free, the stop depends on where they fall
against the LOAD. At ``+completion_latency`` of 11, 20 and 24 it is 47
cycles, and at 16 it is 48. Line rate says that the stop is longer when the
LOAD waits, but its spacing of (1 + 17.26) x (38 + 2L) cycles between refills
leaves those cycles out. Two cycles of wait at L = 4 take the spacing from
840 to 876 cycles.

With the extra bench, the sign-off command's function checks (``--only
lock,design,bench,mutants,coverage``, 4.5 min at ``-j 4``) pass on the RTL at
3ff94e0 with the same figures as the main bench alone: 99.8% of lines and branches, 28 of 30 mutants and 19 of 20
in control logic. The three survivors are those named in Logic that no
port-level test can reach, and this bench does not catch them either.

Seen to fail
~~~~~~~~~~~~

Each check was run once on a broken input. The RTL copies sit under
``build/stream/mutants/``, each with its own ``design.json``, and change
only the transport FIFO where a stream is named.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Input
     - Run
     - Outcome
   * - Transport valid flop behind a clock gate that only its load opens
     - ``core_reset``
     - ``frag_out_valid changes at 1044.000 ns, before the first clk edge
       after rst_n ends (1045.066 ns)``, ``a stream still shows a beat after
       the core reset``, ``frag_out shows slot 101 index 0 with no beat sent
       (a beat from before the core reset)``
   * - Transport valid flop without its reset
     - ``core_reset``
     - The same three messages
   * - ``presetn`` also at the core reset synchronizer
     - ``apb_reset``
     - ``frag_out valid fell before its beat was taken``, and the same for
       ``par_p``, ``par_q``, ``axi_w`` and ``hcpl``
   * - Transport output register loaded on a registered copy of ready
     - ``toggle``, ``random``
     - ``frag_out payload changed while valid waited for ready``,
       ``frag_out beat 0 of slot 40 index 0 differs``
   * - Repeat's AR sent three cycles late
     - ``drain``
     - ``stop of 49 cycles exceeds 38 + 2L = 46 at L = 4``
   * - Source at 225 Gb/s (``+source_gbps=225``)
     - ``drain``
     - ``peak backlog of 46 beats exceeds 0.9452 S + 2 = 45.48``, ``drain of
       1273 cycles exceeds 17.26 S + 19 = 813.0 (D / S = 27.67)``
   * - Completions free against the LOAD (``+free_completions
       +completion_latency=16``)
     - ``drain``
     - ``stop of 48 cycles exceeds 38 + 2L = 46 at L = 4``

The first two copies fail through the top's AND of every valid with
``rst_n``. The stale valid flop shows as soon as the pin rises, 1 ns before
the first edge after the reset.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The drain is measured for one refill at the default completion timing and
  at L of 1, 4 and 8. Back-to-back refills, a stop with a bad repeat and
  spills during the drain are not run.
* Each reset is asserted once, at one point of one filling and at its
  minimum length. A reset during an APB access, in test mode, or in the
  middle of a refill is left to the main testbench.
* The ready of ``axi_awready``, ``axi_arready`` and the target stays
  prompt, and only one sink at a time changes its ready.
* No stripe has a bad fragment, a failed completion or a failed write, and
  the coefficients keep their reset values.
* Of release 2.0's netlists, run r32's synthesized netlist and the final
  netlists of runs r32, r33 and r34 have been simulated with this bench,
  without delays.

Idle testbench
--------------

``wcc_idle_tb`` in ``tests/wcc_idle_tb.sv`` is a third testbench of ``wcc``,
written from the Interface specification and the specification. It measures
nothing itself. It sets up the activity for the idle power check and holds
the block to what idle means: once every stripe is done, no transfer starts
on any port and no macro sees a clock edge.

A run resets the block, runs a short workload of 36 stripes of K = 12
against the 32 contexts (fragment 0 of every stripe first, then groups of
four stripes interleaved, so that 10 contexts are spilled and refilled),
with always-ready sinks, an AXI4 slave of latency 4 and a target that
answers every command after 10 cycles. Every output beat, the P and Q
parity, the tags and every host completion are checked, and the counters
are read over APB. After a gap of 64 cycles comes the idle window of exactly
2,000 ``clk`` cycles, with every input valid low, every ready high, no APB
access and both clocks running. The run ends at the window's last edge.

=====  ==========================================================================
Check  Rule
=====  ==========================================================================
(a)    every stripe of the workload completed with its host completion before
       the window
(b)    no transfer on any of the 11 valid/ready interfaces and no AXI4 valid
       rise in the window
(c)    no edge at any macro clock pin in the window
(d)    from the release of ``rst_n`` to the end, every rising edge of a macro
       clock pin comes with that macro's ``ce_in`` high
=====  ==========================================================================

A monitor is bound to each macro model (``tests/idle_macro_monitor.sv``), so
the same testbench runs on the RTL and on a gate netlist, and it shares its
counts through a package. Check (d) catches a gate that opens too often,
which changes no data, since read data after a cycle without a read is
unknown whether the macro was clocked or not (design review, Q6).
``scripts/idle_bench.py`` runs it on the RTL (``make idle-bench``, in CI) or
on a netlist with a VCD of the window (``make idle-power``, in ``make
signoff``), and ``scripts/idle_power.tcl`` takes the power of the final
layout over that window at TT in the functional mode, with its extracted
parasitics and 3 mW for each macro, and prints it with and without those
24 mW. The check fails unless the testbench passes and the figure lies at
least 18.0 mW below release 2.0's 56.615 mW (run r35).

Release 2.0's RTL and final netlist pass (a) and (b) and fail (c) and (d)
on all eight macros, since every macro is clocked in every cycle. Release
2.1's RTL passes all four, with 9,576 macro clock edges checked by (d).
Each check was seen to fail on a bad input: a testbench copy that drops the
last fragment fails (a), one that sends a fragment into the window fails
(b), and a wrapper whose gate enable is only ``not scan_en`` fails (c) and
(d) on both command-map macros with (a) and (b) passing. The power bar fails
with release 2.0 as its own reference. The simulation has no delays, so
glitches are not counted, and the power session applies the port drivers
and loads and a virtual clock for the VCD rather than the functional clocks.

Directed testbench
------------------

``wcc_directed_tb`` in ``tests/wcc_directed_tb.sv`` is a fourth testbench
of ``wcc``, written from the Interface specification and the
specification. The sign-off command runs it as an extra bench, so it counts
for coverage and mutants, and it reaches nothing inside the design.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``seal_wait``
     - Three stripes of K = 2 (X0 to X2) and one of K = 12 (W) each get one
       fragment. With ``hcpl_ready`` low, six one-fragment stripes fill the
       host completion queue and stop the stripe table. The finishing
       fragments of X0, X1 and X2 then come four cycles apart, interleaved
       with plain fragments of W, and ``hcpl_ready`` rises 300 cycles later.
       Every finished stripe must retire with one host completion, W must
       not, the counters must agree, and X2's slot must take a new stripe.
   * - ``seal_wait_random`` (seeds 3 and 8)
     - Random stripes of random K with ``hcpl_ready`` held low for hundreds
       of cycles and target completions in random order. Every finished
       stripe retires once, slots are reused, and the counters agree at the
       end.
   * - ``reset_apb_edge``
     - 36 trials of ``rst_n`` falling at set offsets from the edge that ends
       an access's setup cycle. An access whose setup cycle ends within one
       ``pclk`` period of the fall must end in its second or third access
       cycle with ``apb_pslverr``, one that starts two periods or more after
       the fall must end in its first, and one in flight ends at the edge
       after the bridge sees the reset. After the rise, reads whose setup
       cycle ends at the fourth ``pclk`` edge or later end without
       ``apb_pslverr``, and every register reads its reset value.

On the ingress before the request fields were made to load only with a new
request, ``seal_wait`` fails (``1 stripe(s) without a host completion: X2``,
after 3,000 cycles), and so do both ``seal_wait_random`` runs (8 finished
stripes without a host completion each). All three pass on the present RTL,
in 0.03 s and about 0.5 s each. ``reset_apb_edge`` fails in 10 trials when
``reset_data_sync`` passes its input straight through, as an unsynchronized
reset would (``the probe read ends in access cycle 1 with pslverr 1,
expected access cycle 2 or 3``), and catches the mutant that holds its flop
at 1, which no other run of the sign-off command's benches catches. In the
RTL the bridge always sees the reset at the second edge, so the third-edge
case that the checks allow never occurs. The fragment stream does not stall in
``seal_wait``, because the two waiting SEALs sit in buffers behind the held
stripe table, which the ports do not show. The run therefore rests on its
input order, not on a stall that it sees.

Reset capture check
-------------------

``make reset-capture`` (``scripts/reset_capture.py``, in CI and in ``make
own-checks``) runs ``tests/reset_capture_tb.sv``, which holds two copies of
the RTL with the same inputs but ``rst_n``. In one copy ``rst_n`` falls just
before a ``pclk`` edge, in the other just after it, with no ``clk`` edge
between. Right after that edge every ``pclk`` flop of the first copy takes,
bit by bit at random, its own value or the other copy's, and the other copy
is then set equal to it. Every flop that reads the core reset has thereby
taken either value at the edge where the assertion arrives, as a split or
metastable capture can. ``scripts/pclk_flops.py`` finds the ``pclk`` flops
with Yosys from the RTL (88 bits in 11 registers), so the bench names none
by hand.

Each of 200 trials puts an APB access at the arrival edge in its setup
cycle, waiting with the request open, ending, or none, and varies the phase
of the fall. It then requires what the Interface gives: an access in flight
when ``rst_n`` falls ends with ``apb_pslverr``, or normally with the right
data if the core had answered it before the fall, an access while the core
is in reset ends with ``apb_pslverr``, and after the init sweep two reads and
a write each end within 20 ``pclk`` cycles with the right data. A run takes
about 30 s, most of it the Verilator build.

With the bridge reading the reset synchronizer's output directly, every
seed tried fails within 67 trials, with accesses after the reset that never
end (``read of 004 ... never ended (no PREADY in 20 cycles)``). With a
second two-stage synchronizer in its place and the acknowledge fields
cleared by the core reset, a read in flight ended without ``apb_pslverr``
and returned 0. The present RTL passes. The bench is two-state, splits only
the arrival edge, and reads ``acknowledge`` inside the bridge to decide
whether the core had answered. For such an access it accepts either ending,
so it does not check that one ended after the first ``clk`` edge after the
fall carries ``apb_pslverr``.

Own checks of the netlist
-------------------------

The sign-off command does not trace scan chains, simulate resets in four
states or count threshold-voltage flavours, so we run three small checks of
our own. Each is a make target in ``flow/signoff_checks.mk`` and exits
non-zero on a miss. A check that cannot run (a missing tool, file or model, a
crash or a time-out) also fails. The scan check and the cell mix take the
database or netlist in ``CHECK_DESIGN``, which defaults to the placed
database::

   make -f flow/signoff_checks.mk scan-check CHECK_DESIGN=build/wcc/11_final.odb

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Target
     - Input
     - Passes when
   * - ``scan-check``
     - database or netlist
     - every scan flop lies on exactly one of the nine chains, and each
       ``scan_out`` returns the pattern pushed into its ``scan_in`` after the
       chain's length, with the chain's polarity
   * - ``xcheck``
     - RTL of ``design.json``
     - no control output is X or Z after both resets have been applied,
       through an idle phase, a spill and a refill with a bad first burst,
       and the refill and AXI4 error counters read 1
   * - ``cell-mix``
     - database
     - SLVT is at most 25% of the standard cells

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` writes the netlist from the database with
``write_verilog`` and traces each chain back from ``scan_out`` to
``scan_in``. The path may pass through buffers and inverters, which repair
and hold fixing insert, but through no other cell. The flops of a chain must share one
clock pin, found back through the clock tree and the clock gates. The
polarity of a chain is the parity of its SDFH stages (each inverts, since
SDFH has only QN) plus its inverters. The cell models come from the kit's SS Liberty through Yosys
``read_liberty``, which leaves out the clock gate, so ``tests/icg_model.v``
models ICGx1. The macros use their models in ``rtl/macros/``, and taps, fill
and decap get empty modules.

The testbench ``tests/scan_shift_tb.sv`` runs under Verilator with
``scan_en`` and ``test_mode`` at 1, both resets released, every other input
at 0 and both clocks at 10 ns in phase. Every flop starts from a random
value. Each chain first gets alternating bits until every chain is full, and
then xorshift32 bits until each chain has returned more than its length of
them. Every bit that comes out after the chain's length is compared. The run
takes about 75 s, most of it in the Verilator build.

Results on ``build/wcc/8_place.odb``:

=====  ======  =========  ===========  ==================
Chain  Clock   Flops      Buffers      ``scan_out`` is
=====  ======  =========  ===========  ==================
0      clk     1,465      22           inverted
1      clk     1,465      83           inverted
2      clk     1,466      63           as shifted in
3      clk     1,465      95           inverted
4      clk     1,465      23           inverted
5      clk     1,466      61           as shifted in
6      clk     1,465      24           inverted
7      clk     1,466      23           as shifted in
8      pclk    80         40           as shifted in
=====  ======  =========  ===========  ==================

All 11,803 scan flops are on a chain and every compared bit matched (2,964 to
4,350 bits per chain). No chain has an inverter on its path.

In release 1.3 the check runs on the ECO's final layout with the list of
used spares. The repeat flag lies in chain 1, which holds 1,470 flops instead
of 1,469 and no longer inverts, because the flag's QN adds one inversion.
All nine chains shifted with 0 mismatches, over 11,833 scan flops.

Reset in four states
~~~~~~~~~~~~~~~~~~~~

``scripts/xcheck.py`` builds the RTL with the macro models and the ICGx1
model under Icarus, with the testbench ``tests/xcheck_tb.sv``. Both resets
start low. ``rst_n`` is released after 40 ns and ``presetn`` after four
``pclk`` edges, the minimum lengths of the Interface specification. The
clocks are those of the main testbench (1.110 ns, and 10 ns for ``pclk``
from a phase of 3.3137 ns). The plusargs ``+rst_ns=`` and
``+preset_periods=`` change the reset lengths, and 0 leaves that reset high
throughout.

The block first runs for 600 ``clk`` cycles (past the init sweep) with every
input at 0. The testbench then drives the ports as the Interface
specification describes. It writes 0x0C1 to ``CTRL`` (ENABLE, WIDTH 12) and
sends fragment 0 of a stripe in each of slots 0 to 30. That leaves one
context free, so the block spills one stripe, and its write burst is
answered with OKAY. About 16 cycles after the write response the testbench
sends fragment 1 of the spilled slot, which makes the block refill it. The
first read burst is answered with SLVERR on all eight beats. A second burst,
which only release 1.3 sends, returns the data of the spill write with OKAY.
The refill takes a context, so a second stripe is spilled, and every write
is answered with OKAY. The transport and parity streams are always ready and
no completion is sent. After 300 more cycles the testbench reads
``SPILL_COUNT``, ``REFILL_COUNT``, ``AXI_ERROR_COUNT`` and ``ERROR_SLOT0``.

From the release of the later reset to the end, every valid, ready and last
output, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` is sampled at each
falling edge of its clock. The run fails when any of these holds:

* a sampled output is X or Z
* no spill write or no refill read comes within 4,000 ``clk`` cycles of its
  step, or the refilled fragment does not reach the transport output
* an APB access does not end within 200 ``pclk`` cycles or ends with
  ``apb_pslverr``
* ``REFILL_COUNT`` or ``AXI_ERROR_COUNT`` reads other than 1, any of the four
  registers reads X or Z, or more than two read bursts are seen
* the RTL prints an assertion message

The counters are there because the control outputs alone do not show an
unknown repeat flag. The flag reaches the refill engine's state and its
``axi_arvalid`` only through ``if`` statements, and Icarus takes the else
branch of an ``if`` whose condition is unknown. An uncleared flag therefore
ends the refill after the bad burst, as release 1.2 does, with every output
known. It does leave the refill's error pulse unknown for a cycle, and from
then on the core counts no AXI4 error, so ``AXI_ERROR_COUNT`` stays at 0.
One bad burst counts 1 on both releases, with or without a good repeat.

Results:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``clk`` cycles after reset
     - Spill writes
     - Read bursts
     - ``REFILL_COUNT``
     - ``AXI_ERROR_COUNT``
     - Unknown outputs
     - Result
   * - Release 1.2 (``design.json``)
     - 1,343
     - 2
     - 1
     - 1
     - 1
     - 0 of 18
     - pass
   * - Release 1.3 (``build/eco/src/design.json``)
     - 1,360
     - 2
     - 2
     - 1
     - 1
     - 0 of 18
     - pass

Each run takes about 3.5 s, the build included, for 1.6 us of simulated
time. A run that waits out both 4,000-cycle limits takes about 30 s.
``ERROR_SLOT0`` reads 0 on both. On release 1.2 the refilled stripe is
errored, but it has not retired when the register is read.

A missing ``presetn`` alone leaves the idle phase clean, because the APB
bridge is also reset by ``rst_n`` through its own synchronizer and
``apb_pready`` is forced low by a register that this reset clears. It does
show in the second phase. With ``+preset_periods=0`` the write of ``CTRL``
never ends (``apb_pready`` stays 0 for 200 ``pclk`` cycles), no fragment is
accepted and the run fails with no spill write.

Cell mix
~~~~~~~~

``scripts/cell_mix.py`` runs under OpenROAD's Python. Standard cells are all
cells with a signal pin. Taps and decap count towards the area only, fill is
left out, and the flavour is read from the master's suffix (``_L``, ``_R``,
``_SL``). Utilization is the area of the standard cells and macros over the
core area, as in the flow's placement summary.

============================  ==========================
Figure (``8_place.odb``)      Value
============================  ==========================
Standard cells                65,605, and 4,360 taps
LVT                           29,484 (44.9%)
RVT                           36,019 (54.9%)
SLVT                          102 (0.2%)
Utilization                   58.5%
============================  ==========================

Seen to fail
~~~~~~~~~~~~

Each check was run once on a broken input, in scratch copies under
``build/ownchecks/``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Outcome
   * - Netlist with the SI nets of flops 100 and 900 of chain 3 swapped
     - ``800 of 11803 scan flops lie on no chain``
   * - Netlist with SE of one chain 4 flop tied low
     - 1,469 mismatches on chain 4
   * - Length of chain 3 given as 1,466
     - 2,215 mismatches on chain 3
   * - ``xcheck`` with ``+rst_ns=0`` (``rst_n`` never asserted)
     - 13 of the 18 outputs X, and assertion messages from the RTL
   * - ``xcheck`` with ``+preset_periods=0`` (``presetn`` never asserted)
     - ``APB access to 000 (write 1) did not end cleanly (pready 0, pslverr
       0)``, no spill write, and 0 of the 18 outputs X
   * - ``xcheck`` on a copy of the patched RTL whose repeat flag is not
       cleared in ``STATE_RESPONSE``, so it stays X
     - ``counters wrong: REFILL_COUNT 1 and AXI_ERROR_COUNT 0, expected 1
       and 1, with 1 read bursts``, and 0 of the 18 outputs X
   * - Database with 20,000 RVT cells swapped to SLVT
     - ``SLVT is 30.6% of standard cells, above 25%``

The shift runs without delays, so it says nothing about hold on the shift
paths, and capture mode is not simulated.

The copy with the uncleared flag fails only on its counter. As given in
Reset in four states, the flag's X stops at the ``if`` statements of the
refill engine, so the refill ends after one burst and ``axi_arvalid`` stays
0. We have not seen this check fail on an unknown control output caused by
the flag.
