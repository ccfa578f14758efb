Protocol models
===============

Two Murphi models check the parts of ``wcc`` where requests meet on one
stripe: the context protocol (who holds a stripe's parity, on chip or in the
spill area) and the stripe-table merge pipeline (how completions, seals,
spills and refills update one row). Both were written from the specification
(Units and pipeline) and the interface document (Stripe life, Spill and
refill, Where requests meet). They run with ``make model`` and are kept out of
CI.

Every model is generated with ``rumur``, compiled with ``cc -O2 -mcx16`` and
run with 4 threads. A run fails when the verifier reports an error, crashes
or passes the five-minute limit.

Context model
-------------

``model/context.m`` is a message-level model. Each rule is one event that the
RTL can take in a cycle, and any order of events is explored. It contains:

* the fragment pipeline, as an I0 lookup on beat 0, the I1 step that takes
  tags, opens a stripe and classifies the fragment, and the I3 last parity
  write that folds the fragment in or seals the stripe;
* the slot states (idle, on chip, spilled, sealed) and the contexts, each
  with its arrival bitmap, error status and parity;
* the spill engine (victim choice, one AXI4 write with OKAY or an error
  response, one retry, release, cancel on a hit) and the refill engine
  (LOAD, one AXI4 read with a good or bad response);
* the command map with its tracked bit, the target completions, and the
  stripe table as a row per slot that takes SEAL and ERROR requests in order
  from ingress;
* the core reset, the stale completions that it leaves at the targets, and
  ``CTRL.ENABLE``.

Parity is kept abstractly as the set of fragment indexes folded into it, so
a context, a spill area and a P and Q pair can be compared with the set of
fragments that have arrived. The victim is chosen freely among the contexts
that may be spilled, which covers the errored-first and round-robin order
of the RTL. With two contexts the spill engine may start whenever no
context is free. Idle fields are undefined so that unused contexts, tags
and rows collapse to one state.

The model checks:

* ownership: an on-chip stripe has exactly one live context, no two contexts
  hold one slot, and a spilled or sealed stripe has none;
* data: a clean on-chip stripe's parity set plus its fragments in flight
  equals its arrival bitmap, a clean spilled stripe's spill area equals its
  saved bitmap, and P and Q leave only with every data fragment folded in;
* messages: a SEAL, LOAD, B or R response, or a completion that arrives
  where the state does not expect it, is an error;
* order: a context is released only by a write response that was not
  cancelled, a refill never starts while the stripe's spill write is open,
  a row retires only with no tracked command of its slot outstanding, and a
  completion from before a reset never reaches a live command;
* progress: from every reachable state the block can drain to all slots
  idle, all tags free and both engines idle (a ``liveness`` property), and
  no state is without an enabled rule.

Refill read repeat
------------------

Release 1.3's context model is ``model/context.m`` with ``eco/model.patch``
applied, which ``make model`` does on a copy under ``build/murphi/eco/``.
Release 1.2's file stays as it is, so its runs below are unchanged. The
patch replaces the single R step of a refill with one step per P and Q
pair, each with a good or bad response. After the last pair of a bad burst
the engine sends the repeat, and the repeat's pairs overwrite the first
burst's. Only a bad repeat makes the stripe errored. The repeat flag is a
variable of its own, outside the refill record, so ``rst_n`` keeps its
value while it clears the engine. Every LOAD clears the flag before it is
read, so an idle flag is left undefined like any other idle field. A read of
an undefined value fails a run, so this also checks that no idle value of
the flag is ever used.

On top of the checks above, the patched model checks that:

* a refill never reads a third burst;
* the stripe is errored by a refill only after two bad bursts, and a
  refill after a core reset in mid-repeat is still repeated;
* a clean refilled context holds the final burst's data in every pair, so
  no pair of a repeated burst survives;
* the flag is set exactly while the repeat is open;
* neither the refilling context nor its slot is ever a spill victim while
  the refill runs, and the context's stripe stays in place through both
  bursts.

With ``REPEAT_READ`` set to ``false`` and one pair per burst (``NPAIR`` =
1), the patched model reaches exactly the 2,002,507 states of the
``context`` run, so the patch adds nothing outside the refill.

Merge model
-----------

