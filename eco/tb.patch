--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=axi_errors",
       "+test=registers",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
-      "+test=reset_sweep"
+      "+test=reset_sweep",
+      "+test=refill_repeat +verilator+rand+reset+2 +verilator+seed+13"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/wcc_tb.sv
+++ b/tb/wcc_tb.sv
@@ -255,6 +255,9 @@
   int werr = 0;
   int rerr = 0;
   int rerr_beat = 0;
+  int rerr_all = 0;
+  int hold_exact = 0;
+  int holds_compared = 0;
   int exokay = 0;
   int tagwait = -1;
   int hcpl_lat = 0;
@@ -362,6 +365,13 @@
   int axi_error_bursts = 0;
   int read_bursts = 0;
   logic [31:0] spill_mark = '0;
+  logic [31:0] refill_mark_count = '0;
+  logic [31:0] axi_error_mark = '0;
+  int read_bursts_mark = 0;
+  int bad_reads = 0;
+  int bad_writes = 0;
+  int repeated_reads = 0;
+  int errored_reads = 0;
   int stripes_opened = 0;
   int stripe_floor = 0;
 
@@ -395,6 +405,12 @@
   int trigger_beat = 0;
   bit trigger_hit = 1'b0;
 
+  // register write timed to an AXI4 event
+  string write_event = "";
+  int write_beat = 0;
+  bit write_hit = 1'b0;
+  bit timed_write_open = 1'b0;
+
   // rate measurement
   bit measuring = 1'b0;
   longint measured_beats = 0;
@@ -628,6 +644,13 @@
     axi_error_bursts = 0;
     read_bursts = 0;
     spill_mark = '0;
+    refill_mark_count = '0;
+    axi_error_mark = '0;
+    read_bursts_mark = 0;
+    bad_reads = 0;
+    bad_writes = 0;
+    repeated_reads = 0;
+    errored_reads = 0;
     hit_slot = -1;
     hit_reads = 0;
     stripe_floor = stripes_opened;
@@ -674,9 +697,59 @@
   int r_beat = 0;
   longint r_due = 0;
   bit r_error = 1'b0;
-  bit r_counted = 1'b0;
+  bit r_bad = 1'b0;
   int error_flip = 0;
 
+  // refill from its first AR to the end of its last burst
+  bit refill_open = 1'b0;
+  bit repeat_due = 1'b0;
+  bit read_repeat = 1'b0;
+  bit refill_fails = 1'b0;
+  logic [39:0] refill_address = '0;
+  longint refill_ar_cycle = 0;
+  longint refill_latency = 0;
+  int closed_slot = -1;
+  int closed_bursts = 0;
+  longint repeat_ar_cycle = 0;
+  longint repeat_latency = 0;
+
+  // Beats in the order of acceptance: the cycle of each of the last 256, and
+  // the count of transport beats taken, which leave in the same order.
+  longint accept_cycles [256];
+  longint out_taken = 0;
+
+  // The beat 0 that starts a refill is the first of its slot taken after the
+  // slot's good spill write response (index in acceptance order, or -1).
+  longint load_beat0 [256];
+
+  // stalled beat 0 of the open or last refill, timed to its transport beat
+  longint hold_index = -1;
+  longint hold_accept = 0;
+  int hold_slot = 0;
+  bit hold_prompt = 1'b0;
+
+  // SPILL_BASE write aimed at the LOAD of the next refill (write_load)
+  bit aim_armed = 1'b0;
+  int aim_offset = 0;
+  logic [11:0] aim_addr = '0;
+  logic [31:0] aim_data = '0;
+  bit aim_pending = 1'b0;
+  bit aim_alt_valid = 1'b0;
+  int aim_slot = 0;
+  longint aim_accept = 0;
+  longint aim_edge = 0;
+  logic [39:0] aim_old = '0;
+  logic [39:0] aim_new = '0;
+  longint apb_setup_cycle = 0;
+  longint aim_delay = -1;
+  int apb_setups = 0;
+  bit ready_watch = 1'b0;
+  longint ready_rise = -1;
+
+  initial begin
+    for (int i = 0; i < 256; i++) load_beat0[i] = -1;
+  end
+
   function automatic void axi_reset();
     aw_open = 1'b0;
     aw_have = 1'b0;
