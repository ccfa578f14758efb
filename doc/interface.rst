Interface
=========

This is what the write context cache shows at its ports and registers. It is
written so that a testbench can be built from it alone. Internal structure is
in the specification, and the physical side in the physical design notes.

The block sits between the DMA engine and the RDMA transport of one 200G port.
Data fragments stream through it unchanged. On the way, the block accumulates
Reed-Solomon P and Q parity for each stripe, sends the finished parity
segments on two streams of their own, tracks the target completions of every
data and parity fragment, and sends one host completion when a whole stripe
has completed without error.

Terms
-----

stripe
  K data fragments and two parity fragments (P and Q) that share a stripe
  slot. K is 1 to 12.

slot
  The stripe slot number, 0 to 255, carried on ``frag_in_slot``. A slot holds
  one stripe at a time, from its first fragment until the stripe retires.

fragment
  One 128-byte segment, sent as four 256-bit beats (beat 0 to beat 3).

context
  One of 32 on-chip parity accumulators. A stripe holds a context from its
  first fragment until it is sealed or spilled.

tag
  A 9-bit target command tag, 0 to 511. Every fragment sent to the transport
  and every parity segment carries one.

Parity
------

For a stripe with data fragments D0 to D(K-1), byte ``b`` of the parity
segments is::

   P[b] = D0[b] ^ D1[b] ^ ... ^ D(K-1)[b]
   Q[b] = coef[0]*D0[b] ^ coef[1]*D1[b] ^ ... ^ coef[K-1]*D(K-1)[b]

where ``*`` is multiplication in GF(2^8) with the polynomial 0x11D
(x^8 + x^4 + x^3 + x^2 + 1), and ``coef[i]`` is entry ``i`` of the
coefficient table. Byte ``b`` of a fragment is bits ``8*(b%32)+7`` to
``8*(b%32)`` of beat ``b/32``. The coefficient used for a fragment is the
table entry at the time its beat 0 is accepted (see Where requests meet for a
write while fragments are held).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 900 MHz (1.110 ns). Everything but the APB bridge.
   * - ``rst_n``
     - Core reset, active low, asynchronous assertion. Also the AXI4
       interface reset (ARESETn).
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - APB reset, active low, asynchronous assertion.

Release 2.0 runs ``clk`` at 900 MHz, where release 1.3 ran it at 850 MHz.
Its ports, registers and behaviour are otherwise those of release 1.3, the
refill read repeat included.

Each reset is synchronized in its own domain, so it takes effect inside the
block two cycles of its clock after the pin falls, and it is released two
cycles after the pin rises. Every ready and valid output of a domain is
forced low directly by its reset pin, so no port completes a transfer while
its domain's reset pin is low.

Minimum reset lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 40 ns (four ``pclk`` periods, 36 ``clk`` cycles)
     - The APB bridge must see the core reset, which it acts on from the
       second or third ``pclk`` edge after ``rst_n`` falls, and abandon any
       handshake in flight.
   * - ``presetn``
     - 40 ns (four ``pclk`` periods)
     - The core side of the APB handshake must see the request drop.

After ``rst_n`` rises, the block clears its 256 stripe-table rows (the init
sweep, 258 ``clk`` cycles). ``tcpl_ready`` and ``frag_in_ready`` stay low
during the sweep. ``tcpl_ready`` rises at the 259th ``clk`` edge after
``rst_n`` rises, so the 260th edge is the first that can take a completion
(two edges earlier in ``test_mode``). ``frag_in_ready`` then stays low until software sets
``CTRL.ENABLE``.

What each reset clears:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Every core-domain state: contexts, slot states, tags, the command map
       and stripe table (by the sweep), FIFOs, the spill and refill engines,
       all registers (``CTRL.ENABLE`` returns to 0, coefficients to their
       reset values). Any open AXI4 burst is abandoned, so the AXI4 slave
       must be reset with it. Completions of commands issued before the
       reset carry tags that are no longer in use and are dropped and
       counted, as long as they arrive before software sets
       ``CTRL.ENABLE``. APB accesses during the reset end at once with an
       error (below).
   * - ``presetn``
     - The APB bridge only. Registers keep their values. An access cut by
       ``presetn`` may or may not have taken effect.

