Specification
=============

The write context cache sits in the fragment stream between the DMA engine
and the RDMA transport. Every beat passes through unchanged, and on the way
the block adds it into the P and Q partial parity of its stripe. Parity for
up to 32 stripes is kept on chip in four single-port SRAM macros, one
*context* per stripe. When more stripes are open than there are contexts, a
context is spilled to host memory over AXI4 and refilled when its stripe's
next fragment arrives. A completion side tracks the target commands of every
fragment and parity segment and sends one host completion per stripe.

The external behaviour is fixed by the interface description (Interface).
This document describes how the inside works, for anyone who has to change,
verify or lay out the RTL. All logic runs on the core clock ``clk`` except the
APB side of the register bridge, which runs on ``pclk``.

Release 2.0 differs from release 1.3 in three ways: the core clock is
900 MHz (1.110 ns) instead of 850 MHz, the refill read repeat is part of the
RTL of ``refill``, and each output register loads its payload through a
clock gate (Output registers). Release 2.1 has the function and timing of
release 2.0 and clocks each SRAM macro only in the cycles in which it is
accessed (Macro clock gates).

Units
-----

The top module ``wcc`` is flat as far as the physical flow is concerned. The
RTL is split into these units, one module per file under ``rtl/``:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_ingress``
     - ``ingress``
     - Skid buffer on the fragment stream, beat counter, I0 lookup (tag CAM,
       slot states, free-context pick), I1 classification and stall, tag
       takes, command-map writes, SEAL and ERROR requests, context
       bookkeeping
   * - ``u_ctx_table``
     - ``ctx_table``
     - Context table macro and its port schedule
   * - ``u_gf_lanes``
     - ``gf_lanes``
     - Coefficient select, multiply matrix (four copies), 32 GF(2^8) byte
       lanes, product register
   * - ``u_parity_store``
     - ``parity_store``
     - The four parity macros, I3 read-modify-write, bank schedule for line,
       spill and refill
   * - ``u_egress``
     - ``egress``
     - Transport, P and Q output FIFOs with their output registers and room
       flags (uses ``stream_fifo``)
   * - ``u_spill``
     - ``spill``
     - Victim choice, spill buffer, AXI4 write channels, SAVE requests
   * - ``u_refill``
     - ``refill``
     - Refill buffer, AXI4 read channels, LOAD requests
   * - ``u_tag_alloc``
     - ``tag_alloc``
     - 512-bit tag in-use vector and free-tag search
   * - ``u_cpl_merge``
     - ``cpl_merge``
     - Target and host completion ports, command map, stripe table with
       its read-modify-write and same-slot merge, init sweep
   * - ``u_apb_bridge``
     - ``apb_bridge``
     - APB slave on ``pclk`` and the request/acknowledge handshake into the
       core clock
   * - ``u_regs``
     - ``regs``
     - Control, spill base, coefficients, counters and ERROR_SLOT bits

The top itself holds the three reset synchronizers and ``reset_data_sync``
behind the core reset on ``pclk``, the reset gating of the
handshake outputs, the stripe-table request arbiter and the merge of the two
AXI4 error pulses. SRAMs, clock gates and synchronizers sit behind the
wrappers ``sram_64x256``, ``sram_32x46``, ``sram_256x32``, ``sram_256x64``,
``clock_gate``, ``reset_sync``, ``reset_data_sync`` and ``bit_sync``. Each
SRAM wrapper holds its
macro as ``u_macro``.

Stripes, contexts and slots
---------------------------

A stripe is named by its slot (0 to 255), which the DMA engine sends with
every fragment. The block keeps a two-bit state per slot in flops:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - idle
     - 0
     - No stripe in the slot.
   * - on chip
     - 1
     - The stripe holds a context. Exactly one valid CAM entry holds the
       slot.
   * - spilled
     - 2
     - The stripe's partial parity and arrival record are in host memory
       and the stripe table.
   * - sealed
     - 3
     - All K data fragments have passed. The stripe waits for its
       completions.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Applied
   * - idle to on chip
     - A good or bad fragment opens the stripe and takes a context
     - Cycle after its beat 0 leaves I1
   * - idle to sealed
     - A stripe with K = 1 opens and finishes with one fragment, which
       needs no context
     - Cycle after its beat 0 leaves I1
   * - on chip to sealed
     - The final fragment (SEAL request, context freed)
     - Cycle after its beat 0 leaves I1
   * - on chip to spilled
     - A spill is released (SAVE request accepted)
     - Edge of the acceptance
   * - spilled to on chip
     - A refill completes
     - Edge of the completion
   * - sealed to idle
     - ``retire_valid`` from ``cpl_merge``
     - Edge of the pulse

A context is one of 32 parity accumulators. The tag CAM (32 entries of valid
and slot, in flops) maps a context to its slot. A context is free when its
CAM entry is not valid. The free-context pick is a register that holds the
lowest free context and is refreshed every cycle. It lags a take by up to two
cycles, which is harmless because a take happens only for a beat 0 in I1, and
the next beat 0 reaches I1 four cycles later at the earliest. A per-context
errored flag in flops feeds the victim choice.

Parity pipeline
---------------

The line runs at one beat per cycle through four stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - I0
     - Head of the two-entry skid buffer
     - On a beat 0: CAM compare on the slot, slot-state lookup, context-table
       read at the hit context
   * - I1
     - Beat, lookup results, held context entry, fragment registers
     - Classification of a beat 0, tags taken, coefficient select and matrix
       build, transport FIFO write, every stall
   * - I2
     - Beat data and operation, matrix (four copies)
     - 32 GF(2^8) lanes into the product register, parity read of bank
       beat[0] at row {context, beat[1]}
   * - I3
     - Beat data, product, operation
     - ``old = first ? 0 : rd_out``, ``P' = old.P ^ data``,
       ``Q' = old.Q ^ product``. A final fragment's beats go to the P and Q
       FIFOs, any other beat is written back in this same cycle.

Nothing after I1 can stall, because the macro read data is valid for one
cycle only. I1 therefore decides everything, and the beat's operation travels
with it as three flags:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set for
     - Effect
   * - read
     - A good fragment of a stripe that is not errored, unless first
     - Bank read in I2
   * - write
     - A good fragment of a stripe that is not errored, unless final
     - Bank write in I3
   * - emit
     - The final fragment of a stripe that is not errored
     - P and Q FIFO push in I3

A fragment of an errored stripe, or a bad fragment, neither reads nor writes
the parity store. Its beats only go to the transport.

Bank schedule
~~~~~~~~~~~~~

Beat ``b`` of a fragment uses bank ``b[0]`` (P even and Q even macros, or P
odd and Q odd) at row ``{context, b[1]}``, so each context owns two rows of
each macro. The two macros of a bank are always accessed together. Successive
beats on the line alternate banks, whatever the bubbles between them, so a
bank is read by the line in one cycle and written in the next:

