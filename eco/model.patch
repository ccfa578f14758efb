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