In ``test_mode`` the synchronizers and the forcing of the outputs are
bypassed, so a tester controls reset. A reset pin then acts as a synchronous
reset at the next edge of its clock, and the ready and valid outputs fall
after that edge.

Fragment stream in (from the DMA engine)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``frag_in_valid``
     - in
     - Beat valid.
   * - ``frag_in_ready``
     - out
     - Beat accepted when valid and ready are both high at a ``clk`` edge.
   * - ``frag_in_data[255:0]``
     - in
     - Beat data.
   * - ``frag_in_slot[7:0]``
     - in
     - Stripe slot.
   * - ``frag_in_index[3:0]``
     - in
     - Data fragment number within the stripe.
   * - ``frag_in_last``
     - in
     - High on beat 3 of every fragment.

The four beats of a fragment are sent back to back in the order of the
stream (other fragments never come between them), but valid may drop
between beats. The block counts beats itself. It takes ``frag_in_slot`` and
``frag_in_index`` from beat 0, and passes the fields of every beat to the
transport unchanged. ``frag_in_ready`` comes straight from a register. It is
low during reset and the init sweep, while ``CTRL.ENABLE`` is 0 (clearing it
stops the stream at the next fragment boundary), and while the block stalls.

The block stalls the stream, with no data lost, while it waits for a free
tag, a free context, a refill, or room in an output stream.

Transport stream out (to the RDMA transport)
--------------------------------------------

``frag_out_valid``, ``frag_out_ready``, ``frag_out_data[255:0]``,
``frag_out_slot[7:0]``, ``frag_out_index[3:0]``, ``frag_out_last`` and
``frag_out_tag[8:0]``.

Every accepted beat leaves here unchanged and in order, bad fragments
included. ``frag_out_tag`` is the same on the four beats of a fragment and is
the tag that the target must return in that fragment's completion.

P and Q parity streams out
--------------------------

``par_p_valid``, ``par_p_ready``, ``par_p_data[255:0]``, ``par_p_slot[7:0]``,
``par_p_last``, ``par_p_tag[8:0]``, and the same for ``par_q_``.

When a stripe's last missing data fragment passes, its P segment leaves on
``par_p_`` and its Q segment on ``par_q_``, four beats each, beat 0 first,
``last`` on beat 3, with one tag per segment. Beat k of P and Q leaves once
beat k of that fragment has passed, so P and Q beat 0 can leave before beats
1 to 3 of the fragment are offered. The two streams are independent:
either may be held by its ready without holding the other, until the block
stalls the fragment stream because an output has no room. Segments leave in
the order in which their stripes finished. A stripe that is errored when it
finishes sends no parity.

Target completions in
---------------------

