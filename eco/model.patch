--- a/model/context.m
+++ b/model/context.m
@@ -7,6 +7,7 @@
   K : 2;
   DEPTH : 2;
   NFLIGHT : 1;
+  NPAIR : 4;
 
   -- design decisions, each can be turned off to replay its counterexample
   BUSY_FROM_LOOKUP : true;
@@ -16,6 +17,10 @@
   ERROR_ONLY_SEALED : true;
   WAIT_FOR_ENABLE : true;
   SET_WINS : true;
+  REPEAT_READ : true;
+  REPEAT_AFTER_LAST_PAIR : true;
+  REPEAT_FLAG_SET : true;
+  CLEAR_AT_START : true;
 
   -- set by model.mk for the run with resets
   RESET_RUN : false;
@@ -34,6 +39,8 @@
   TagState : enum {Unused, Pipe, Sent};
   Stage : enum {Looked, Passed};
   Kind : enum {SealRequest, ErrorRequest};
+  Pair : 0..NPAIR-1;
+  Burst : 1..3;
 
   Context : record
     state : CtxState;
@@ -98,6 +105,11 @@
     busy : boolean;
     ctx : Ctx;
     slot : Slot;
+    burst : Burst;
+    pairs : 0..NPAIR;
+    bad : boolean;
+    late : 0..NPAIR;
+    written : array[Pair] of Burst;
   end;
 
 var
@@ -115,6 +127,9 @@
   enabled : boolean;
   stale : array[Tag] of boolean;
 
+  -- read_repeat, which has no reset term
+  repeat : boolean;
+
 
   -- ghost: a cause exists for an error, a bad fragment reached the stripe
   tainted : array[Slot] of boolean;
@@ -557,6 +572,24 @@
 
 -- refill engine
 
+-- An idle flag is never read when every LOAD clears it, so it is undefined
+-- like any idle field, and a read of it would fail the run.
+procedure IdleFlag();
+begin
+  if CLEAR_AT_START then
+    undefine repeat;
+  else
+    repeat := false;
+  end;
+end;
+
+procedure EndRefill();
+begin
+  undefine refill;
+  refill.busy := false;
+  IdleFlag();
+end;
+
 procedure Refilled(c : Ctx; s : Slot);
 begin
   area[s].valid := false;
@@ -588,9 +621,11 @@
     ctx[c].slot := s;
     ctx[c].arrived := row[s].arrived;
     ctx[c].errored := row[s].errored;
+    if CLEAR_AT_START then repeat := false; end;
     if row[s].errored then
       -- no read for an errored stripe
       Refilled(c, s);
+      IdleFlag();
     else
       if spill.busy then
         assert spill.slot != s "refill issued while the spill write is open";
@@ -598,30 +633,70 @@
       refill.busy := true;
       refill.ctx := c;
       refill.slot := s;
+      refill.burst := 1;
+      refill.pairs := 0;
+      refill.bad := false;
+      refill.late := 0;
     end;
   end;
 end;
 
+-- one P and Q pair of the open read burst, bad if either of its beats is
 ruleset good : boolean do
-  rule "AXI4 R"
-    refill.busy
+  rule "AXI4 R pair"
+    refill.busy & refill.pairs < NPAIR
   ==>
-  var c : Ctx; s : Slot;
+  var c : Ctx; s : Slot; p : Pair;
   begin
     c := refill.ctx;
     s := refill.slot;
     assert !ctx[c].errored "read issued for an errored stripe";
-    if good then
-      assert area[s].valid "refill read of a spill area never written";
-      ctx[c].parity := area[s].parity;
+    assert ctx[c].state = Loading & ctx[c].slot = s "refill pair written to a context that lost its stripe";
+    p := refill.pairs;
+    refill.pairs := refill.pairs + 1;
+    if refill.late > 0 then
+      -- the rest of a burst that was repeated before its end
+      refill.written[p] := refill.burst - 1;
+      refill.late := refill.late - 1;
     else
