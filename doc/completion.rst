Completion side
===============

The completion side turns target completions into host completions. Every
fragment and parity segment that leaves the block carries a 9-bit command
tag. When the target returns a completion for that tag, we look up which
stripe slot and fragment the tag belongs to, free the tag, and record the
completion in the slot's row of the stripe table. Once a stripe is sealed and
every fragment it issued has completed, the row retires, and we either send
one host completion or report a slot error. The units are ``tag_alloc`` (the
tags), ``cpl_merge`` (command map, stripe table, host completions) and, on
the configuration side, ``apb_bridge`` and ``regs``.

The external behaviour is given in the Interface document. This document
describes how the units produce it.

Completion pipeline
-------------------

A completion passes through the stages below. Edge numbers count from the
``clk`` edge at which ``tcpl_valid`` and ``tcpl_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Ends at edge
     - Work
   * - accept
     - 0
     - The tag and one bit for a nonzero status go into a two-entry buffer
       at the pins. ``tcpl_ready`` is a register, so the buffer needs its
       second entry for a completion that arrives in the cycle after it
       fills.
   * - check
     - 1
     - The buffer head's tag goes to ``tag_alloc`` as ``check_tag``. A tag
       that is not in use is dropped and counted (``count_unknown_tag``)
       without any read. Otherwise the command map bank ``tag[8]`` is read
       at row ``tag[7:0]``, and the tag is released (``release_valid`` is
       registered, so ``tag_alloc`` clears it one edge later).
   * - lookup
     - 2
     - The map entry arrives. An untracked entry ends here. A tracked one
       becomes a pending stripe update (slot, fragment, failed).
   * - row read
     - 3
     - The arbiter grants the stripe table port to the pending queue or to
       the table request buffer, and the row is read.
   * - row write
     - 4
     - The row is updated, with any merged update, and written back. A
       retiring row is written as zero, and the host completion or slot
       error is decided in the same cycle.
   * - host
     - 5
     - ``hcpl_valid`` is high from the host queue's output register. The
       earliest handshake is at edge 5.

With no contention a completion therefore reaches ``hcpl_valid`` after four
edges and can be taken at the fifth, against the specification's limit of
six cycles.

A read of the command map waits while the core writes the same bank in that
cycle (``map_write_valid``), because the write has priority. It also waits
until the pending queue is sure to have room for its result. The queue has
four entries, and the check counts the queue and the read in flight from
registers only, so it never depends on the arbiter of the same cycle.

A tag released in the previous cycle still reads as in use for that one
cycle, because ``tag_alloc`` clears it at the next edge. We compare the head
tag with ``release_tag`` so that a repeated completion of the same tag is
dropped as unknown rather than looked up twice.

Command map
-----------

Two 256 x 32 banks (``u_map_bank0`` for ``tag[8]`` = 0, ``u_map_bank1`` for
``tag[8]`` = 1) hold one entry per tag. The core writes an entry when it takes
the tag, at most one write per cycle. Entries are never cleared. The in-use
vector in ``tag_alloc`` decides whether an entry is current, so the map needs
no sweep.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - slot
     - Stripe slot of the fragment.
   * - 11:8
     - fragment
     - 0 to 11 for data, 12 for P, 13 for Q.
   * - 12
     - tracked
     - Set only for a good fragment (the first arrival of an index below K
       on a stripe it may update) and for parity. A completion of an
       untracked tag only frees the tag.
   * - 31:13
     - reserved
     - Written as zero.

Stripe table
------------

One 256 x 64 macro (``u_stripe_ram``) holds one row per slot.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - issued
     - Fragments sent for the stripe, set by the seal: data bits 0 to K-1,
       and bits 12 (P) and 13 (Q) unless the stripe was errored at the seal.
   * - 27:14
     - completed
     - Fragments whose completion has arrived.
   * - 41:28
     - error
     - Fragments whose completion had a nonzero status.
   * - 53:42
     - arrived
     - Arrival bitmap of a spilled stripe, stored by SAVE.
   * - 57:54
     - width
     - K, stored by SAVE and by SEAL.
   * - 58
     - sealed
     - The stripe has finished and its issued bits are final.
   * - 59
     - spilled
     - Set by SAVE, cleared by LOAD.
   * - 60
     - errored
     - The stripe was marked errored.
   * - 63:61
     - reserved
     - Written as zero.

Requests from the core arrive on the ``table_request_*`` port into a
two-entry buffer with a registered ready.