``tcpl_valid``, ``tcpl_ready``, ``tcpl_data[63:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 8:0
     - tag
     - Command tag from ``frag_out_tag`` or ``par_p_tag``/``par_q_tag``.
   * - 15:9
     - reserved
     - Ignored.
   * - 31:16
     - status
     - 0 is success. Any other value is a failed command.
   * - 63:32
     - reserved
     - Ignored.

A completion may be sent once the last beat of the fragment or segment that
carried its tag has been accepted at the output. A completion for a tag that
is not in use is dropped and counted in ``UNKNOWN_TAG_COUNT``. Every other
completion frees its tag.

Host completions out
--------------------

``hcpl_valid``, ``hcpl_ready``, ``hcpl_data[31:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Stripe slot.
   * - 11:8
     - K of the stripe (1 to 12).
   * - 31:12
     - Sequence number: host completions sent since ``rst_n``, before this
       one, modulo 2^20.

A host completion is sent once for each stripe whose K data fragments, P and
Q have all completed with status 0, and whose stripe was never errored. It
leaves at most 6 ``clk`` cycles after the last of those completions is
accepted, when nothing else contends. The slot is then idle and may carry a
new stripe.

AXI4 master (spill area)
------------------------

Write address ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awvalid``,
``axi_awready``; write data ``axi_wdata[255:0]``, ``axi_wlast``,
``axi_wvalid``, ``axi_wready``; write response ``axi_bresp[1:0]``,
``axi_bvalid``, ``axi_bready``; read address ``axi_araddr[39:0]``,
``axi_arlen[7:0]``, ``axi_arvalid``, ``axi_arready``; read data
``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``,
``axi_rready``.

The omitted AXI4 signals take their defaults: ID 0, 32-byte beats, INCR
bursts, all strobes set. ``axi_awlen`` and ``axi_arlen`` are always 7, so
every burst is eight beats (256 bytes). Slot ``s`` owns the 256 bytes at
``SPILL_BASE + 256*s``, laid out as P beat 0, Q beat 0, P beat 1, Q beat 1,
and so on. At most one write burst and one read burst are open at a time.
OKAY and EXOKAY are good responses. SLVERR and DECERR are errors.

APB slave
---------

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``,
on ``pclk``.

Every access to a register takes wait states while the request crosses to
the core clock and back. At nominal clocks an access takes five ``pclk``
cycles from its setup cycle to the cycle with ``apb_pready``, and six when
its setup cycle directly follows the end of the previous access. The bridge
sees the core reset from the second or third ``pclk`` edge after ``rst_n``
falls until the second or third edge after it rises. In that time an access ends at
once, in its first access cycle, with ``apb_pslverr`` high, and an access
that was open when the bridge saw the reset ends with ``apb_pslverr`` at the
next edge. An address that is not in the register map, or
whose two low bits are not zero, also ends with ``apb_pslverr`` high. Writes to read-only registers are ignored
without an error.

Test ports
----------

``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``. In
functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is 0.
Chains 0 to 7 are on ``clk`` and chain 8 on ``pclk``; they are stitched in
layout.

Registers
---------

All registers are 32 bits, in the core domain, and reset by ``rst_n`` only.
Undefined bits read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE (reset 0): accept fragments. [7:4] WIDTH (reset 12): K
       for stripes opened from now on. A write with WIDTH of 0 or above 12
       leaves WIDTH unchanged.
   * - 0x004
     - STATUS
     - RO
     - [0] INIT_DONE: the init sweep has finished.
   * - 0x008
     - SPILL_BASE_LO
     - RW
     - [31:8] spill area address bits 31:8 (reset 0). Bits 7:0 read 0.
       Written only while every slot is idle (Spill and refill).
   * - 0x00C
     - SPILL_BASE_HI
     - RW
     - [7:0] spill area address bits 39:32 (reset 0).
       Written only while every slot is idle (Spill and refill).
   * - 0x010
     - COEF0
     - RW
     - coef[0] to coef[3] in bytes 0 to 3.
   * - 0x014
     - COEF1
     - RW
     - coef[4] to coef[7].
   * - 0x018
     - COEF2
     - RW
     - coef[8] to coef[11].
   * - 0x020
     - HCPL_COUNT
     - RO
     - Host completions sent.
   * - 0x024
     - ERRORED_COUNT
     - RO
     - Stripes retired with an error.
   * - 0x028
     - BAD_FRAGMENT_COUNT
     - RO
     - Bad fragments: duplicate, index at or above K, or sent to a sealed
       stripe.
   * - 0x02C
     - UNKNOWN_TAG_COUNT
     - RO
     - Completions dropped because their tag was not in use.
   * - 0x030
     - SPILL_COUNT
     - RO
     - Contexts released by a spill (with or without an AXI4 write).
   * - 0x034
     - REFILL_COUNT
     - RO
     - Contexts reloaded for a spilled stripe, one count per refill whether
       its read was repeated or not.
   * - 0x038
     - AXI_ERROR_COUNT
     - RO
     - AXI4 bursts answered with an error, write or read. Each bad burst
       counts once, a repeated one included, so a refill adds 1 for a bad
       burst and a good repeat, and 2 when the repeat is bad as well.
   * - 0x040 to 0x05C
     - ERROR_SLOT0 to ERROR_SLOT7
     - RW1C
     - Bit ``n`` of ERROR_SLOTi is set when a stripe in slot ``32*i+n``
       retires with an error. Writing 1 clears a bit. A new error wins over
       a clear in the same cycle.

Coefficient reset values are the powers of 2 in GF(2^8): coef[0] to
coef[11] = 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1D, 0x3A, 0x74,
0xE8. Counters are 32 bits and wrap.

Stripe life
-----------

A fragment's beat 0 finds its slot in one of four states.

.. list-table::
   :header-rows: 1

   * - Slot state
     - What the fragment does
   * - idle
     - Opens a stripe. It takes a free context, latches K from
       ``CTRL.WIDTH``, and its parity starts from zero.
   * - on chip
     - Uses the stripe's context.
   * - spilled
     - Stalls the stream while a free context is taken and the stripe's
       parity and arrival record are read back (a refill). It then goes on as
       on chip.
   * - sealed
     - Is a bad fragment.

With a context, a fragment is bad if its index is at or above the stripe's K,
or if a fragment of that index has already arrived (a duplicate). A bad
fragment passes to the transport unchanged with a tag of its own, is counted
in ``BAD_FRAGMENT_COUNT``, and marks its stripe errored. Its completion only
frees its tag, whatever its status. A sealed stripe is marked errored only if
it has not retired by the time the mark reaches the stripe table. Otherwise
the fragment is only counted.

A good fragment updates the stripe's parity and arrival record. The
fragment that completes the set of K indexes finishes the stripe: its P and
Q segments are sent, the slot is sealed, and the context is freed. A stripe
that was errored when it finishes sends no P or Q, and is sealed with only
its data fragments outstanding.

A stripe retires once it is sealed and every data fragment and parity
segment that it sent has completed. If none of those completions failed and
the stripe was never errored, a host completion is sent. Otherwise the slot's
bit in ERROR_SLOT is set and ``ERRORED_COUNT`` counts it, and no host
completion is sent for it. Either way the slot is idle again. Software must
clear a slot's ERROR_SLOT bit before it reuses the slot.

A stripe becomes errored through a bad fragment, a spill that fails twice, or
a refill whose read fails twice. A failed completion does not make the stripe
errored, because its parity is still right: the stripe finishes and sends P
and Q as usual, but it retires with an error and sends no host completion.

Spill and refill
----------------

The block keeps two contexts free when it can. When fewer are free, it picks
an on-chip stripe as a victim (a stripe already errored first, else in
turn), reads its parity in cycles that the fragment stream leaves free, and
writes it to the slot's spill area in one eight-beat burst. When the write
response is good, the slot becomes spilled and the context is freed. A
failed write is repeated once. If the repeat also fails, the stripe becomes
errored. An errored stripe is spilled without any AXI4 write, because its
parity is no longer needed, and it is reloaded without any AXI4 read.

A fragment of a spilled stripe triggers a refill: one eight-beat read burst
from the slot's spill area, while the fragment stream waits. A burst is bad
when any of its eight beats has ``axi_rresp[1]`` set (SLVERR or DECERR). A
bad burst is read once more from the same address. The block writes every
P and Q pair of the bad burst into the context as it arrives, and sends the
second AR only after the eighth beat. The repeat then rewrites all four
pairs, so the context holds the repeat's data. If the repeat is bad too,
the stripe becomes errored. Each bad burst counts once in
``AXI_ERROR_COUNT`` and the refill once in ``REFILL_COUNT``. A refill
therefore issues one or two read bursts, never more, and at most one read
burst is open at a time. The fragment stream waits through both bursts.

Software may change ``SPILL_BASE`` only while every slot is idle. That is
the case before the first setting of ``CTRL.ENABLE`` after ``rst_n``, and
again once software has stopped sending fragments and every stripe that it
started has retired, which it sees when ``HCPL_COUNT`` plus
``ERRORED_COUNT`` equals the number of stripes started since ``rst_n``. The
block does not keep the base at which a stripe was spilled. A change while a
stripe is spilled makes its refill read another area, and if that read is
answered with OKAY the stripe loads wrong parity and sends wrong P and Q
without any error. Waiting for no spill or refill to be running is not
enough, and software cannot see that state anyway.

Both bursts of a refill read one address. The block takes it from
``SPILL_BASE`` when it has read the stripe-table row of the refill, before
the first AR. A ``SPILL_BASE`` write that lands before that point moves both
bursts, and one that lands after it moves neither. The exact cycle is given
in the specification (Refill engine).

A core reset ends a refill at any point, in its repeat as well. The next
refill after the reset starts afresh, and a bad burst in it is again read
once more.

A release 1.2 part does not repeat the read. Its first bad burst makes the
stripe errored.

Stream throughput
-----------------

With ready outputs and a target that completes promptly, the fragment stream
runs at one beat per cycle (230.6 Gb/s at 1.110 ns) for K from 4 to 12. The
218 Gb/s stream of the 200G port then takes 94.5% of the cycles, and the
spare 5.5% drains the backlog that a stop leaves (the specification, Line
rate). For K of 1 to 3 the stripe table limits the stream to 4K/(2K+6) of
line rate in the steady state: 50% at K = 1 and 80% at K = 2. The window over
which that rate is measured is defined in the specification (Port budget). A
refill stops the stream for its read burst, or for both bursts when the read
is repeated. The length of the stop is derived in the specification (Refill
engine).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A completion and the seal of the same stripe in the same or adjacent
       cycles
     - Both updates reach the stripe table. The later one is merged into the
       earlier one's write.
   * - A fragment hits a stripe whose spill is in progress
     - The spill is cancelled. Its AXI4 burst still completes, but the
       context stays on chip and the slot stays on chip. A hit and a good
       write response in the same cycle count as a hit. An error response to
       a cancelled spill's burst is counted in ``AXI_ERROR_COUNT``, but the
       write is not repeated and the stripe does not become errored.
   * - A fragment of a stripe is still in the pipeline when a spill would
       pick it
     - The stripe is not picked, and a spill already started on it is
       cancelled.
   * - A fragment of a stripe whose spill write is still open
     - Is a hit on an on-chip stripe, because the slot becomes spilled only
       with the write response. No refill can start for it.
   * - Two tags of one fragment in one command-map bank
     - The command-map writes of one fragment go in different cycles.
   * - A completion for a tag that was freed by a reset
     - Dropped and counted, provided it arrives before ``CTRL.ENABLE`` is
       set again.
   * - A bad fragment of a sealed stripe and that stripe's retirement
     - Order free. If the retirement is first, the fragment is only
       counted.
   * - A set and a clear of an ERROR_SLOT bit in the same cycle
     - The bit stays set.
   * - An APB access and ``rst_n``
     - While the bridge sees the core reset the access ends at once with
       ``apb_pslverr``. An access in flight when ``rst_n`` falls also ends
       with ``apb_pslverr``, and its write may or may not have taken effect.
       An access that the core had already answered ends with that answer
       instead, when the ``pclk`` edge that ends it comes before the first
       ``clk`` edge after ``rst_n`` falls.
   * - A coefficient or WIDTH write while stripes are open
     - Applies to fragments (for WIDTH, stripes) whose beat 0 is accepted
       after the write completes. A fragment accepted before the write but
       still held inside the block may use either value, so software
       changes these registers while the stream is idle.