-      ctx[c].errored := true;
-      tainted[s] := true;
-      undefine ctx[c].parity;
+      refill.written[p] := refill.burst;
+      if !good then refill.bad := true; end;
+    end;
+
+    if refill.bad & REPEAT_READ & !repeat & !REPEAT_AFTER_LAST_PAIR & refill.pairs < NPAIR then
+      assert refill.burst < 2 "a third read burst for one refill";
+      refill.late := NPAIR - refill.pairs;
+      refill.burst := refill.burst + 1;
+      refill.pairs := 0;
+      refill.bad := false;
+      repeat := true;
+    elsif refill.pairs = NPAIR then
+      if refill.bad & REPEAT_READ & !repeat then
+        -- the repeat, from the same address
+        assert refill.burst < 2 "a third read burst for one refill";
+        refill.burst := refill.burst + 1;
+        refill.pairs := 0;
+        refill.bad := false;
+        if REPEAT_FLAG_SET then repeat := true; end;
+      elsif refill.bad then
+        if REPEAT_READ then
+          assert refill.burst = 2 "stripe errored by a refill without a repeat";
+        end;
+        ctx[c].errored := true;
+        tainted[s] := true;
+        undefine ctx[c].parity;
+        Refilled(c, s);
+        EndRefill();
+      else
+        assert area[s].valid "refill read of a spill area never written";
+        for n : Pair do
+          assert refill.written[n] = refill.burst "context keeps a pair of an earlier burst";
+        end;
+        ctx[c].parity := area[s].parity;
+        Refilled(c, s);
+        EndRefill();
+      end;
     end;
-    Refilled(c, s);
-    undefine refill;
-    refill.busy := false;
   end;
 end;
 
@@ -653,6 +728,8 @@
   spill.busy := false;
   undefine refill;
   refill.busy := false;
+  -- the flag keeps its value through the reset
+  if CLEAR_AT_START then undefine repeat; end;
   enabled := false;
 end;
 
@@ -698,6 +775,7 @@
   spill.busy := false;
   undefine refill;
   refill.busy := false;
+  IdleFlag();
   enabled := true;
 end;
 
@@ -720,6 +798,14 @@
     ctx[c].state = Loading -> (refill.busy & refill.ctx = c)
   end;
 
+invariant "no spill of the refilling context or its slot"
+  (spill.busy & refill.busy) ->
+    (spill.victim != refill.ctx & spill.slot != refill.slot);
+
+invariant "repeat flag set exactly in the repeat"
+  (refill.busy & REPEAT_READ & REPEAT_FLAG_SET & CLEAR_AT_START) ->
+    (repeat = (refill.burst = 2));
+
 -- data
 
 invariant "on-chip parity holds every arrived good fragment"
--- a/model/reference.py
+++ b/model/reference.py
@@ -23,6 +23,9 @@
 SEGMENT_BYTES = 128
 BEAT_BYTES = 32
 
+# A bad refill burst is read once more, and only a bad repeat errors the stripe
+REFILL_BURSTS = 2
+
 
 class Ambiguous(Exception):
     """The outcome depends on timing that the stimulus does not pin down."""
@@ -61,6 +64,14 @@
     return beats
 
 
+def refill_reads(bad_bursts):
+    """Read bursts, AXI4 errors counted and the errored outcome of one refill
+    whose first bad_bursts bursts are answered with SLVERR or DECERR."""
+    bursts = min(bad_bursts + 1, REFILL_BURSTS)
+    errors = min(bad_bursts, REFILL_BURSTS)
+    return bursts, errors, bad_bursts >= REFILL_BURSTS
+
+
 def beats_to_bytes(beats):
     return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)
 
@@ -254,6 +265,19 @@
     def unknown(self, count):
         self.counters["unknown"] += count
 
+    def refill(self, slot, bad_bursts=0):
+        """A refill of the spilled stripe in slot. An errored stripe is
+        reloaded without a read. Returns the read bursts that the slave sees."""
+        stripe = self.slots[slot]
+        self.counters["refill"] += 1
+        if stripe.errored:
+            return 0
+        bursts, errors, errored = refill_reads(bad_bursts)
+        self.counters["axi_error"] += errors
+        if errored:
+            stripe.errored = True
+        return bursts
+
     def hit(self):
         """A duplicate sent to whichever stripe the spill engine picked. The
         fragment is counted here, and the testbench marks the victim errored."""
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -144,6 +144,32 @@
         self.model.unknown(count)
         self.emit("unknown", count)
 