.. list-table::
   :header-rows: 1

   * - Op
     - Code
     - Effect on the row
   * - SEAL
     - 0
     - Sets ``issued``, stores ``width``, sets ``sealed`` and ORs in
       ``errored``.
   * - SAVE
     - 1
     - Stores ``arrived`` and ``width``, ORs in ``errored`` and sets
       ``spilled``.
   * - LOAD
     - 2
     - Clears ``spilled`` and returns ``arrived``, ``width`` and ``errored``
       on ``table_response_*``, valid in the cycle after the row write.
       Responses come in request order.
   * - ERROR
     - 3
     - Sets ``errored`` only if the row is sealed. Against an idle or
       reused row it does nothing, so an error mark that loses the race
       with the retirement is dropped.

A completion sets its bit in ``completed``, and also in ``error`` when its
status was nonzero.

Merge rule
----------

The port does one update every two cycles: the row is read in one cycle and
written in the next, and the port is busy for both. While a row is open for
its write, the arbiter does not grant a new read. Instead, the head of the
pending queue and the head of the table buffer are compared with the open
slot, and a head of the same slot is folded into the write that is about to
happen. This is the one-cycle merge. The slot compares are made one cycle
early, in the read cycle, against the heads that the write cycle will see,
and held in registers, so the write cycle only selects. Two completions can merge into one
write, and a completion and a table request can, but only one table request
goes into a write. A second table request for the same slot waits and reads
the row after the write, which returns the written data, so nothing is lost
either way.

For example, the final fragment of slot 9 is evicted and the completion of
its P segment arrives in the same cycle. The arbiter grants the SEAL (the
arbiter alternates between the two sources), reads row 9, and in the write
cycle finds the completion for slot 9 at the head of the pending queue. The
written row has the new ``issued`` bits and the P bit in ``completed``. If
that completion was the last outstanding one, the row retires in this same
write.

Retirement
----------

A row retires in a write cycle where, after all merged updates, ``sealed`` is
set and ``completed`` equals ``issued``. The write stores zero, so the slot is
clean for its next stripe. ``retire_valid`` and ``retire_slot`` are
registered at the write edge as a one-cycle pulse, and the core treats the
slot as idle from the cycle after it.

.. list-table::
   :header-rows: 1

   * - Row at retirement
     - Result
   * - ``error`` all zero and ``errored`` clear
     - Host completion queued, counted when sent (``count_host_completion``).
   * - Any ``error`` bit, or ``errored`` set
     - ``slot_error_valid`` with the slot, and ``count_errored``. No host
       completion.

Retirement gates all 64 bits of the write data, so it is the longest path of
the write cycle. We work it out for every outcome of the merge decisions in
parallel (with or without a merged completion, sealed already, sealed by the
open request, sealed by a merged request) and select the result last.

Port budget
-----------

Each stripe with K data fragments needs K + 3 updates in the steady state:
K data completions, the P and Q completions, and its SEAL. Retirement costs
nothing extra because it happens in the write of the last update. With two
port cycles per update a stripe costs 2K + 6 port cycles. The fragment stream
delivers one fragment every four cycles, so a stripe occupies 4K cycles of
the line, and the port keeps up when 2K + 6 is at most 4K.

.. list-table::
   :header-rows: 1

   * - K
     - Port cycles
     - Line cycles
     - Steady-state rate
   * - 1
     - 8
     - 4
     - 50%
   * - 2
     - 10
     - 8
     - 80%
   * - 3
     - 12
     - 12
     - 100%, with no margin
   * - 4
     - 14
     - 16
     - 100%
   * - 12
     - 30
     - 48
     - 100%

Merges only lower the cost, so the budget does not count them. A spill adds a
SAVE and its refill a LOAD, two more updates for each spill. The arbiter
alternates between the pending queue and the table buffer whenever both wait,
so neither side can starve the other.

Host completion queue
---------------------

Host completions wait in a four-entry queue behind the ``hcpl_valid`` and
``hcpl_data`` output register. ``hcpl_ready`` drives only the output
register's load enable, the queue's read pointer and the sequence count, to
keep it inside the port budget. The arbiter grants a row read only while the
queue has a free entry, so a full queue stops the stripe table, then the
pending queue, then the command map reads, and finally ``tcpl_ready``.

.. list-table::
   :header-rows: 1

   * - ``hcpl_data`` bits
     - Field
   * - 7:0
     - Slot.
   * - 11:8
     - K from the row's ``width``.
   * - 31:12
     - Sequence number, the count of host completions handed over since
       reset, modulo 2^20.

Init sweep
----------

After reset the port writes zero to rows 0 to 255, one per cycle, and
``init_done`` rises with the last write. Counting the two stages of the reset
synchronizer, that is 258 ``clk`` cycles after ``rst_n`` rises. Until then
``tcpl_ready`` and ``table_request_ready`` stay low.

Tag allocator
-------------