``model/merge.m`` is cycle-based. One rule is one ``clk`` edge, with the
inputs of that cycle (an ingress action, a target completion and its status,
and the arbiter's choice) as rule parameters. All registers are updated
together from their values at the start of the cycle. It contains:

* the single-port stripe table, read in one cycle and written in the next,
  with issued, completed and error bitmaps, the saved arrival bitmap, and
  the sealed, spilled and errored bits;
* the command map in two single-port banks with a read latency of one
  cycle, and the queue that writes the P and Q entries of a final fragment
  in the two following cycles;
* the completion input register, the command-map read stage and the ingress
  request register (SEAL, SAVE, LOAD, ERROR);
* the one-cycle merge, in which a request of the same slot that is waiting
  in either register when an update is written is applied to that write;
* the retire decision in the same write, and the LOAD answer to the refill
  engine.

The surroundings are a ghost per slot: the stripe as the ingress sees it, the
commands issued for it, the completions accepted at ``tcpl`` and whether a
host completion was sent. The model checks that a row retires only after its
seal and after every issued command was accepted, that a clean stripe sends
exactly one host completion and an errored stripe none, that a LOAD returns
the bitmap of the SAVE before it, and that once nothing is in flight for a
slot its row holds every accepted completion and a finished stripe has
retired (so no update was lost).

Sizes and results
-----------------

The runs below are those of ``make model``. The state counts are exact and
repeat from run to run. Run times are from a host with other jobs running.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``context``
     - 2 contexts, 2 slots, K = 2, 3 tags, 1 fragment in flight
     - 2,002,507
     - 130 s
     - no error, drains from every state
   * - ``context_flight``
     - 1 context, 1 slot, K = 2, 3 tags, 2 fragments in flight
     - 88,048
     - 3 s
     - no error, drains from every state
   * - ``context_reset``
     - as ``context``, with ``rst_n`` and ``CTRL.ENABLE``
     - 2,002,511
     - 46 s
     - no error
   * - ``merge``
     - 1 slot, K = 2, 4 tags
     - 66,122
     - 4 s
     - no error
   * - ``merge_slots``
     - 2 slots, K = 1, 3 tags
     - 15,821
     - 1 s
     - no error
   * - ``context_repeat``
     - as ``context``, release 1.3, four pairs per burst
     - 2,207,101
     - 138 s
     - no error, drains from every state
   * - ``context_repeat_flight``
     - as ``context_flight``, release 1.3
     - 89,452
     - 4 s
     - no error, drains from every state
   * - ``context_repeat_reset``
     - as ``context_reset``, release 1.3
     - 2,207,105
     - 47 s
     - no error

The rules fired in the release 1.3 runs are 25,530,228 (``context_repeat``),
964,301 (``context_repeat_flight``) and 27,737,340
(``context_repeat_reset``).

Three tags are the fewest with which a final fragment can issue, so tag
exhaustion and the I1 stall on tags take part in every context run. The
``context_reset`` run has no drain check, because a reset is always enabled
and makes any state drain.

Decisions the models confirm
----------------------------

Each decision below is a constant in the model. With the constant set to
``false`` the model finds the counterexample listed under Cases for the
testbench, and with the design's setting every run above passes.

.. list-table::
   :header-rows: 1

   * - Decision
     - Constant
     - Without it
   * - A context is busy from the I0 lookup of a fragment to its last parity
       write and is never a victim while busy
     - ``BUSY_FROM_LOOKUP``
     - A spill releases the context between I0 and I1, and the fragment
       writes parity into a free context (case 1)
   * - A hit on the victim cancels its spill, and a hit and OKAY in one
       cycle count as a hit
     - ``CANCEL_ON_HIT``
     - Same loss as case 1
   * - A fragment waiting at I1 sees the seal of its stripe by an older
       final fragment
     - ``SEAL_TO_I1``
     - The waiting fragment marks a context that is already free, and its
       error mark is lost (case 2)
   * - Bad fragments get an untracked command-map entry
     - ``UNTRACKED_BAD``
     - A duplicate's completion sets the completed bit of the good
       fragment, and the stripe can retire with that command open (case 3)
   * - ERROR applies only while the row is sealed
     - ``ERROR_ONLY_SEALED`` (both models)
     - A mark that arrives after the retire lands on the next stripe of
       the slot, which then drops P and Q from its issued bits and retires
       with them open (case 4)
   * - New fragments wait for ``CTRL.ENABLE`` after a reset
     - ``WAIT_FOR_ENABLE``
     - A completion from before the reset updates a new command with the
       same tag (case 5)
   * - ERROR_SLOT bits are sticky and a set wins over a clear
     - ``SET_WINS``
     - An errored retire is lost from ERROR_SLOT (case 6)
   * - The same-stripe merge
     - ``MERGE``
     - No error. Without the merge every update waits for its own read and
       write, so the merge is needed only for the port rate
   * - The repeat's AR waits for the last pair of the bad burst
     - ``REPEAT_AFTER_LAST_PAIR`` (release 1.3)
     - The rest of the first burst is written as the repeat's first pairs,
       and a clean context keeps data of the bad burst (case 7)
   * - The repeat sets the flag
     - ``REPEAT_FLAG_SET`` (release 1.3)
     - A third burst is read for one refill, and with a slave that keeps
       failing the stream never resumes (case 8)
   * - The flag is cleared when a refill starts (the RTL clears it while
       it waits for the stripe-table row), not when it ends
     - ``CLEAR_AT_START`` (release 1.3)
     - After a core reset in mid-repeat the next refill with one bad burst
       makes its stripe errored without a repeat (case 9)

The three release 1.3 counterexamples were found at one context and one slot
in under a second each. ``CLEAR_AT_START`` was run with ``rst_n`` enabled and
without the drain property, as in ``context_reset``.

Errored stripes are spilled without an AXI4 write and refilled without a
read. The model asserts that no write or read is ever issued for an errored
stripe and that a released errored stripe has no spill data to protect. No
counterexample depends on it, but a stripe whose spill failed twice would
otherwise need a third write to free its context.

Decided while writing the models
--------------------------------

These points were not settled in the specification and are now part of it.

* The I1 register keeps the context found at I0. It re-reads only the seal
  of its own context: when the I3 write of an older final fragment frees
  the context that the fragment at I1 looked up, the fragment at I1 is
  handled as a fragment of a sealed stripe and sends ERROR to the stripe
  table. Without this, case 2.
* Whether a final fragment sends P and Q, and takes their tags, is decided at
  I1 from the context's error status. An error mark that lands between
  that I1 and the seal still reaches the row through the errored bit of the
  SEAL request, so the stripe retires errored even though its P and Q were
  sent.
* SEAL and ERROR requests from ingress reach the stripe table in the order
  in which their fragments passed I1. An ERROR can therefore never land on
  a later stripe of the same slot.
* The ingress sees a slot as sealed up to and including the cycle of the
  retiring write. An ERROR issued in that cycle reaches an idle row and is
  dropped, and the fragment is only counted.
* In a command-map bank, the ingress write wins over the completion read in
  the same cycle, and the completion waits in its input register with
  ``tcpl_ready`` low. The banks are single-port, so one of the two must wait,
  and only the completion side can.
* Within a merged write the open update is applied first, then a waiting
  completion, then a waiting ingress request, and the retire decision is
  taken on the result. A LOAD merged into the write of a SAVE returns the
  saved bitmap.
* The repeat of a bad refill burst is sent only after the burst's last
  pair is written, because the rest of the burst still arrives after a bad
  beat. Without this, case 7.
* The merge is not needed for correctness. The models pass with it turned
  off, so an RTL bug in the merge shows as a lost port cycle or a wrong
  merged value, never as an allowed outcome.

Cases for the testbench
-----------------------

Each case is a counterexample that a model found with one decision turned
off. The testbench must run the sequence and check the outcome that the
design gives.

1. Spill against a lookup. Slot 0 opens with fragment 0 in the only free
   context. The spill engine picks that context and its write is sent. A
   duplicate fragment 0 of slot 0 does its I0 lookup, and the write response
   returns OKAY in the same cycle or the next. Expected: the spill is
   cancelled, the slot stays on chip, the fragment is counted as bad and
   marks the stripe errored, and no parity is written to a free context.
2. Seal while a younger fragment waits at I1. With one free context, slot 0
   gets fragment 1, a duplicate fragment 1 (bad, so the stripe is errored),
   then fragment 0, which is final. The next fragment, a second fragment 0
   of slot 0, does its I0 lookup while the final is in I2 and waits at I1
   with no free tag. The final's I3 write seals the slot and frees the
   context, then a failed completion frees a tag. Expected: the waiting
   fragment is a fragment of a sealed stripe, it sends ERROR to the row and
   is counted, and no context status changes.
3. Duplicate completes first. Slot 1 gets fragment 0, then a duplicate
   fragment 0. The duplicate's completion returns before the original's,
   both with an error status. Expected: the duplicate's completion only frees
   its tag, the original's completion sets the completed bit, and the stripe
   retires only after every tracked command.
4. ERROR in the retire cycle. Slot 0 gets fragments 0 and 1 and is sealed
   with P and Q. A bad fragment of slot 0 is accepted in the cycle in which
   the last of the four completions is written and the row retires. Slot 0
   then gets a new stripe, fragments 0 and 1, and its completions return.
   Expected: the first stripe retires (errored only if a completion failed),
   the bad fragment is only counted, and the second stripe issues P and Q
   and retires only after all four completions.
5. Stale completion after a reset. Slot 1 gets fragment 0 with tag t, and
   ``rst_n`` is pulsed before its completion. The completion with tag t
   arrives after the init sweep and before ``CTRL.ENABLE`` is set. Expected:
   it is dropped and counted in UNKNOWN_TAG_COUNT, no fragment is accepted
   until ``CTRL.ENABLE`` is set, and a fragment accepted afterwards that gets
   tag t is not completed by the old completion.
6. ERROR_SLOT set and clear together. Slot 1 gets fragment 0, a fragment
   with index 2 (at or above K = 2, so the stripe is errored) and fragment 1,
   and is sealed without P and Q. Software writes 1 to the slot's ERROR_SLOT
   bit (left over from an earlier stripe) in the same cycle as the last
   completion retires the stripe. Expected: the bit stays set and
   ERRORED_COUNT counts the stripe.

7. Repeat sent at the bad beat (release 1.3). Slot 0 gets fragment 1 and
   is spilled with a good write. Fragment 0 of slot 0 starts a refill, and
   the first pair of the read has a bad response. Expected: the repeat's AR
   comes only after the eighth beat of the first burst, and once the repeat
   is good the stripe's P and Q match the fragments.
8. Every burst bad (release 1.3). Slot 0 gets fragment 1 and is spilled.
   Fragment 2 of slot 0 (at or above K, so a bad fragment) starts a refill,
   and the last two pairs of the first burst and every pair of the repeat
   have bad responses. Expected:
   exactly two read bursts, then the stripe is errored, the stream goes
   on, and ``AXI_ERROR_COUNT`` grows by 2 and ``REFILL_COUNT`` by 1.
9. Core reset in mid-repeat (release 1.3). Slot 0 gets fragment 0 and is
   spilled. A second fragment 0 starts a refill whose first burst is bad,
   so the repeat is sent.
   ``rst_n`` is pulsed before the repeat ends and ``CTRL.ENABLE`` is set
   again. Slot 0 gets fragment 0, is spilled again, and fragment 0 starts a
   refill whose first burst is bad. Expected: that refill is repeated, and
   with a good repeat the stripe is not errored.

The testbench runs case 1 in the ``spill`` run, case 5 in the ``resets``
run, and cases 2, 3, 4 and 6 in the ``errors`` run, each as a sweep of the
colliding event (Verification, Directed hazard cases). Cases 7 to 9 belong
to the release 1.3 testbench.

What the models leave out
-------------------------

* Beats and cycle counts in the context model. A fragment is one lookup, one
  I1 step and one last parity write, so the beat-level bank alternation of
  the parity store and the reads in free cycles of the spill engine are not
  modelled. The I1 stall for output FIFO room is not modelled.
* The stripe table in the context model takes SAVE, LOAD and completions
  at once and SEAL and ERROR through a two-entry queue. The queue never
  fills, which stands for a table that keeps up with the line. The merge
  model checks the cycle-level behaviour behind these updates.
* Sizes. The context model does not reach three slots with two contexts and
  two fragments in flight. Its two runs split that case: two contexts and
  two slots with one fragment in flight, and one context and one slot with
  two fragments in flight. Runs at two contexts and three slots (four or five
  tags), and at two contexts and two slots with two fragments in flight,
  passed nine million states without an error and were cut at five minutes.
  The merge model does not reach two slots at K = 2, which passed 3.6
  million states without an error and was cut at five minutes. Its runs split that
  case into one slot at K = 2 (SAVE and LOAD included) and two slots at
  K = 1 (no spill, because a one-fragment stripe is never partial).
* The victim policy (errored first, then in turn) and the two-free-contexts
  target are replaced by a free choice among the allowed victims, which
  covers them.
* A target that answers a spill write with an error forever is not a
  separate case. The drain property lets the slave answer OKAY at some
  point.
* The GF(2^8) arithmetic, the coefficient table, the APB bridge and its
  clock crossing, the host completion FIFO and its back-pressure, and the
  counters, apart from the ERROR_SLOT set and clear.
* Bad fragments in the merge model send ERROR only for sealed stripes, and
  their tags are left out, because their completions never reach the
  stripe table.
* In the release 1.3 model, the beats within a pair, the position of the
  bad beat, the read address and the cycle that samples ``SPILL_BASE``, the
  ``AXI_ERROR_COUNT`` pulses and their merge with the spill engine's, and the
  length of the stop. A bad pair stands for a burst with a bad beat
  anywhere. The clock of the flag, its scan chain and ``presetn`` are not
  in the model. A flag on a gated leaf shows only as a flag that is never
  set (``REPEAT_FLAG_SET``).