@@ -684,15 +757,27 @@
     b_scheduled = 1'b0;
     ar_open = 1'b0;
     r_beat = 0;
+    refill_open = 1'b0;
+    repeat_due = 1'b0;
+    read_repeat = 1'b0;
+    refill_fails = 1'b0;
+    closed_slot = -1;
+    hold_index = -1;
+    aim_pending = 1'b0;
+    out_taken = in_accepted;
     for (int i = 0; i < 256; i++) begin
       spilled[i] = 1'b0;
       write_fails[i] = 0;
+      load_beat0[i] = -1;
     end
   endfunction
 
+  // While an aimed SPILL_BASE write is open, a spill may already use its new
+  // base, so the write channel accepts either.
   function automatic int spill_slot(logic [39:0] addr, string channel);
     logic [39:0] offset;
     offset = addr - spill_base;
+    if (aim_alt_valid && (offset[7:0] != 8'd0 || offset >= 40'd65536)) offset = addr - aim_new;
     if (offset[7:0] != 8'd0 || offset >= 40'd65536) begin
       fail($sformatf("%s address %h is not a slot's spill area (SPILL_BASE %h)", channel, addr, spill_base));
       return 0;
@@ -709,6 +794,110 @@
     return (exokay != 0 && chance(50)) ? 2'b01 : 2'b00;
   endfunction
 