+    def refill_mark(self):
+        self.emit("refill_mark")
+
+    def refilled(self, least, read_bad, repeats, errored, write_bad=0):
+        """Refills since the last mark: at least least of them, with exactly
+        the given bad read bursts, bad write responses, repeated bursts and
+        stripes errored by a refill. The testbench holds REFILL_COUNT to the
+        refills that it sees on AR."""
+        self.emit("refilled", least, read_bad, write_bad, repeats, errored)
+
+    def write_on(self, event, beat, addr, data):
+        """Register write started at an AXI4 event of the testbench ("ar" for
+        the first AR of a refill, "rrepeat" for its repeat, with the R beats
+        taken so far). It lands before the next sync. The model sees only a
+        plain write, so the caller repeats the write after that sync."""
+        self.emit("write_on", event, beat, f"{addr:03x}", f"{data & 0xFFFFFFFF:08x}")
+
+    def write_load(self, offset, addr, data):
+        """Register write aimed at the LOAD of the next refill. The testbench
+        holds the next fragment of a spilled slot until the block is quiet,
+        starts the write, and drives the fragment's beat 0 so that the write's
+        request reaches regs offset cycles after the beat is taken. The model
+        sees no write, so the caller writes the register again after the next
+        sync."""
+        self.emit("write_load", offset, f"{addr:03x}", f"{data & 0xFFFFFFFF:08x}")
+
     def counters(self):
         """Counter check. SPILL_COUNT and REFILL_COUNT are held to the AXI4 traffic by the
         testbench, and must be 0 while no more than 28 stripes have been open since reset,
@@ -183,6 +209,10 @@
     def reset_on(self, event, beat, kind, length_ns):
         self.emit("reset_on", event, beat, kind, length_ns)
 
+    def reset_wait(self):
+        """Wait for a reset_on of presetn alone, which cuts no traffic."""
+        self.emit("reset_wait")
+
     def resume(self):
         self.emit("resume")
         next_inst = self.model.next_inst
@@ -846,7 +876,7 @@
     case.errslots()
     case.clear_errors()
 
-    case.note("refill errors: SLVERR on beat 3, DECERR on beat 0")
+    case.note("refill errors, each repeated once: SLVERR on beat 3, DECERR on beat 0")
     for beat in (3, 0):
         case.set(rerr=1, rerr_beat=beat)
         open_many(160, 34)
@@ -859,6 +889,176 @@
     case.end()
 
 
+def refill_repeat():
+    case = Case("refill_repeat", 12)
+    case.set(cpl_min=6, cpl_max=20, b_lat="2:12", r_lat="2:12")
+    base = 0x4D2C5E0000
+    case.program(width=2, coef=case.random_coef(), spill_base=base)
+
+    # With 31 stripes of K = 2 open, the block spills one of them. Their
+    # final fragments then come in random order, and the first final of a
+    # spilled stripe refills it with the given errors on the read.
+    def open_stripes():
+        slots = case.rng.sample(range(256), 31)
+        for slot in slots:
+            case.frag(slot, 0)
+        case.wait(400)
+        return slots
+
+    def finish(slots):
+        case.rng.shuffle(slots)
+        for slot in slots:
+            case.frag(slot, 1)
+
+    # The first refill after the mark has bad_bursts bad read bursts, and
+    # from REFILL_BURSTS up every burst that it sends is bad.
+    def fail_reads(bad_bursts, beat):
+        if bad_bursts >= ref.REFILL_BURSTS:
+            case.set(rerr_all=1, rerr_beat=beat)
+        else:
+            case.set(rerr=bad_bursts, rerr_beat=beat)
+
+    def refilled(bad_bursts, least=1, write_bad=0):
+        bursts, errors, errored = ref.refill_reads(bad_bursts)
+        case.refilled(least, read_bad=errors, repeats=bursts - 1, errored=int(errored), write_bad=write_bad)
+
+    def checked_round(bad_bursts, beat):
+        slots = open_stripes()
+        case.refill_mark()
+        fail_reads(bad_bursts, beat)
+        finish(slots)
+        case.sync()
+        refilled(bad_bursts)
+        case.counters()
+        case.errslots()
+        case.clear_errors()
+
+    case.note("one bad burst, then a good repeat")
+    checked_round(1, beat=3)
+    case.note("the bad beat first in the burst, then last")
+    checked_round(1, beat=0)
+    checked_round(1, beat=7)
+
+    case.note("every burst of one refill bad: two bursts, then the stripe is errored")
+    checked_round(ref.REFILL_BURSTS + 1, beat=5)
+
+    # The length of the stop with the stripe-table port free: the final
+    # fragments come 8 cycles apart and their completions are held until the
+    # last one has gone, so no line request or completion update meets the
+    # LOAD. The slave answers at once at a fixed latency, so the stalled beat
+    # must leave I1 in cycle 22 + L of the stop, or 38 + 2L with a repeat.
+    with case.own_rng(121):
+        for latency in (0, 7):
+            for bad_bursts in (0, 1):
+                case.note(f"length of the stop, {bad_bursts} bad burst(s), read latency knob {latency}")
+                slots = open_stripes()
+                case.refill_mark()
+                case.set(r_lat=latency, hold_exact=1)
+                fail_reads(bad_bursts, beat=6)
+                held = case.group()
+                case.rng.shuffle(slots)
+                for slot in slots:
+                    case.frag(slot, 1, group=held, parity_plan=(0, held, 0, held))
+                    case.wait(8)
+                case.release(held)
+                case.sync()
+                case.set(hold_exact=0, r_lat="2:12")
+                refilled(bad_bursts)
+                case.counters()
+                case.errslots()
+
+    # The write starts after the first AR and ends inside the first burst,
+    # which a read latency of 60 cycles leaves room for.
+    for register, value, kept in ((ref.SPILL_BASE_LO, 0x5F1A3000, base & 0xFFFFFFFF),
+                                  (ref.SPILL_BASE_HI, 0xB7, base >> 32)):
+        case.note(f"SPILL_BASE word {register:03x} written during a refill whose first burst is bad")
+        slots = open_stripes()
+        case.refill_mark()
+        case.set(r_lat=60)
+        fail_reads(1, beat=2)
+        case.write_on("ar", 0, register, value)
+        finish(slots)
+        case.sync()
+        case.write(register, value)
+        refilled(1)
+        case.counters()
+        case.set(r_lat="2:12")
+        case.note("the next refill reads from the new base")
+        checked_round(1, beat=4)
+        case.write(register, kept)
+
+    # A write aimed at the LOAD: its request in the LOAD response cycle is
+    # not used by the refill, and one in the cycle before moves both bursts
+    # (the specification, Refill engine). The first burst is bad, so both
+    # bursts show the address.
+    with case.own_rng(122):
+        for register, value, kept in ((ref.SPILL_BASE_LO, 0x7E95B000, base & 0xFFFFFFFF),
+                                      (ref.SPILL_BASE_HI, 0x3A, base >> 32)):
+            for offset, where in ((6, "in the LOAD response cycle"), (5, "in the cycle before it")):
+                case.note(f"SPILL_BASE word {register:03x} written {where}")
+                slots = open_stripes()
+                case.refill_mark()
+                fail_reads(1, beat=3)
+                case.write_load(offset, register, value)
+                finish(slots)
+                case.sync()
+                case.write(register, kept)
+                refilled(1)
+                case.counters()
+
+    case.note("presetn alone during a repeat")
+    slots = open_stripes()
+    case.refill_mark()
+    case.reset_on("rrepeat", 2, "apb", 40)
+    fail_reads(1, beat=6)
+    finish(slots)
+    case.reset_wait()
+    case.sync()
+    refilled(1)
+    case.counters()
+    case.errslots()
+
+    # With 32 stripes of K = 3 open, two are spilled and two contexts are
+    # free. No context is freed while fragment 1 goes to every stripe, so the
+    # first refill leaves one free and a spill runs beside it. That spill's
+    # first write response fails and is retried, and its latency moves the
+    # write error pulse across the pulse of the refill's bad burst.
+    case.note("spill write error beside a repeated refill, write response latency swept")
+    case.program(width=3)
+    case.set(r_lat=7)
+    for latency in range(9):
+        slots = case.rng.sample(range(256), 32)
+        for slot in slots:
+            case.frag(slot, 0)
+        case.wait(400)
+        case.refill_mark()
+        case.set(werr=1, b_lat=latency)
+        fail_reads(1, beat=7)
+        for index in (1, 2):
+            case.rng.shuffle(slots)
+            for slot in slots:
+                case.frag(slot, index)
+        case.sync()
+        refilled(1, least=2, write_bad=1)
+        case.counters()
+    case.set(r_lat="2:12", b_lat="2:12")
+    case.program(width=2)
+
+    # The repeat flag has no reset, so a core reset in the repeat may leave
+    # it set. The next refill with a bad burst must still be repeated.
+    for beat in (0, 3):
+        case.note(f"rst_n alone after {beat} beats of a repeat, then a refill with one bad burst")
+        slots = open_stripes()
+        case.reset_on("rrepeat", beat, "core", 40)
+        fail_reads(1, beat=1)
+        finish(slots)
+        case.resume()
+        case.set(rerr=0)
+        case.program(width=2, spill_base=base)
+        checked_round(1, beat=1)
+    case.end()
+
+
 def registers():
     case = Case("registers", 8)
     case.note("reset values")
@@ -1022,6 +1222,7 @@
     tags()
     errors()
     axi_errors()
+    refill_repeat()
     registers()
     resets()
     reset_sweep()