.. list-table::
   :header-rows: 1

   * - Cycle
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - I2 (read)
     - A0 even
     - A1 odd
     - A2 even
     - A3 odd
     - B0 even
     - B1 odd
   * - I3 (write)
     -
     - A0 even
     - A1 odd
     - A2 even
     - A3 odd
     - B0 even

The read-modify-write goes from ``rd_out`` to ``wd_in`` within the I3 cycle.
Both banks share one update path in the channel between the macro columns:
an AND-OR that selects the bank just read (or neither, for a first fragment),
then an XOR with the data (P) or the product (Q). The two selects are
registered in I2, and the XOR operand is a mux of registers (beat data, or
refill data during a refill), so only the AND-OR, the XOR and the wire follow
the macro read.

A row is read again no sooner than four beats after its write (the same beat
of the stripe's next fragment), so at least two cycles lie between a write
and the next read of that row, and no forwarding is needed. ``parity_store``
holds an assertion on this, against the rows that the line wrote in the two
previous cycles.

Free bank cycles come from first fragments (write only), final fragments
(read only), fragments with no parity operation and bubbles. At line rate a
stripe of K fragments leaves four free cycles in each bank (two from its
first fragment and two from its final one), in 4K cycles. The spill engine
reads only in those cycles.

Classification in I1
~~~~~~~~~~~~~~~~~~~~

The context entry of a beat 0 is read in I0 in every cycle the beat sits
there, and arrives on ``rd_out`` in the cycle the beat enters I1. That copy is
taken into a hold register, which serves the beat while it stalls. For an idle
slot the entry is synthesized: nothing arrived, K from ``CTRL.WIDTH`` (this is
where K is latched), K indexes missing, not errored.

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
   * - opening
     - The slot was idle at the lookup.
   * - in range
     - index < K
   * - duplicate
     - ``arrived[index]``
   * - good
     - Not sealed, in range and not a duplicate
   * - final
     - Good and ``missing == 1``
   * - first
     - ``arrived == 0``, so the old parity is taken as zero
   * - emit
     - Final and the stripe not errored

The entry keeps a count of missing indexes so that finality is a 4-bit
compare rather than a 12-bit one.

.. list-table::
   :header-rows: 1

   * - Slot state at the lookup
     - Beat 0 in I1
   * - idle
     - Takes the free context (unless the fragment is also final), writes a
       new entry. A bad opening fragment opens the stripe errored.
   * - on chip
     - Uses the hit context. A good fragment sets its arrival bit and
       decrements the missing count, a bad one sets errored. The final
       fragment frees the context instead.
   * - spilled
     - Stalls, takes the free context and starts a refill. When the refill
       is done the beat is classified again as on chip.
   * - sealed
     - Bad fragment with no context. An ERROR request is sent to the stripe
       table.

Every beat 0 takes a data tag. A final fragment of a stripe that is not
errored also takes a P tag and a Q tag. A final fragment (good, errored or
not) sends a SEAL request carrying K and the errored flag. A bad fragment is
counted (``count_bad_fragment``) in the cycle after it leaves I1.

Stalls
~~~~~~

Every stall is applied in I1 and holds I1, the skid buffer and
``frag_in_ready``. Beats 1 to 3 use the fragment registers loaded when
beat 0 left I1.

.. list-table::
   :header-rows: 1

   * - Condition
     - Beats
   * - ``transport_room`` is low
     - every beat
   * - The fragment emits and ``p_room`` or ``q_room`` is low
     - every beat
   * - Opening and not final, and no free context
     - beat 0
   * - The slot is spilled (refill not started or not done)
     - beat 0
   * - ``one_free`` is low, or ``three_free`` for a fragment that emits
     - beat 0
   * - A SEAL or ERROR is needed and the previous request is still waiting
     - beat 0

Every stall input is a register except the context entry on ``rd_out``, so
the critical path is ``rd_out``, then the 4-bit finality compare and the
index bit select, then the OR of the stall terms, then the enables of the I1
and skid registers. Registers past I1 (I2 data, matrix, transport FIFO entry)
load without the stall in their enables. I2 takes a copy of I1 every cycle
and only its valid bit follows the stall. The matrix loads in every cycle that
a beat 0 sits in I1. The transport FIFO entry at the tail is written in every
cycle that I1 holds a beat and the FIFO is not full, and only the tail
pointer follows the stall. Context and slot bookkeeping caused by a beat 0
(CAM write, slot state, errored flag, map writes, table request) is applied
in the next cycle from registers, which is safe because the next lookup of a
beat 0 is at least three cycles after.

Skid buffer
~~~~~~~~~~~

``frag_in_ready`` comes straight from a register. The buffer is a head
register (I0) and a spare register, both loaded from the pins. The spare
samples the pins in every cycle it is empty, so its enable is a register.
Ready for the next cycle is high when the spare will be empty, the init sweep
has finished, and either ``CTRL.ENABLE`` is set or the next beat to accept is
not a beat 0. With a registered ready, two entries are what a full-rate
stream needs: when I1 stalls, the beat in flight lands in the spare. The beat
counter counts accepted beats modulo 4. ``frag_in_last`` is passed on but not
used.

Output FIFOs and their depths
-----------------------------

Each output stream has a FIFO and an output register (Output registers,
below). The output register loads when ``ready or not valid``. The head
pointer and the count follow a registered copy of that load, so in the cycle
after a load the output register is fed from the entry after the head. The
count is therefore one load behind, and never below the true occupancy.

The room flags for the I1 stall are registers, computed in the cycle before
they are used. They count every beat that could enter the FIFO before the
beat in I1, and assume that the beat now in I1 goes on:

.. code-block:: text

   transport_room = count_t + I1 + 1 <= TRANSPORT_DEPTH
   p_room         = count_p + I3 emit + I2 emit + I1 may emit + 1 <= PARITY_DEPTH

where ``I1 may emit`` is any beat 0 (its finality is not known a cycle ahead)
or a later beat of an emitting fragment.

The depth that keeps line rate follows from the steady state with a sink that
is always ready. One beat is in the FIFO and one was just taken by the output
register but is still counted, so the count reads 2:

.. list-table::
   :header-rows: 1

   * - Term
     - Transport
     - P and Q
   * - Count (one beat held, one behind the registered load)
     - 2
     - 2
   * - Beats past I1 that enter before the beat in I1
     - 0
     - 2 (I2, I3)
   * - Beat in I1 when the flag is computed
     - 1
     - 1
   * - The beat that the flag admits
     - 1
     - 1
   * - Depth
     - 4
     - 6

The transport FIFO is written from I1, so no beat past I1 is on its way to
it, and 4 entries hold line rate. The P and Q FIFOs are written from I3 and
need 6. Back-to-back final fragments (for example three interleaved K = 12
stripes that finish in a row, or K = 1 stripes) then pass at one beat per
cycle. With a slower or stalling sink, the I1 stall keeps the FIFOs from
overflowing and nothing is lost. The FIFO entries are clock-gated, one gate
per entry, opened by a write to that entry.

Output registers
~~~~~~~~~~~~~~~~

The output registers of ``frag_out``, ``par_p`` and ``par_q``, and the W
register that the spill buffer feeds (``axi_w``), are built alike. Each is
split so that its ready pin has only a few loads:

* The valid flop is clocked from an ungated leaf of ``clk``. It has its own
  enable (``ready or not valid``) and a synchronous reset.
* The payload flops (data and the other fields) load through one clock gate
  per output register. Its enable is
  ``reset or ((ready or not valid) and a beat is available)``, and its test
  enable is ``scan_en``, as for every register gate of the block (the macro
  gates differ, Macro clock gates). The framing bit
  ``last`` is cleared in reset, and the data bits are not reset.

The ready pin then drives one gate enable, the valid flop's enable and one
more flop (the registered copy of the load), instead of the load enables of
about 280 payload flops (278 in the transport register). The outputs still
come straight from flops placed next to their pins.

The valid flop must stay off the gate. A sink that holds ready low while valid
is high keeps a gate enabled by ``ready or not valid`` closed for the whole
reset, so a valid flop behind it would miss the reset and raise valid with a
stale beat when the reset ends (the design review, finding G1). Ready is not
registered for the output register either, because the register has to know at
each edge whether its beat was taken. A registered ready loses a beat when
ready falls and repeats one when it rises (finding G2).

Tags and command-map writes
---------------------------

``tag_alloc`` offers ``data_tag``, ``p_tag`` and ``q_tag`` with ``one_free``
and ``three_free``, all registered. A beat 0 takes them as it leaves I1
(``take_one`` or ``take_three``), and the transport FIFO entries of the
fragment carry the data tag. After a take the free flags may be low for up to
three cycles, which costs nothing because the next take is four cycles later.

The command-map writes of a fragment follow from registers, one per cycle,
so one bank never sees two writes at once:

.. list-table::
   :header-rows: 1

   * - Cycle after beat 0 leaves I1
     - Write
     - Fragment field
     - Tracked
   * - 1
     - data tag
     - index
     - good
   * - 2
     - P tag (emitting fragments only)
     - 12
     - 1
   * - 3
     - Q tag (emitting fragments only)
     - 13
     - 1

A completion of an untracked entry only frees its tag. A good data fragment
of an errored stripe is tracked, because the SEAL of an errored stripe still
issues its K data fragments.

Busy contexts
-------------

A context is busy while any part of a fragment that uses it is between the
I0 lookup and its last parity operation:

* a beat 0 in I0 whose slot hits it (straight from the CAM compare),
* a beat 0 in I1 that holds it,
* a fragment whose beat 0 has left I1 and whose beat 3 has not,
* a beat in I2 or I3 with a read or write on it.

The spill engine never picks a busy context, and a context that becomes busy
while its spill is open cancels that spill. The spill's SAVE request is
withdrawn in any cycle the victim is busy, so a hit and the release can never
take effect at the same edge. A hit in the cycle of a good write response
therefore counts as a hit.

Context table
-------------

One ``fakeram_32x46`` (``u_ctx_table/u_context_ram``), one entry per
context:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 11:0
     - arrived
     - One bit per data index that has arrived
   * - 19:12
     - slot
     - Stripe slot of the context
   * - 23:20
     - width
     - K, latched when the stripe opened
   * - 27:24
     - missing
     - Number of indexes below K that have not arrived
   * - 28
     - errored
     - The stripe is errored
   * - 29
     - valid
     - Written 1 with every entry (checked by an assertion on a lookup)
   * - 45:30
     - reserved
     - Written 0

The port serves, by priority, the update write, the I0 lookup read and the
spill engine's victim read. The update write of a beat 0 is issued in the
cycle after it leaves I1, and the next beat 0 looks up no sooner than two
cycles later, so the first two never meet (an assertion checks it). The spill
read waits for a cycle with neither. The refill writes no entry of its own:
it hands the reloaded fields to I1, and the held fragment's update writes the
whole entry.

Parity store
------------

Four ``fakeram7_64x256`` macros: ``u_parity_store/u_p_even``, ``u_p_odd``,
``u_q_even`` and ``u_q_odd``. Row ``{context, beat[1]}`` of the even macros
holds beats 0 and 2 of a context, and of the odd macros beats 1 and 3.

Each bank takes at most one access per cycle, chosen in this order:

.. list-table::
   :header-rows: 1

   * - User
     - When
   * - Line write
     - I3 beat with the write flag on this bank
   * - Line read
     - I2 beat with the read flag on this bank
   * - Refill write
     - Only while I2 and I3 are empty, so never against the line
   * - Spill read
     - Any cycle the bank is otherwise idle

The line read and write never meet on one bank, because the beats in I2 and
I3 are consecutive and so alternate banks. The spill read data is taken from
the bank read in the previous cycle.

Spill engine
------------

The spill engine keeps two contexts free when it can. Every cycle it
registers a victim: the lowest errored candidate, else the first candidate at
or after a round-robin pointer, where a candidate is an on-chip context that
is not busy. When fewer than two contexts are free, the engine has been idle
for a cycle and the victim is still on chip and not busy, it starts:

1. Read the victim's context entry (arrived, width, errored).
2. If the stripe is errored, go to step 5 without any AXI4 traffic.
3. Send AW (``SPILL_BASE + 256*slot``, length 7) and read the four rows in
   free bank cycles, P and Q of one beat per read, each read only with room
   for both beats in the spill buffer. The buffer feeds the W output register
   as P0, Q0, P1, Q1 and so on, with ``wlast`` on the eighth beat.
4. Wait for the B response (``bready`` is held high, since at most one write
   burst is open). On an error, count it and repeat steps 3 and 4 once. A
   second error marks the stripe errored.
5. Send SAVE (slot, arrived, width, errored). When it is accepted, the context
   is freed, the slot becomes spilled and ``count_spill`` pulses.

A cycle in which the victim is busy sets a cancel flag. A cancelled spill
stops at once if no AXI4 traffic has started, and otherwise runs its burst to
the response and returns to idle without a SAVE, so the slot stays on chip.
The spilled parity of a cancelled burst is never read, because the slot is
not marked spilled.

The spill buffer holds ``SPILL_DEPTH`` beats of 256 bits, one clock gate per
entry. A read is issued only if ``count + 2 x (read in flight) + 2`` fits,
where the count is the same lagging count as in the output FIFOs. At depth 2
the engine has one read in flight at a time. The W register is an output
register like those of the FIFOs (Output registers): ``axi_wvalid`` is on the
ungated clock, and ``axi_wdata`` and ``axi_wlast`` load through one gate. That
gate opens on ``ready or not valid`` alone. ``axi_wlast`` is decoded from the
beat counters, which reset clears, and valid is low in reset, so the gate is
open then and the register needs no reset term.

Refill engine
-------------

A beat 0 of a spilled slot stalls in I1. When the free pick is valid and the
refill engine is idle, ingress takes the free context (CAM entry written at
once, so the context is busy through I1 from then on) and starts the refill:

1. LOAD request with the slot, then wait for the response (arrived, width,
   errored). At most one LOAD is open.
2. If the stripe is errored, finish at once with no AXI4 traffic.
3. Otherwise load the address register with ``{spill_base + slot, 8'h00}``
   (``spill_base`` is SPILL_BASE bits 39:8) and send AR (length 7). R beats
   are registered at the pins and pushed into the refill buffer
   (``SPILL_DEPTH`` beats, one clock gate per entry). Each P and Q pair is written into bank
   ``k[0]`` at row ``{context, k[1]}`` in one cycle, only while I2 and I3 are
   empty. A beat with ``rresp[1]`` set makes the burst bad
   (``read_error``), but its pairs are written like any others.
4. When the fourth pair of a bad burst is written and the burst is not
   already the repeat, send AR again from the same address register, set
   ``read_repeat``, clear ``read_error`` and the pair count, and count one
   AXI4 error. The engine stays in ``STATE_READ`` and the repeat's four pairs
   overwrite the first burst's. The repeat waits for the last pair because
   an AXI4 burst cannot be cut short. An AR sent at the bad beat would let
   the rest of the first burst be written as the repeat's first pairs.
5. After the fourth pair of a good burst, or of a bad repeat, pulse ``done``
   with the entry fields, the number of missing indexes (K minus the arrived
   count) and the errored flag, which only a bad repeat sets. A bad repeat
   counts a second AXI4 error. Ingress loads the fields into the I1 hold
   register, marks the slot on chip, and the beat goes on as a hit.
   ``count_refill`` pulses once for the refill, repeated or not.

``rready`` is registered. It is given only when the buffer, after this
cycle's push and pop, has room for the beat that may be accepted now as well
as the next one. Two entries are the minimum, because the pair write needs a
P and a Q beat together. The burst length is fixed, so ``rlast`` is not used.

The address register is loaded at every edge while the engine is in
``STATE_RESPONSE``, and last at the edge that ends the cycle in which the
LOAD response is valid. That edge also raises ``arvalid``. The refill
therefore reads from the ``spill_base`` that ``regs`` holds in the response
cycle. ``regs`` takes a write at the edge that ends its one-cycle request, so
a ``SPILL_BASE_LO`` or ``SPILL_BASE_HI`` write whose request comes in the
response cycle or later is not used by this refill. The repeat sends the
same register again, so both bursts of a refill always read one address.
A write that lands before the response cycle, while the LOAD waits for the
stripe-table port or for its response, moves both bursts.

Neither engine keeps the base at which a stripe was spilled. Software must
therefore change ``SPILL_BASE`` only while every slot is idle (Interface,
Spill and refill). A change while a stripe is spilled makes its refill read
another area, and an OKAY answer from there loads wrong parity with no error
counted. The hardware does not check the rule.

The repeat flag ``read_repeat`` has no reset term. It is cleared in every
cycle of ``STATE_RESPONSE``, while the engine waits for the stripe-table row,
and set by the repeat, so every refill reaches its first burst with it clear.
A core reset in the middle of a repeat returns the engine to idle like any
refill in progress and may leave the flag at 1, which does nothing while the
engine is idle. Clearing it at ``done`` instead would leave that 1 in place
after such a reset, and the next refill with one bad burst would end errored
without a repeat.

The flag is an ordinary register of ``refill`` on the ungated ``clk``, like
the state register, and it is on a scan chain like every other flop. It must
not share a refill buffer entry's gate (enabled by ``r_valid & tail[i]``),
because that gate is closed in the cycle the last pair is written. The flag
would then never be set, and a slave that keeps failing would be read again
until ``rst_n``.

Both engines use their own copy of the address arithmetic and both AXI4 error
pulses go to one counter input. When they pulse in the same cycle the top
holds the extra pulse and passes it on in the next cycle. A held pulse would
be lost only if one engine pulsed in two consecutive cycles, and neither
does. The spill engine pulses once per B response, with a whole eight-beat
write burst between two responses. The refill engine pulses at most twice
per refill, at least 10 + L cycles apart at any ``SPILL_DEPTH`` (``L`` as
in Length of the stop). At the shipped depth of 2 the gap is at least
16 + L, because ``rready`` falls after every pair (see below). From a depth of 4 ``rready``
never falls, the eight beats come in eight cycles, and the repeat's last
pair is written 10 + L cycles after the first burst's.

Length of the stop
~~~~~~~~~~~~~~~~~~

The table follows one refill at ``SPILL_DEPTH`` = 2 with a bad first burst.
Cycle 0 is the first cycle in which the beat 0 of the spilled slot sits in I1
with a free context and the engine idle. ``L`` is the slave's read latency,
counted from the edge that takes AR to the edge that takes the first R beat
(at least 1). The stripe-table port is taken to be free, ``arready`` high
when ``arvalid`` rises, and R beats offered as fast as ``rready`` takes them.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``start``, the beat is held in I1
   * - 1
     - LOAD request, taken by the stripe-table buffer
   * - 2, 3
     - Read and write cycle of the LOAD
   * - 4
     - LOAD response, address register loaded
   * - 5
     - ``arvalid``, AR taken at the end of the cycle
   * - 5 + L
     - First R beat taken
   * - 8 + L, 12 + L, 16 + L, 20 + L
     - Pairs 0 to 3 written
   * - 21 + L
     - Repeat's ``arvalid`` (without a repeat, ``done``)
   * - 21 + 2L
     - First R beat of the repeat taken
   * - 24 + 2L to 36 + 2L
     - Pairs 0 to 3 written again, four cycles apart
   * - 37 + 2L
     - ``done``
   * - 38 + 2L
     - The beat leaves I1

A pair takes four cycles because ``rready`` is registered and the buffer
holds two beats. Two beats are taken, ``rready`` is then low for two cycles
while the pair waits for its write, and the next two follow. The repeat's
AR therefore comes 16 + L cycles after the first one.

The beat 0 that started the refill is held in I1 for 22 + L cycles when the
first burst is good, which is also the longest stop of a release 1.2 part.
With a repeat it is held for 38 + 2L cycles, 16 + L more. At L = 4 that is
26 cycles against 46 (28.9 ns against 51.1 ns). No refill issues a third
burst, so 38 + 2L is the longest stop for a refill. Every cycle that the
LOAD waits for the stripe-table port (behind a line request or a completion
update, or with the host completion FIFO full), that ``arvalid`` waits for
``arready`` or that the slave holds back an R beat adds to these figures.

I1 is not visible at the ports. A stop of S cycles costs a source that
offers a beat in every cycle exactly S cycles at ``frag_in``.

Stripe table and its requests
-----------------------------

The stripe table is one ``fakeram_256x64`` in ``cpl_merge``
(``u_cpl_merge/u_stripe_ram``), one row per slot. The init sweep clears all
256 rows after ``rst_n`` (258 cycles), and ``frag_in_ready`` and
``tcpl_ready`` stay low until it has finished.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - issued (bits 0 to 11 data, 12 P, 13 Q)
   * - 27:14
     - completed
   * - 41:28
     - error
   * - 53:42
     - arrived (saved by SAVE)
   * - 57:54
     - width (saved by SAVE)
   * - 58
     - sealed
   * - 59
     - spilled
   * - 60
     - errored
   * - 63:61
     - reserved, 0

.. list-table::
   :header-rows: 1

   * - Request
     - Source
     - Effect on the row
   * - SEAL (0)
     - ingress, final fragment
     - issued = data bits 0 to K-1, plus P and Q unless errored; sealed set;
       errored ORed in
   * - SAVE (1)
     - spill, at release
     - arrived, width and errored stored, spilled set
   * - LOAD (2)
     - refill
     - arrived, width and errored returned, spilled cleared
   * - ERROR (3)
     - ingress, bad fragment of a sealed slot
     - errored set, only if the row is still sealed

The arbiter in the top gives the line side first (the request register in
ingress), then the refill's LOAD, then the spill's SAVE. ``cpl_merge``'s ready
is a register, so a withdrawn SAVE request is safe. A completion sets
``completed[fragment]``, and ``error[fragment]`` for a nonzero status. A row
retires when it is sealed and completed equals issued. The retiring write
clears the row and decides between a host completion (no error bit, not
errored) and a slot error, and ``retire_valid`` makes the slot idle from the
next cycle on. Each update is a read in one cycle and a write in the next,
and an update of the same slot that meets an open update is merged into its
write.

The command map is two ``fakeram7_256x32`` banks (``u_map_bank0`` for tag[8]
= 0, ``u_map_bank1``), one word per tag: slot in bits 7:0, fragment in
11:8, tracked in 12, bits 31:13 reserved. A map write has priority over a
completion's read of the same bank, which waits a cycle.

Port budget
~~~~~~~~~~~

The stripe table's single port takes one update every two cycles. A stripe
costs K+3 updates (K+2 completions and the SEAL), so 2K+6 port cycles, against
4K cycles on the line. Line rate holds for K from 4 to 12. For K from 1 to 3
the port sets the pace. Completions back up, tags stop returning and I1 stalls
for tags, so in the steady state a fragment stream runs at exactly 4K/(2K+6)
of line rate. Updates that merge (Merge rule, in Completion side) can only
make it faster. A short burst runs at line rate until the 512 tags are used
up.

.. list-table::
   :header-rows: 1

   * - K
     - Port cycles per stripe
     - Line cycles per stripe
     - Steady-state rate
     - Warm-up in stripes
   * - 1
     - 8
     - 4
     - 50%
     - 171
   * - 2
     - 10
     - 8
     - 80%
     - 128
   * - 3
     - 12
     - 12
     - 100%, nothing to spare
     - 103
   * - 4
     - 14
     - 16
     - 100%
     - 86
   * - 12
     - 30
     - 48
     - 100%
     - 37

At K of 1 to 3 the port is busy in every cycle, so a stretch of the stream
reads slow by every completion it serves for stripes that entered before it,
and fast by every one it leaves to stripes after it. The backlog at the two
ends of a stretch depends on what ran before, so a window from the first to
the last beat of a run is not a measurement of the block. At K = 1 with
shuffled completions the same RTL reads between 43% and 60% that way,
depending on what ran before. We state the rate over a window whose
two ends owe the same work instead, defined as follows.

* A stream is a run of stripes of one K with ready outputs and a target that
  completes promptly. It starts with a stripe whose first beat finds no
  completion owed, so a stream that drains completely starts again.
* At the clock edge that takes the first beat of each stripe we note three
  things. The first is the completions owed, which is K+2 for every stripe of
  the stream that entered before it, less the completions that ``tcpl`` took
  at earlier edges. The second is the number of cycles since the first beat
  of the stripe before. The third is ``tcpl_valid`` and ``tcpl_ready`` at
  that edge.
* The window opens at the first beat of one stripe and closes at the first
  beat of a later stripe of the same stream with the same three notes. The
  opening stripe comes no earlier than the warm-up in the table, which is
  512/(K+2) rounded up, counted from the first stripe of the stream as 0. The
  closing stripe comes at least 128 stripes after the opening one. Of all
  such pairs the one furthest apart counts, and the earlier of two equally
  long ones.
* The rate is the number of beats taken from the opening beat up to, but not
  including, the closing beat, divided by the ``clk`` cycles between the two
  beats.

With equal completions owed at both ends, the block takes exactly K+2
completions per stripe of the window while it is open. With the SEALs, the
port then does K+3 updates per stripe of the window and no work owed from
outside it. We count
the completions of every stripe that has entered, not only of the commands
already issued, so that fragments still on their way from I0 to the outputs
do not enter the balance. The equal gap and equal ``tcpl`` pins put the line
and the completion path from the pins to the stripe table in the same state
at both ends, so the queues inside the block hold the same work too. The
warm-up is as many stripes as the tag pool carries with no completion back.
Before that the port may still be waiting for the target's first
completions, and those idle cycles would make a window read low. Over 128
stripes at K = 1 the port works 1,024 cycles, so one cycle at either end is
worth 0.1%. A stream too short for a matching pair gives no figure.

Over such a window the block reaches 4K/(2K+6) of line rate exactly, or more
when updates merge, which is line rate at K = 3. The pins do not show which
of its two cycles an update is in, so at K of 1 to 3 the window may close one
cycle late. That one cycle is the only allowance. At K of 4 and above the
line sets the rate, and the window must take a beat in every cycle.

Each spill and refill of a stripe adds a SAVE and a LOAD, and each bad
fragment of a sealed slot an ERROR. A refill stops the line anyway, so these
are not counted against line rate.

Line rate
---------

At 1.110 ns one 256-bit beat per cycle is 256 / 1.110 = 230.63 Gb/s. The
stream from the 200G port is about 218 Gb/s, so it needs 218 / 230.63 =
94.52% of the cycles, and 5.48% (about 5.5%) are spare. At 850 MHz one beat
per cycle was 217.6 Gb/s, with no spare cycle.

The spare cycles drain what a stop leaves behind. While the line is stopped
for S cycles, the source goes on at 0.9452 beats per cycle, so a backlog of
about 0.945 S beats waits upstream. With every sink ready and no other stop,
the line then gains 0.0548 beats per cycle on the source, and the backlog is
drained in about 0.9452 / 0.0548 x S = 17.26 S cycles. For example, a refill
with a repeat at L = 4 stops the line for S = 46 cycles (Length of the stop),
which leaves about 43.5 beats (0.9452 x 46) and takes about 794 cycles to
drain.

A refill stops the line for 22 + L cycles with a good first burst and for
38 + 2L with the repeat, and longer when the LOAD or the slave waits (Length
of the stop). For the backlog of one refill to be gone before the next stop,
refills without a repeat must start at least (1 + 17.26) x (22 + L) cycles
apart, and refills with one (1 + 17.26) x (38 + 2L):

.. list-table::
   :header-rows: 1

   * - L
     - Stop, good first burst
     - Spacing
     - Stop with the repeat
     - Spacing
   * - 4
     - 26 cycles
     - 475 cycles (527 ns)
     - 46 cycles
     - 840 cycles (932 ns)
   * - 8
     - 30 cycles
     - 548 cycles (608 ns)
     - 54 cycles
     - 986 cycles (1,094 ns)

These spacings assume that the transport takes the faster stream, one beat
per cycle, and that no other stop (an I1 stall for a tag or for FIFO room)
comes in that time. Every cycle that the stop grows by adds 18.26 cycles to
the spacing. A LOAD that meets a completion update on the stripe-table port
waits one or two cycles (a stop of 47 or 48 cycles at L = 4 in the stream
testbench), which raises the spacing with the repeat to 858 or 876 cycles.
Refills closer together lose no data, because
``frag_in_ready`` holds the DMA engine back, but the port then falls below
218 Gb/s.

The testbench runs at the design's period, so its line-rate figure moves
with the clock. A workload that reaches 217.5 Gb/s at 1.110 ns could have
lost 1 - 217.5 / 230.63 = 5.7% of the cycles, and the locked sign-off bar of
217.5 Gb/s would pass it. The workload run's own floor, 0.99914 of the line
rate at the period it runs at (217.5 Gb/s over the 217.69 Gb/s of one beat
per cycle at 1.176 ns), still fails it below 230.43 Gb/s. Release 2.0's
sign-off also holds the workload figure to at least 230.0 Gb/s, and the
locked bar stays. Of the two, the run's floor binds: the run counts about
7,844 beats, so it fails after about 8 lost cycles, and the 230.0 Gb/s bar
only after about 22. The workload measured 230.66 Gb/s at 1.110 ns on the
RTL, with the output registers and the ingress data registers gated. The
figure counts the beats from the first accepted beat to the last over the time between them, so a stream at one
beat per cycle reads slightly above 230.63 Gb/s.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Contents
   * - ``u_parity_store/u_p_even``, ``u_p_odd``
     - fakeram7_64x256
     - 64 x 256
     - P partial parity, row {context, beat[1]}
   * - ``u_parity_store/u_q_even``, ``u_q_odd``
     - fakeram7_64x256
     - 64 x 256
     - Q partial parity, same rows
   * - ``u_ctx_table/u_context_ram``
     - fakeram_32x46
     - 32 x 46
     - Context entries
   * - ``u_cpl_merge/u_map_bank0``, ``u_map_bank1``
     - fakeram7_256x32
     - 256 x 32
     - Command map, bank = tag[8]
   * - ``u_cpl_merge/u_stripe_ram``
     - fakeram_256x64
     - 256 x 64
     - Stripe table

All are single port. A read (``ce_in`` high, ``we_in`` low) gives
``rd_out`` in the next cycle only, and a write stores ``wd_in``. Each macro
sits behind its SRAM wrapper (``sram_64x256`` and the others), which clocks
it only in a cycle with an access (Macro clock gates). A closed gate leaves
``rd_out`` holding its last read, so the wrapper, in simulation, makes its
read data unknown after any ``clk`` cycle that is not a read, as the
behavioural models in ``rtl/macros`` do for every cycle in which the macro is
clocked. A late use of read data therefore still fails in simulation. The
macros have typical-corner views only, so timing and power figures that rest
on them are estimates.

Flip-flop storage
-----------------

.. list-table::
   :header-rows: 1

   * - Storage
     - Bits
     - Unit
   * - Slot states
     - 256 x 2
     - ingress
   * - Tag CAM (valid, slot), errored flags
     - 32 x 10
     - ingress
   * - Skid buffer, I1, I2 and I3 beats
     - about 4 x 271
     - ingress, parity_store
   * - Multiply matrix, four copies
     - 4 x 64
     - gf_lanes
   * - Product register
     - 256
     - gf_lanes
   * - Transport FIFO and output register
     - 5 x 278
     - egress
   * - P and Q FIFOs and output registers
     - 2 x 7 x 274
     - egress
   * - Spill buffer and W register
     - (SPILL_DEPTH + 1) x 256
     - spill
   * - R pin register and refill buffer
     - (SPILL_DEPTH + 1) x 256
     - refill
   * - Tag in-use vector
     - 512
     - tag_alloc

Internal interfaces
-------------------

The interfaces between the line units and the completion units are fixed as
below. All are in the core clock domain except the APB side of
``apb_bridge``.

tag_alloc
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``one_free``
     - out
     - ``data_tag`` is free
   * - ``three_free``
     - out
     - ``data_tag``, ``p_tag`` and ``q_tag`` are distinct and free
   * - ``data_tag``, ``p_tag``, ``q_tag`` [8:0]
     - out
     - Offered tags, registered. tag[8] is the command-map bank.
   * - ``take_one``, ``take_three``
     - in
     - Take the data tag, or all three. Never both, at most once every four
       cycles. The free flags may then stay low for up to three cycles.
   * - ``release_valid``, ``release_tag`` [8:0]
     - in
     - Free a tag (from ``cpl_merge``)
   * - ``check_tag`` [8:0], ``check_in_use``
     - in, out
     - In-use bit of ``check_tag``, combinational

cpl_merge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tcpl_*``, ``hcpl_*``
     - 
     - Completion ports, registered next to the pins
   * - ``init_done``
     - out
     - High once the 256-row sweep after reset has finished
   * - ``check_tag``, ``check_in_use``, ``release_valid``, ``release_tag``
     - 
     - Tag check and release, to ``tag_alloc``
   * - ``map_write_valid``, ``map_write_tag`` [8:0], ``map_write_slot`` [7:0],
       ``map_write_fragment`` [3:0], ``map_write_tracked``
     - in
     - Command-map write, at most one per cycle, always accepted. Fragment
       0 to 11 data, 12 P, 13 Q.
   * - ``table_request_valid``, ``table_request_ready``,
       ``table_request_op`` [1:0], ``table_request_slot`` [7:0],
       ``table_request_arrived`` [11:0], ``table_request_width`` [3:0],
       ``table_request_errored``
     - in, out
     - Stripe-table request (0 SEAL, 1 SAVE, 2 LOAD, 3 ERROR). Ready is a
       register.
   * - ``table_response_valid``, ``table_response_arrived`` [11:0],
       ``table_response_width`` [3:0], ``table_response_errored``
     - out
     - One response for each LOAD, in order
   * - ``retire_valid``, ``retire_slot`` [7:0]
     - out
     - The slot is idle from the next cycle on
   * - ``count_host_completion``, ``count_errored``, ``count_unknown_tag``
     - out
     - Counter pulses
   * - ``slot_error_valid``, ``slot_error_slot`` [7:0]
     - out
     - A stripe retired with an error

regs
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``request_valid``, ``request_write``, ``request_address`` [11:0],
       ``request_wdata`` [31:0]
     - in
     - One-cycle request from the bridge
   * - ``response_valid``, ``response_rdata`` [31:0], ``response_error``
     - out
     - One response pulse per request
   * - ``enable``, ``width`` [3:0], ``coefficients`` [95:0],
       ``spill_base`` [39:8]
     - out
     - CTRL.ENABLE, CTRL.WIDTH, coef[i] in bits 8i+7 to 8i, spill area base
   * - ``init_done``
     - in
     - STATUS.INIT_DONE
   * - ``count_*``, ``slot_error_valid``, ``slot_error_slot``
     - in
     - Counter and ERROR_SLOT events
   * - ``scan_en``
     - in
     - Test enable of its clock gates

apb_bridge
~~~~~~~~~~

The APB side runs on ``pclk`` with ``preset`` (from the ``presetn``
synchronizer) and ``core_reset_pclk`` (``rst_n`` through a reset
synchronizer clocked by ``pclk`` and then ``reset_data_sync``, which takes
the assertion one edge late from a flop, so that it reaches every bridge
flop on one ``pclk`` edge). It holds address, data and a request level, which the
core side synchronizes with ``bit_sync``. The core side acts on a rise only
after having seen the request low once since its own reset, issues one
request to ``regs``, and returns an acknowledge level with the read data and
error. The APB side synchronizes the acknowledge, ends the access, drops the
request, and starts no new one until the acknowledge is low again. While
``core_reset_pclk`` is high, an access ends in its first access cycle with
``apb_pslverr``. The core reset sets the returned error at the first ``clk``
edge after ``rst_n`` falls, so an access whose acknowledge is still crossing
then ends with ``apb_pslverr``, or with the core's answer when the ``pclk``
edge that ends it comes before that ``clk`` edge.

Line units
~~~~~~~~~~

The line units are connected only in the top. The signals that cross
between them are:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ingress
     - ctx_table
     - ``lookup_read``, ``lookup_context``, ``update_valid``,
       ``update_context``, ``update_entry``
   * - ingress
     - gf_lanes
     - ``matrix_load``, ``coefficient_index``, I2 data
   * - ingress
     - parity_store
     - I2 beat: valid, read, write, emit, first, beat, context, data, slot,
       P and Q tags
   * - ingress
     - egress
     - Transport write, push and fields; I1 valid and may-emit for the room
       flags
   * - egress
     - ingress
     - ``transport_room``, ``p_room``, ``q_room``
   * - parity_store
     - egress
     - ``parity_push`` with P and Q data, slot, last and tags
   * - parity_store
     - ingress
     - I3 busy and context
   * - ingress
     - spill
     - Context valid, errored and slot vectors, busy vector
   * - spill
     - ingress
     - ``release_valid``, ``release_context``, ``release_slot``
   * - ingress
     - refill
     - ``refill_start`` with slot and context
   * - refill
     - ingress
     - ``refill_active``, ``refill_done`` with arrived, width, missing and
       errored

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.110 ns (900.9 MHz)
     - All units but the APB side of the bridge
   * - ``pclk``
     - 10 ns (100 MHz)
     - APB side of ``apb_bridge``, asynchronous to ``clk``

Each reset pin goes through a ``reset_sync`` (asynchronous assertion,
release after two edges of its clock) and is then used as a synchronous
active-high reset, because no ASAP7 scan flop has an asynchronous reset. Only
the synchronizer flops themselves are reset asynchronously.

.. list-table::
   :header-rows: 1

   * - Instance
     - Input
     - Clock
     - Output
   * - ``u_reset_sync_core``
     - ``rst_n``
     - ``clk``
     - ``reset``, for every core-domain unit
   * - ``u_reset_sync_apb``
     - ``presetn``
     - ``pclk``
     - ``preset``, for the APB side of the bridge
   * - ``u_reset_sync_core_pclk``, then ``u_core_reset_pclk_sync``
     - ``rst_n``
     - ``pclk``
     - ``core_reset_pclk``, so the APB side knows that the core is in reset

Every ready and valid output (``frag_in_ready``, ``frag_out_valid``,
``par_p_valid``, ``par_q_valid``, ``tcpl_ready``, ``hcpl_valid``,
``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``,
``axi_rready``) is ANDed in the top with ``rst_n``, and ``apb_pready`` with
``presetn``, both bypassed in ``test_mode``. This covers the two cycles
between the pin falling and the synchronized reset acting, so no port
completes a transfer while its reset pin is low.

The core reset clears every control register: the skid buffer and pipeline
valid bits, slot states, CAM valid bits and errored flags, FIFO pointers and
counts, both engines, the tag in-use vector, the completion logic and all
registers. Data registers (beats, FIFO entries, CAM slots, matrix, product)
are not reset, because a valid bit always guards them. The refill repeat
flag (``u_refill.read_repeat``) is not reset either. Every refill clears it
before its first burst, so a value left by a core reset in mid-repeat is
never used.
``presetn`` alone does not reach the refill engine. The parity store and
context table contents are never cleared, because a context is read only
after its own stripe has written it. The stripe table is cleared by the init
sweep, and a command-map word is read only for a tag in use, which was
written when the tag was taken.

The minimum reset lengths are those of the interface description: 40 ns for
``rst_n`` (four ``pclk`` periods, so that the APB side sees the core reset
from the second or third ``pclk`` edge and ends any access in flight) and 40 ns for
``presetn`` (so that the core side sees the request drop). The core logic
itself needs only one ``clk`` edge with ``reset`` high, which the
asynchronous assertion of its synchronizer provides.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - func
     - ``clk`` 1.110 ns, ``pclk`` 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - ``clk`` 10 ns, ``pclk`` 10 ns
     - ``scan_en`` = 1 at the scan flops' SE pins, the macro gates' enables
       = 0, ``test_mode`` = 1

The shift constraints hold the SE pins of the scan flops and not the
``scan_en`` port, because the timer passes no clock through a clock gate
whose SE input is a constant. Held at the port, the flops behind the
register gates would have no clock and no shift path of theirs would be
timed. The macro gates take ``scan_en`` inverted into their enables, which
are held at 0 in its place, so the macros get no clock in shift.

In ``test_mode`` the reset synchronizers are bypassed (each output follows
its pin) and so is the reset gating of the handshake outputs.

Scan
~~~~

Every flop except the reset and CDC synchronizer stages is on a scan chain.
There are nine chains: chains 0 to 7 on ``clk`` and chain 8 on ``pclk``, so no
chain mixes clocks and no lockup latch is needed. The chains are inserted and
stitched by location after global placement. The RTL declares ``scan_in`` and
``scan_out`` and ties ``scan_out`` low. After stitching, each ``scan_out`` is
the AND of its chain's last flop and ``scan_en``, so it stays 0 in
functional use and in capture. The synchronizer instances have
``sync`` in their names, which is how the scan step leaves them out.

Clock gating
~~~~~~~~~~~~

Clock gates (``clock_gate``, an ICGx1 cell) sit on wide storage that is
written rarely or one entry at a time, on the payload of each output
register, which takes the load enables off the ready pins, and on the head and
I1 data registers of ``ingress``, which takes them off the I1 stall. The stall
follows the context table's read late in the cycle, and one gate enable is a
far shorter path than the buffer tree to 256 enables. Their test enable is
``scan_en``, so every gated flop shifts in scan mode.

.. list-table::
   :header-rows: 1

   * - Storage
     - Gates
     - Opened by
   * - Transport FIFO entries
     - 4
     - Write of that entry
   * - P and Q FIFO entries
     - 12
     - Push into that entry
   * - Spill buffer entries
     - SPILL_DEPTH
     - Read data for that entry
   * - Refill buffer entries
     - SPILL_DEPTH
     - R beat for that entry
   * - Configuration words in ``regs``
     - 6
     - Write of that word, or reset
   * - Output register payloads (transport, P, Q and W)
     - 4
     - Reset, or a load with a beat available (W: ``ready or not valid``)
   * - ``head_data`` and ``i1_data`` in ``ingress``
     - 2
     - The register's load (``head_load``, ``i1_load``)

Macro clock gates
~~~~~~~~~~~~~~~~~

Every macro draws the same clock energy at each edge of its ``clk`` pin,
whether it reads, writes or does nothing, so each SRAM wrapper puts a
``clock_gate`` in front of its macro. The gate's enable is the macro's own
``ce_in`` with ``scan_en`` low, and its test enable is tied low. In every
access cycle ``ce_in`` is high by definition, so the gate is open in exactly
the cycles in which the macro is used, and the macro sees no edge in any
other cycle. In scan shift the gates are closed, so the macros keep their
contents and draw no clock there. Capture after shift sees the functional
enables again.

.. list-table::
   :header-rows: 1

   * - Macro
     - Gate opened by
     - Terms of the enable
   * - ``u_p_even``, ``u_q_even``
     - ``bank_enable[0]``
     - I2 read of an even beat, I3 write of an even beat, refill write to bank
       0, spill read of bank 0
   * - ``u_p_odd``, ``u_q_odd``
     - ``bank_enable[1]``
     - The same for the odd beats and bank 1
   * - ``u_context_ram``
     - ``enable`` of ``ctx_table``
     - Context update in the cycle after a beat 0 leaves I1, lookup of a beat
       0 in I0, spill engine's read of its victim
   * - ``u_map_bank0``, ``u_map_bank1``
     - ``map_enable[0]``, ``map_enable[1]``
     - Command-map write of a tag of that bank, or the completion lookup of a
       tag of that bank
   * - ``u_stripe_ram``
     - ``stripe_enable``
     - Init sweep write, the read of the granted table request or
       completion update, and in the next cycle the write of that update
       (``open_valid``, merged updates and the retiring write included)

Every term comes from flops through a few gates. None passes through the I1
stall, a ready input or the stripe-table merge, so every gate takes its
macro's exact access and no earlier enable is needed. The gate's clock pin
sits one level above the flops' leaves, so an enable has about 40 ps less
than a flop's D input and the gate's own setup besides (Physical design, Macro clock gates).

Tree placement. The clock-tree stage puts each macro gate in the place of
the macro's leaf buffer, next to the macro's clock pin, so the macro keeps
the insertion of the flops around it. The gate drives the one macro pin
alone and is sized for it (ICGx8DC_ASAP7_75t_SL). It is never copied and
never swapped to the cell of the feed-level gates.

Size
----

``SPILL_DEPTH`` sets the spill and refill buffer depth. It is a parameter
of ``wcc`` with a default of 2, the shipped depth, and may be set from 2 to
6. ``wcc`` passes it to both engines, so their own defaults of 4 are never
used. Line rate does not depend on it, because the buffers only pace spills
and refills.

A flat synthesis of the RTL with Yosys and ABC against the ASAP7 RVT
slow-corner libraries, with the macros as black boxes and before any
placement buffering, gives these counts. They are estimates for sizing only.

.. list-table::
   :header-rows: 1

   * - SPILL_DEPTH
     - Cells
     - Flip-flops
     - Clock gates
   * - 2
     - 47,264
     - 11,733
     - 26
   * - 4
     - 51,748
     - 12,771
     - 30
   * - 6
     - 54,177
     - 13,803
     - 34

Each beat of depth adds 512 flip-flops (one entry in each buffer) and about
1,200 to 2,200 cells with the read muxes. The counts were taken before the
output registers got their gates, which add four clock gates at every depth.

Timing notes
------------

At 1.110 ns a stage has about 0.96 ns of logic at the slow corner. These are
the paths that the RTL was arranged around:

.. list-table::
   :header-rows: 1

   * - Path
     - Arrangement
   * - Read-modify-write, ``rd_out`` to ``wd_in`` (and to the P and Q FIFO
       entries)
     - Bank and zero selects are registered in I2, the XOR operand is a mux
       of registers, so the macro read (about 254 ps derated) is followed by
       an AND-OR, an XOR and the wire. The FIFO entries have clock gates
       instead of write-enable muxes.
   * - I0 lookup
     - Head register, 32 slot compares, hit encode, context-table address.
       The read enable is a register (a beat 0 at the head).
   * - I1 stall
     - ``rd_out`` of the context table, then the 4-bit finality compare and
       the index bit select, then the stall OR into the I1 and skid
       enables, the tail pointer of the transport FIFO, the tag takes and the
       table request register. Every other stall input is a register,
       including the three room flags. Registers past I1 load without the
       stall.
   * - Ready inputs
     - Each ready pin feeds its output register's gate enable, the valid
       flop's enable (OR with not valid) and one register that records the
       load. The payload flops load through the gate.
   * - Victim busy
     - The busy bit of the victim, which includes this cycle's CAM compare,
       withdraws the SAVE request, so the path runs from the head register
       through the compare and the arbiter into the request buffer of
       ``cpl_merge`` and the CAM and slot-state registers.

Checks in the RTL
-----------------

The RTL holds immediate assertions that a testbench sees as failures:

.. list-table::
   :header-rows: 1

   * - Unit
     - Check
   * - ``parity_store``
     - At most one of line read, line write and refill write per bank and
       cycle. A line read never targets a row that the line wrote in the
       two previous cycles.
   * - ``ctx_table``
     - The update write and the lookup read never meet.
   * - ``ingress``
     - A beat 0 in I0 hits the CAM exactly when its slot is on chip. An
       on-chip entry read for I1 is valid.
   * - ``stream_fifo``
     - No push into a full FIFO.

The checks hold in functional use. A scan shift loads arbitrary state, and
the ``ingress`` check that an on-chip entry read for I1 is valid can then
fire, so a simulation of a scan shift turns them off until the reset that
follows it. Synthesis drops them (``chformal -remove``). The history
registers behind the ``parity_store`` row check exist only for the assertion
and go with it.