``tag_alloc`` keeps a 512-bit in-use vector, cleared by reset. A search tree
finds the lowest, second-lowest and highest free tags and a count of free
tags saturated at three. It runs in two registered stages: the first reduces
each group of 32 tags, the second the 16 groups. The three picks are
``data_tag``, ``p_tag`` and ``q_tag``, and they are distinct whenever
``three_free`` is high. A take sets the taken bits at once and makes both
stages stale, so ``one_free`` and ``three_free`` are low for the next two
cycles and return in the third when tags are free. A release lowers a bit at
the next edge and reaches the flags two edges later. ``check_in_use`` is read
straight from the vector.

APB handshake
-------------

``apb_bridge`` carries each APB access to the core clock with a four-phase
handshake. The request level and the held address, write data and direction
are ``pclk`` registers. The acknowledge level and the held read data and
error are ``clk`` registers. Only the two levels go through two-stage
synchronizers. The held fields are sampled by the other side only after its
synchronized level has risen, when they have been stable for at least two
cycles of the sampling clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Side
     - Action
   * - 1
     - ``pclk``
     - In the setup cycle (or later, once the acknowledge is low), latch
       the access and raise the request.
   * - 2
     - ``clk``
     - On the synchronized rise, if the request was seen low since reset,
       pulse ``request_valid`` with the held fields.
   * - 3
     - ``clk``
     - On ``response_valid``, hold the read data and error and raise the
       acknowledge.
   * - 4
     - ``pclk``
     - On the synchronized acknowledge, end the access with
       ``apb_pready`` and the held data and error, and drop the request.
   * - 5
     - ``clk``
     - On the synchronized fall of the request, drop the acknowledge.

With the two clocks at their nominal rates, an access takes five ``pclk``
cycles from its setup cycle to the cycle with ``apb_pready``, inclusive. An
access whose setup cycle directly follows the previous access's cycle with
``apb_pready`` waits for the acknowledge to fall and takes six.

``core_reset_pclk`` is ``rst_n`` through the reset synchronizer on ``pclk``
and then ``reset_data_sync``. The reset synchronizer's output rises at any
point of a ``pclk`` cycle, and the bridge reads the core reset as data in
``request``, ``apb_pready`` and ``apb_pslverr``, which it does not reset.
Read directly, one edge could give ``apb_pready`` the abort and ``request``
the start, and leave a request high with no access open.
``reset_data_sync`` ANDs the synchronizer's output with a flop that samples
it, so the assertion reaches the bridge one edge later from that flop, and
every bridge flop sees it on the same edge. The release comes on a ``pclk``
edge and passes at once, so the bridge leaves the reset when it did
before. While
``core_reset_pclk`` is high, an open access ends at the next edge with
``apb_pslverr``, and the request is dropped. An access that starts during
the core reset therefore ends in its first access cycle.

The bridge acts on the reset at the second or third ``pclk`` edge after
``rst_n`` falls, while the core side is reset at its next ``clk`` edge. An acknowledge that
is already in the ``pclk`` synchronizer can therefore still end the access
in that time. The core reset sets ``acknowledge_error`` at the first ``clk``
edge after the fall and leaves ``acknowledge_rdata`` as it was, so such an
access ends with ``apb_pslverr``, or with the core's answer when the ``pclk``
edge that ends it comes before that ``clk`` edge. The core side ignores a request that is
already high when it leaves reset until it has seen it low, so a request left
from before the reset never becomes a register access. A reset of the APB
side alone drops the request and the output registers. Any access that the
core side has already taken completes inside the core, and its acknowledge
falls once the dropped request reaches it. The next access on ``pclk`` waits
for the acknowledge to be low, so the two sides cannot pair an old
acknowledge with a new request.

Registers
---------

``regs`` decodes all twelve address bits, so an address that is not in the
register map of the Interface document, unaligned ones included, answers with
``response_error`` and the access ends with ``apb_pslverr``. A write to a
read-only register is ignored without an error. Every request is answered one
cycle later.

The configuration words (CTRL, SPILL_BASE_LO, SPILL_BASE_HI, COEF0 to COEF2)
are clocked through one ``clock_gate`` each. The gate opens for a write to its
word and during reset, so the synchronous reset still loads the reset values.
Its test enable is ``scan_en``, which keeps the flops clocked for scan shift.
The registers behind the gates load the write data without a further enable,
except WIDTH, which keeps its value for a write of 0 or above 12.

The seven event counters and the slot error bits run on the free clock. The
event pulses and the slot error are registered once at the boundary of
``regs``, so a counter or ERROR_SLOT bit changes two edges after the pulse
leaves its unit. An ERROR_SLOT bit is cleared by a write of 1 and set by a
slot error, and when both meet in one cycle the bit ends up set.
