--- a/rtl/refill.sv
+++ b/rtl/refill.sv
@@ -3,8 +3,10 @@
 // A LOAD request reads the stripe's saved arrival bitmap, width and errored
 // flag back from the stripe table. Unless the stripe is errored, one eight-beat
 // AXI4 read (P0, Q0, P1, Q1 and so on) then fills the refill buffer, and each
-// P and Q pair is written into its bank while the line is stopped. A bad
-// response on any beat makes the stripe errored.
+// P and Q pair is written into its bank while the line is stopped. A burst
+// with a bad response on any beat is read once more from the same address
+// after its last pair is written, and a second bad burst makes the stripe
+// errored.
 module refill #(
   parameter int SPILL_DEPTH = 4
 ) (
@@ -70,6 +72,9 @@
   logic [2:0] pairs_written;
   logic       read_error;
   logic       read_issued;
+  logic       read_repeat;
+  logic       burst_end;
+  logic       repeat_read;
 
   assign active = state != STATE_IDLE;
   assign done = state == STATE_DONE;
@@ -86,6 +91,9 @@
     end
   end
 
+  assign burst_end = write_valid & (pairs_written == 3'd3);
+  assign repeat_read = burst_end & read_error & ~read_repeat;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       state <= STATE_IDLE;
@@ -94,7 +102,7 @@
       count_axi_error <= 1'b0;
     end else begin
       count_refill <= state == STATE_DONE;
-      count_axi_error <= (state == STATE_DONE) & read_issued & read_error;
+      count_axi_error <= ((state == STATE_DONE) & read_issued & read_error) | repeat_read;
 
       if (axi_arready) begin
         axi_arvalid <= 1'b0;
@@ -125,7 +133,9 @@
         end
 
         STATE_READ: begin
-          if (write_valid && pairs_written == 3'd3) begin
+          if (repeat_read) begin
+            axi_arvalid <= 1'b1;
+          end else if (burst_end) begin
             state <= STATE_DONE;
           end
         end
@@ -175,8 +185,20 @@
     r_error <= axi_rresp_error;
   end
 
+  // Repeat flag
+  // It has no reset term. Every refill clears it when its stripe-table row
+  // returns, before the first burst, which also covers a core reset in the
+  // middle of a repeat.
   always_ff @(posedge clk) begin
     if (state == STATE_RESPONSE) begin
+      read_repeat <= 1'b0;
+    end else if (repeat_read) begin
+      read_repeat <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (state == STATE_RESPONSE || repeat_read) begin
       read_error <= 1'b0;
     end else if (r_valid & r_error) begin
       read_error <= 1'b1;
@@ -243,7 +265,7 @@
         head <= {head_after[SPILL_DEPTH-2:0], head_after[SPILL_DEPTH-1]};
         pairs_written <= pairs_written + 3'd1;
       end
-      if (state == STATE_RESPONSE) begin
+      if (state == STATE_RESPONSE || repeat_read) begin
         pairs_written <= '0;
       end
       buffer_count <= count_next;