+  // From the beat 0 that starts a refill to the refill's first AR, only the
+  // two beats behind it may be taken, which fill the skid buffer while the
+  // beat stalls in I1 (the specification, Stalls and Skid buffer). The beat's
+  // transport beat is then timed for the length of the stop.
+  function automatic void load_check(int slot);
+    longint first;
+    longint behind;
+    first = load_beat0[slot];
+    load_beat0[slot] = -1;
+    hold_index = -1;
+    if (first < 0) begin
+      fail($sformatf("first AR of a refill of slot %0d, with no beat 0 of the slot taken since its spill write response", slot));
+      return;
+    end
+    behind = in_accepted - first - 1;
+    if (behind > 2) begin
+      fail($sformatf("fragment beat accepted in cycle %0d during the LOAD of the refill of slot %0d: %0d beats taken between its beat 0 in cycle %0d and its first AR in cycle %0d, where the skid buffer holds 2",
+                     behind < 250 ? accept_cycles[(first + 3) % 256] : -1, slot, behind, behind < 250 ? accept_cycles[first % 256] : -1, cycle));
+      return;
+    end
+    hold_index = first;
+    hold_accept = accept_cycles[first % 256];
+    hold_slot = slot;
+    hold_prompt = (ar_rdy == 100 && r_gap == 0 && rdy_out == 100 && out_hold == 0);
+    if (aim_pending && hold_accept != aim_accept)
+      fail($sformatf("beat 0 of slot %0d taken in cycle %0d, not in cycle %0d as the SPILL_BASE write was aimed", slot, hold_accept, aim_accept));
+  endfunction
+
+  // The stalled beat 0 leaves I1 in cycle H of the stop (the specification,
+  // Length of the stop: cycle 0 is its first cycle in I1). It was taken from
+  // the pins into I0 at the edge that the acceptance shows, entered I1 at the
+  // next edge, and after the cycle in which it leaves I1 its transport FIFO
+  // entry is written at one edge, the output register loads at the next, and
+  // the transport beat is taken at the one after. So H is the cycle of the
+  // transport beat less the cycle of the acceptance less 4.
+  function automatic void hold_measured(longint now);
+    longint held;
+    longint expected;
+    string figure;
+    hold_index = -1;
+    if ((refill_open && ar_slot == hold_slot) || closed_slot != hold_slot) begin
+      fail($sformatf("beat 0 of slot %0d left the block before the end of its refill", hold_slot));
+      return;
+    end
+    held = now - hold_accept - 4;
+    if (closed_bursts == 2) begin
+      expected = 38 + refill_latency + repeat_latency;
+      figure = $sformatf("38 + %0d + %0d", refill_latency, repeat_latency);
+    end else begin
+      expected = 22 + refill_latency;
+      figure = $sformatf("22 + %0d", refill_latency);
+    end
+    $display("note: beat 0 of slot %0d left I1 in cycle %0d of the stop, against %s = %0d for a free stripe-table port, %0s",
+             hold_slot, held, figure, expected, hold_exact != 0 ? "compared" : "not compared");
+    if (hold_exact != 0) begin
+      holds_compared++;
+      if (!hold_prompt)
+        fail($sformatf("the hold of beat 0 of slot %0d was to be compared, but the slave or the transport sink did not answer at once", hold_slot));
+      else if (held > expected)
+        fail($sformatf("stalled beat 0 of slot %0d held %0d cycles in I1, more than %s = %0d", hold_slot, held, figure, expected));
+      else if (held != expected)
+        fail($sformatf("stalled beat 0 of slot %0d held %0d cycles in I1, not %s = %0d", hold_slot, held, figure, expected));
+    end
+  endfunction
+
+  function automatic logic [39:0] base_after(logic [39:0] base, logic [11:0] addr, logic [31:0] data);
+    if (addr == SPILL_BASE_LO) return {base[39:32], data[31:8], 8'h00};
+    if (addr == SPILL_BASE_HI) return {data[7:0], base[31:8], 8'h00};
+    return base;
+  endfunction
+
+  // The address register takes SPILL_BASE at every edge while the LOAD
+  // response is awaited, last at the edge that ends the response cycle, and
+  // that edge raises arvalid, so with arready high the edge that takes AR is
+  // the next one. regs takes a write at the edge that ends its request, so a
+  // write taken at an earlier edge moves both bursts, and one taken at that
+  // edge or later moves neither (the specification, Refill engine).
+  function automatic void aim_check();
+    longint last_load;
+    longint offset;
+    bit moved;
+    logic [39:0] expected;
+    string relation;
+    aim_pending = 1'b0;
+    last_load = cycle - 1;
+    offset = aim_edge - last_load;
+    moved = offset < 0;
+    expected = (moved ? aim_new : aim_old) + {24'd0, 8'(aim_slot), 8'h00};
+    relation = (offset == 0) ? "in the LOAD response cycle" :
+               (offset < 0) ? $sformatf("%0d cycle(s) before the LOAD response cycle", -offset) :
+               $sformatf("%0d cycle(s) after the LOAD response cycle", offset);
+    $display("note: SPILL_BASE write for slot %0d requested %s; first AR in cycle %0d from %h, the %s base",
+             aim_slot, relation, cycle, axi_araddr, moved ? "new" : "old");
+    if (cycle != aim_accept + 7)
+      fail($sformatf("first AR of slot %0d came %0d cycles after its beat 0 was taken, where the aim took 7 from the Length of the stop", aim_slot, cycle - aim_accept));
+    if (axi_araddr != expected)
+      fail($sformatf("first read of slot %0d from %h, expected %h: the SPILL_BASE write was requested %s", aim_slot, axi_araddr, expected, relation));
+  endfunction
+
+  function automatic void note_event(string name, int beat);
+    if (trigger_event == name && trigger_beat == beat) trigger_hit = 1'b1;
+    if (write_event == name && write_beat == beat) write_hit = 1'b1;
+  endfunction
+
   // ---------------------------------------------------------------------
   // Monitors and responders, all sampled at the core clock edge
 
@@ -764,6 +953,7 @@
       if (frag_in_ready) fail("frag_in_ready high inside the init sweep");
     end
     if (rst_n && !enable_seen && frag_in_ready) fail("frag_in_ready high before CTRL.ENABLE was set");
+    if (ready_watch && frag_in_ready && ready_rise < 0) ready_rise = cycle;
 
     out_payload = {frag_out_data, frag_out_slot, frag_out_index, frag_out_last, frag_out_tag, 3'd0};
     p_payload = {par_p_data, par_p_slot, par_p_last, par_p_tag};
@@ -793,6 +983,11 @@
       progress = 1'b1;
       stall_cycles = 0;
       if (disabled_window) fail("beat accepted while CTRL.ENABLE is 0");
+      if (refill_open)
+        fail($sformatf("fragment beat accepted during the refill of slot %0d, %s", ar_slot,
+                       repeat_due ? "after its bad read burst and before the repeat" : read_repeat ? "in the repeat" : "in its read burst"));
+      accept_cycles[in_accepted % 256] = cycle;
+      if (in_beat == 0 && spilled[frag_in_slot] && load_beat0[frag_in_slot] < 0) load_beat0[frag_in_slot] = in_accepted;
       in_accepted++;
       if (in_beat == 0) begin
         if (drive_frag.stripe >= 0 && !st_entered[drive_frag.stripe]) stripe_entry(drive_frag.stripe);
@@ -822,6 +1017,8 @@
         fail($sformatf("transport beat (slot %0d index %0d) that was never sent", frag_out_slot, frag_out_index));
       end else begin
         beat = beat_q.pop_front();
+        if (out_taken == hold_index) hold_measured(cycle);
+        out_taken++;
         if (frag_out_data != beat.data || frag_out_slot != beat.slot || frag_out_index != beat.index || frag_out_last != beat.last)
           fail($sformatf("transport beat differs: slot %0d/%0d index %0d/%0d last %0b/%0b data %0s",
                          frag_out_slot, beat.slot, frag_out_index, beat.index, frag_out_last, beat.last,
@@ -979,7 +1176,7 @@
         w_buffer[w_count] = axi_wdata;
         if (axi_wlast != (w_count == 7)) fail($sformatf("axi_wlast %0b on W beat %0d", axi_wlast, w_count));
         w_count++;
-        if (trigger_event == "wbeat" && w_count == trigger_beat) trigger_hit = 1'b1;
+        note_event("wbeat", w_count);
       end
     end
     if (aw_have && w_count == 8 && !b_scheduled && b_hold == 0) begin
@@ -1000,11 +1197,14 @@
       if (aw_slot == hit_slot) hit_b_cycle = cycle;
       if (axi_bresp[1]) begin
         axi_error_bursts++;
+        bad_writes++;
+        if (refill_open) $display("note: write response error for slot %0d in cycle %0d, during the refill of slot %0d", aw_slot, cycle, ar_slot);
         write_fails[aw_slot]++;
         if (write_fails[aw_slot] == 2) mark_errored(aw_slot, "a spill write failed twice");
       end else begin
         for (int i = 0; i < 8; i++) memory[aw_slot][i] = w_buffer[i];
         spilled[aw_slot] = 1'b1;
+        load_beat0[aw_slot] = -1;
         write_fails[aw_slot] = 0;
       end
       aw_open = 1'b0;
@@ -1018,43 +1218,102 @@
     end
 
     // AXI4 read address
+    // A bad burst is read once more from the address of the first one,
+    // whatever SPILL_BASE holds by then, and a refill reads at most twice.
     if (axi_arvalid && axi_arready && rst_n) begin
       int slot;
       progress = 1'b1;
       if (ar_open) fail("a second read burst opened before the first one ended");
-      slot = spill_slot(axi_araddr, "read");
-      if (!spilled[slot]) fail($sformatf("refill of slot %0d without a good spill write since its last refill", slot));
-      if (aw_open && aw_slot == slot) fail($sformatf("refill of slot %0d while its spill write is open", slot));
-      spilled[slot] = 1'b0;
-      if (slot == hit_slot) hit_reads++;
+      if (repeat_due) begin
+        longint gap;
+        slot = ar_slot;
+        gap = cycle - refill_ar_cycle;
+        if (axi_araddr != refill_address)
+          fail($sformatf("repeat read of slot %0d from %h, expected %h as in its first burst", slot, axi_araddr, refill_address));
+        if (timed_write_open && write_hit)
+          fail($sformatf("repeat of slot %0d sent before the timed register write ended", slot));
+        $display("note: repeat read of slot %0d in cycle %0d, %0d cycles after the first, at a read latency of %0d", slot, cycle, gap, refill_latency);
+
+        // The specification derives 16 + L cycles for a slave that answers at once.
+        if (r_gap == 0 && ar_rdy == 100 && gap > 16 + refill_latency)
+          fail($sformatf("repeat read of slot %0d sent %0d cycles after the first, more than 16 + %0d", slot, gap, refill_latency));
+        repeat_due = 1'b0;
+        read_repeat = 1'b1;
+        repeated_reads++;
+        repeat_ar_cycle = cycle;
+        hold_prompt &= (ar_rdy == 100 && r_gap == 0);
+      end else begin
+        if (aim_pending) begin
+          slot = aim_slot;
+          aim_check();
+        end else begin
+          slot = spill_slot(axi_araddr, "read");
+        end
+        if (!spilled[slot] && slot == closed_slot && closed_bursts == 2)
+          fail($sformatf("third read burst for the refill of slot %0d", slot));
+        else if (!spilled[slot])
+          fail($sformatf("refill of slot %0d without a good spill write since its last refill", slot));
+        if (aw_open && aw_slot == slot) fail($sformatf("refill of slot %0d while its spill write is open", slot));
+        spilled[slot] = 1'b0;
+        if (slot == hit_slot) hit_reads++;
+        refill_open = 1'b1;
+        read_repeat = 1'b0;
+        refill_address = axi_araddr;
+        refill_ar_cycle = cycle;
+        refill_fails = (rerr_all > 0);
+        if (rerr_all > 0) rerr_all--;
+        read_bursts++;
+        load_check(slot);
+      end
       ar_open = 1'b1;
       ar_slot = slot;
       r_beat = 0;
       r_due = cycle + longint'(pick(r_lat_min, r_lat_max));
-      r_counted = 1'b0;
-      r_error = 1'b0;
-      if (rerr > 0) begin
+      r_bad = 1'b0;
+      r_error = refill_fails;
+      if (!r_error && rerr > 0) begin
         r_error = 1'b1;
         rerr--;
       end
-      read_bursts++;
+      note_event(read_repeat ? "rrepeat" : "ar", 0);
     end
 
     // AXI4 read data
     if (axi_rvalid && axi_rready && rst_n) begin
       progress = 1'b1;
-      if (axi_rresp[1] && !r_counted) begin
-        r_counted = 1'b1;
-        axi_error_bursts++;
-        mark_errored(ar_slot, "a refill read failed");
-      end
+      if (r_beat == 0 && !read_repeat) refill_latency = cycle - refill_ar_cycle;
+      if (r_beat == 0 && read_repeat) repeat_latency = cycle - repeat_ar_cycle;
+      if (axi_rresp[1]) r_bad = 1'b1;
       r_beat++;
-      if (trigger_event == "rbeat" && r_beat == trigger_beat) trigger_hit = 1'b1;
-      if (r_beat == 8) ar_open = 1'b0;
+      note_event("rbeat", r_beat);
+      if (read_repeat) note_event("rrepeat", r_beat);
+      if (r_beat == 8) begin
+        ar_open = 1'b0;
+        if (r_bad) begin
+          axi_error_bursts++;
+          bad_reads++;
+        end
+        if (r_bad && !read_repeat) begin
+          repeat_due = 1'b1;
+          $display("note: read burst of slot %0d failed, its repeat is due", ar_slot);
+        end else begin
+          if (r_bad) begin
+            errored_reads++;
+            mark_errored(ar_slot, "both read bursts of a refill failed");
+          end
+          refill_open = 1'b0;
+          closed_slot = ar_slot;
+          closed_bursts = read_repeat ? 2 : 1;
+          read_repeat = 1'b0;
+        end
+      end
     end
+
+    // A bad burst carries inverted data, so the parity comes out right only
+    // if the repeat rewrites every pair.
     if (rst_n && ar_open && cycle >= r_due && (!axi_rvalid || axi_rready) && !chance(r_gap)) begin
       axi_rvalid <= 1'b1;
-      axi_rdata <= memory[ar_slot][r_beat];
+      axi_rdata <= r_error ? ~memory[ar_slot][r_beat] : memory[ar_slot][r_beat];
       axi_rresp <= (r_error && r_beat == rerr_beat) ? error_resp() : good_resp();
       axi_rlast <= (r_beat == 7);
     end else if (axi_rvalid && axi_rready) begin
@@ -1233,6 +1492,8 @@
     int falls;
     pstep();
     apb_psel = 1'b1;
+    apb_setup_cycle = cycle;
+    apb_setups++;
     apb_penable = 1'b0;
     apb_pwrite = write;
     apb_paddr = addr;
@@ -1323,6 +1584,7 @@
         frag_in_valid = 1'b0;
         step();
       end
+      if (beat == 0 && aim_armed && spilled[f.slot]) aim_refill(f);
       drive_frag = f;
       frag_in_valid = 1'b1;
       frag_in_data = fragment_beat(f.seed, beat);
@@ -1357,6 +1619,110 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // SPILL_BASE write aimed at the LOAD of a refill
+  //
+  // The cycle in which an APB write reaches regs is not visible at the pins,
+  // but it lies a fixed number of core cycles after the setup of an access
+  // that starts at the same phase of pclk against clk. The rising edges of
+  // pclk come 8.503 core periods apart, so every other one falls at nearly
+  // the same phase, and one in a band of 0.1 to 0.29 of a core period after
+  // a rising edge of clk keeps every pclk edge of the access, and its setup
+  // 2 ns later, clear of the core edges.
+
+  task automatic pclk_phase_align();
+    real phase;
+    forever begin
+      pstep();
+      phase = ($realtime - 2.0 + 10.0) / period_ns - 0.5;
+      phase = phase - $floor(phase);
+      if (phase >= 0.1 && phase <= 0.29) break;
+    end
+  endtask
+
+  // The offset is found with CTRL.ENABLE: while it is clear and the next beat
+  // is a beat 0, frag_in_ready is low. regs takes the write that sets it at
+  // an edge W, ready for the next cycle is computed from it in the cycle
+  // after W and registered at W + 1, and the testbench sees it high at the
+  // edge W + 2 (the specification, Skid buffer).
+  task automatic aim_calibrate(output longint offset);
+    int waited;
+    longint setup;
+    offset = 0;
+    reg_write(CTRL, {ctrl_shadow[31:1], 1'b0});
+    repeat (8) step();
+    if (frag_in_ready) fail("frag_in_ready high with CTRL.ENABLE clear and a beat 0 next");
+    pclk_phase_align();
+    ready_rise = -1;
+    ready_watch = 1'b1;
+    reg_write(CTRL, {ctrl_shadow[31:1], 1'b1});
+    setup = apb_setup_cycle;
+    waited = 0;
+    while (ready_rise < 0 && waited < 200) begin
+      step();
+      waited++;
+    end
+    ready_watch = 1'b0;
+    if (ready_rise < 0) fail("frag_in_ready never rose after CTRL.ENABLE was set");
+    offset = ready_rise - 2 - setup;
+  endtask
+
+  // Quiet but for the P and Q segments of the stripe that the fragment about
+  // to be sent finishes, which its X line has already announced.
+  function automatic bit busy_before(int stripe);
+    bit others;
+    others = 1'b0;
+    foreach (p_q[i]) if (p_q[i].stripe != stripe) others = 1'b1;
+    foreach (q_q[i]) if (q_q[i].stripe != stripe) others = 1'b1;
+    return others || beat_q.size() != 0 || p_beat != 0 || q_beat != 0 || tc_busy || released_pending() != 0 || host_waiting != 0;
+  endfunction
+
+  // With the block quiet, the write is started at a pclk edge in the band,
+  // and the beat 0 of the spilled slot is driven so that it is taken the
+  // given number of cycles before the edge at which regs takes the write.
+  // With the stripe-table port free, the LOAD response cycle is cycle 4 of
+  // the stop and ends 6 cycles after that beat is taken (Length of the stop),
+  // so an offset of 6 aims the request at the response cycle and 5 at the
+  // cycle before it.
+  task automatic aim_refill(frag_t f);
+    longint offset;
+    longint target;
+    int setups;
+    int slot;
+    slot = f.slot;
+    aim_armed = 1'b0;
+    while (busy_before(f.stripe) && !cut) step();
+    repeat (16) step();
+    aim_calibrate(offset);
+    if (aim_delay >= 0 && offset != aim_delay)
+      fail($sformatf("an APB write from the same pclk phase reached regs %0d cycles after its setup, and %0d at an earlier aim", offset, aim_delay));
+    aim_delay = offset;
+    aim_old = spill_base;
+    aim_new = base_after(spill_base, aim_addr, aim_data);
+    pclk_phase_align();
+    setups = apb_setups;
+    aim_alt_valid = 1'b1;
+    fork
+      begin
+        reg_write(aim_addr, aim_data);
+        aim_alt_valid = 1'b0;
+        $display("note: aimed write of %h to %h ran from cycle %0d to %0d, taken by regs at the edge of cycle %0d", aim_data, aim_addr, write_start, write_end, aim_edge);
+      end
+    join_none
+    while (apb_setups == setups) step();
+    aim_edge = apb_setup_cycle + offset;
+    target = aim_edge - longint'(aim_offset);
+    $display("note: SPILL_BASE write set up in cycle %0d, reaching regs %0d cycles later; beat 0 of slot %0d aimed at cycle %0d", apb_setup_cycle, offset, slot, target);
+    if (cycle >= target - 1) begin
+      fail($sformatf("the beat 0 of slot %0d cannot be aimed at cycle %0d, which is not after cycle %0d", slot, target, cycle));
+      return;
+    end
+    while (cycle < target - 1) step();
+    aim_slot = slot;
+    aim_accept = target;
+    aim_pending = 1'b1;
+  endtask
+
+  // ---------------------------------------------------------------------
   // Resets
 
   // Wait until the core has come out of reset and swept its stripe table,
@@ -1588,6 +1954,12 @@
       "werr": werr = low;
       "rerr": rerr = low;
       "rerr_beat": rerr_beat = low;
+      "rerr_all": rerr_all = low;
+      "hold_exact": begin
+        if (hold_exact != 0 && low == 0 && holds_compared == 0) fail("hold_exact was set, but no stalled beat 0 was timed");
+        hold_exact = low;
+        holds_compared = 0;
+      end
       "exokay": exokay = low;
       "tagwait": tagwait = low;
       "hcpl_lat": hcpl_lat = low;
@@ -1617,7 +1989,7 @@
     if (spill_mode == 3 && spills == 0) fail("SPILL_COUNT is 0 after more than 32 stripes were open at once");
     if (spill_mode == 2 && spills < refills)
       fail($sformatf("SPILL_COUNT %0d below REFILL_COUNT %0d", spills, refills));
-    if (refills < 32'(read_bursts)) fail($sformatf("REFILL_COUNT %0d below the %0d refill bursts seen", refills, read_bursts));
+    if (refills < 32'(read_bursts)) fail($sformatf("REFILL_COUNT %0d below the %0d refills seen on AR", refills, read_bursts));
     $display("note: line %0d: %0d host completions, SPILL_COUNT %0d, REFILL_COUNT %0d, %0d AXI4 error bursts, %0d stale completions",
              line_number, host_received, spills, refills, axi_error_bursts, stale_count);
   endtask
@@ -1859,6 +2231,14 @@
       "sync": begin
         void'($sscanf(line, "%s %d", op, count));
         sync(count);
+        if (aim_armed) begin
+          fail("a SPILL_BASE write was aimed at a refill, but no fragment of a spilled slot followed");
+          aim_armed = 1'b0;
+        end
+        if (aim_pending) begin
+          fail($sformatf("the beat 0 of slot %0d was aimed at a refill, but no read followed", aim_slot));
+          aim_pending = 1'b0;
+        end
       end
 
       "wait": begin
@@ -1885,6 +2265,42 @@
         reg_read(SPILL_COUNT, spill_mark);
       end
 
+      "refill_mark": begin
+        reg_read(REFILL_COUNT, refill_mark_count);
+        reg_read(AXI_ERROR_COUNT, axi_error_mark);
+        read_bursts_mark = read_bursts;
+        bad_reads = 0;
+        bad_writes = 0;
+        repeated_reads = 0;
+        errored_reads = 0;
+      end
+
+      // Refills since refill_mark. The victims are the block's choice, so
+      // REFILL_COUNT is held to the refills seen on AR, and the file gives a
+      // floor for them and the exact bad bursts, repeats and errored stripes.
+      "refilled": begin
+        int least;
+        int read_bad;
+        int write_bad;
+        int repeats;
+        int errored;
+        int seen;
+        void'($sscanf(line, "%s %d %d %d %d %d", op, least, read_bad, write_bad, repeats, errored));
+        seen = read_bursts - read_bursts_mark;
+        reg_read(REFILL_COUNT, data);
+        if (data - refill_mark_count != 32'(seen)) fail($sformatf("REFILL_COUNT rose by %0d over %0d refills seen on AR", data - refill_mark_count, seen));
+        if (seen < least) fail($sformatf("%0d refills seen on AR, expected at least %0d", seen, least));
+        reg_read(AXI_ERROR_COUNT, data);
+        if (data - axi_error_mark != 32'(read_bad + write_bad))
+          fail($sformatf("AXI_ERROR_COUNT rose by %0d, expected %0d", data - axi_error_mark, read_bad + write_bad));
+        if (bad_reads != read_bad) fail($sformatf("%0d bad read bursts, expected %0d", bad_reads, read_bad));
+        if (bad_writes != write_bad) fail($sformatf("%0d bad write responses, expected %0d", bad_writes, write_bad));
+        if (repeated_reads != repeats) fail($sformatf("%0d repeated read bursts, expected %0d", repeated_reads, repeats));
+        if (errored_reads != errored) fail($sformatf("%0d stripes errored by a refill, expected %0d", errored_reads, errored));
+        $display("note: line %0d: %0d refills, %0d bad read bursts, %0d bad write responses, %0d repeats, %0d errored",
+                 line_number, seen, bad_reads, bad_writes, repeated_reads, errored_reads);
+      end
+
       "spilled": begin
         void'($sscanf(line, "%s %d", op, count));
         reg_read(SPILL_COUNT, data);
@@ -2033,7 +2449,7 @@
           trigger_beat = beat;
           cycles = 0;
         end
-        cut_armed = 1'b1;
+        cut_armed = (text != "apb");
         reset_done = 1'b0;
         trigger_hit = 1'b0;
         fork
@@ -2058,6 +2474,38 @@
         cut = 1'b0;
       end
 
+      "reset_wait": begin
+        while (!reset_done) step();
+      end
+
+      // A SPILL_BASE write aimed at the LOAD of the next refill, the request
+      // landing the given number of cycles after the refill's beat 0 is taken.
+      "write_load": begin
+        void'($sscanf(line, "%s %d %h %h", op, count, value, data));
+        aim_armed = 1'b1;
+        aim_offset = count;
+        aim_addr = 12'(value);
+        aim_data = data;
+      end
+
+      "write_on": begin
+        int beat;
+        void'($sscanf(line, "%s %s %d %h %h", op, name, beat, value, data));
+        write_event = name;
+        write_beat = beat;
+        write_hit = 1'b0;
+        timed_write_open = 1'b1;
+        fork
+          begin
+            while (!write_hit) step();
+            write_event = "";
+            reg_write(12'(value), data);
+            timed_write_open = 1'b0;
+            $display("note: write of %h to %h, started at the %s event, ran from cycle %0d to %0d", data, value, name, write_start, write_end);
+          end
+        join_none
+      end
+
       "pulse": begin
         void'($sscanf(line, "%s %s %f %d", op, text, length_ns, cycles));
         fork
@@ -2104,12 +2552,28 @@
     endcase
   endtask
 
+  // Case files are read from tests/cases beside this source's own folder, so
+  // the patched copy under build/eco/src reads the cases generated with it.
+  function automatic string case_folder();
+    string source;
+    int cuts;
+    source = `__FILE__;
+    cuts = 0;
+    for (int i = source.len() - 1; i >= 0; i--) begin
+      if (source[i] == "/") begin
+        cuts++;
+        if (cuts == 2) return {source.substr(0, i), "tests/cases/"};
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
   initial begin : main
     string path;
     #0;
     void'($urandom(32'h5EED0000 ^ test_name.len()));
     if ($value$plusargs("case=%s", path)) test_name = path;
-    else path = {"tests/cases/", test_name, ".txt"};
+    else path = {case_folder(), test_name, ".txt"};
     case_file = $fopen(path, "r");
     if (case_file == 0) begin
       fail($sformatf("cannot open %s", path));
