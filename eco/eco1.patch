diff --git a/rtl/aligner.sv b/rtl/aligner.sv
index a4774bb..3a3947e 100644
--- a/rtl/aligner.sv
+++ b/rtl/aligner.sv
@@ -36,6 +36,7 @@ module aligner #(
   input  logic                  acquire,
   input  logic [3:0]            lock_shift,
   input  logic                  blanking,
+  input  logic                  swapping,
   output logic                  quiet,
   output logic [EQ_TAPS*64-1:0] taps_out,
   output logic [23:0]           delay_out,
@@ -182,12 +183,15 @@ module aligner #(
   // delay and pair count for the next pair, a sweep starting at D = 2
   assign delay_load = sweep_start ? {8'd2, delay_in[15:0]} : delay_in;
 
+  // A load wins over a restart in the same cycle, and a sweep that a restart
+  // starts sets D = 2 in the cycle in which the tracker does, so that the two
+  // delays agree after every load and restart.
   always_comb begin
     delay_x_next = delay_x;
-    if (restart) begin
-      delay_x_next = delay_out;
-    end else if (load) begin
+    if (load) begin
       delay_x_next = delay_load;
+    end else if (restart) begin
+      delay_x_next = sweep_start ? {8'd2, delay_out[15:0]} : delay_out;
     end else if (apply) begin
       delay_x_next = pend_value;
     end
@@ -222,11 +226,11 @@ module aligner #(
     bank_set = 1'b0;
     bank_set_index = !bank_sel;
     bank_set_phase = delay_in[15:10];
-    if (restart) begin
+    if (load) begin
+      bank_set = 1'b1;
+    end else if (restart) begin
       bank_set = delay_out[15:10] != delay_x[15:10];
       bank_set_phase = delay_out[15:10];
-    end else if (load) begin
-      bank_set = 1'b1;
     end else if (update_valid) begin
       bank_set = update_delay[15:10] != delay_x[15:10];
       bank_set_phase = update_delay[15:10];
@@ -270,7 +274,7 @@ module aligner #(
       delay_prev <= 24'h02_0000;
       change_pair <= '0;
     end else if (restart) begin
-      delay_prev <= delay_out;
+      delay_prev <= delay_x_next;
       change_pair <= '0;
     end else if (delay_x_next != delay_x) begin
       delay_prev <= delay_x;
@@ -541,13 +545,16 @@ module aligner #(
     assign accumulators[60 * tap + 30 +: 30] = taps_out[64 * tap + 32 +: 30];
   end
 
+  // A restart in a swap starts no sweep. The incoming chain is stale then and
+  // sweeps from its load, and the outgoing chain's taps stay as the write-back
+  // needs them.
   delay_sweep #(.EQ_TAPS(EQ_TAPS)) u_sweep (
     .clk(clk),
     .rst(rst),
     .test_mode(test_mode),
     .restart(restart),
     .acquire(acquire),
-    .in_sequence(adapt_allow || blanking),
+    .in_sequence((adapt_allow || blanking) && !swapping),
     .load(load),
     .load_sweep(load_sweep),
     .formed(formed),
@@ -604,6 +611,27 @@ module aligner #(
     end
   end
 
+  // delay check after each load and restart
+  logic load_q;
+  logic restart_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      load_q <= 1'b0;
+      restart_q <= 1'b0;
+    end else begin
+      load_q <= load;
+      restart_q <= restart;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst && (load_q || (restart_q && !restart))) begin
+      delays_agree: assert (delay_x == delay_out)
+        else $error("the aligner's delay differs from the tracker's after a load or a restart");
+    end
+  end
+
 endmodule
 
 `default_nettype wire
diff --git a/rtl/lestes_orx.sv b/rtl/lestes_orx.sv
index 3fe030c..b46c117 100644
--- a/rtl/lestes_orx.sv
+++ b/rtl/lestes_orx.sv
@@ -240,6 +240,7 @@ module lestes_orx #(
     .acquire(acquire),
     .lock_shift(lock_shift),
     .blanking(sw_settle),
+    .swapping(swap_start || swap_busy),
     .quiet(quiet),
     .taps_out(taps_out),
     .delay_out(delay_out),
diff --git a/rtl/restart_control.sv b/rtl/restart_control.sv
index 1b2e156..9d8b282 100644
--- a/rtl/restart_control.sv
+++ b/rtl/restart_control.sv
@@ -2,7 +2,8 @@
 // The core raises hold after its own reset or when a write side requests a
 // restart, waits until both write sides acknowledge, then releases them and
 // runs once both acknowledges have fallen. The read pointers and the pair count
-// stay clear while stream_run is low.
+// stay clear while stream_run is low. restarted is high for the whole of a restart
+// that the core reset did not cause.
 `default_nettype none
 
 module restart_control (
@@ -43,8 +44,6 @@ module restart_control (
       stream_run <= 1'b0;
       restarted <= 1'b0;
     end else begin
-      restarted <= 1'b0;
-
       // both sides held
       if (hold && ref_ack_sync && obs_ack_sync) begin
         hold <= 1'b0;
@@ -55,6 +54,7 @@ module restart_control (
       if (releasing && !ref_ack_sync && !obs_ack_sync) begin
         releasing <= 1'b0;
         stream_run <= 1'b1;
+        restarted <= 1'b0;
       end
 
       // a write side left its reset
diff --git a/rtl/state_store.sv b/rtl/state_store.sv
index fb87025..05d4d2f 100644
--- a/rtl/state_store.sv
+++ b/rtl/state_store.sv
@@ -388,6 +388,8 @@ module state_store #(
         good[valid_set_index[3:1]] <= 1'b1;
       end
 
+      // The stale bits are set in every cycle of a restart, so a write-back that
+      // falls in it leaves the outgoing chain stale too.
       if (restarted) begin
         stale <= '1;
       end
@@ -472,6 +474,28 @@ module state_store #(
     end
   end
 
+  // Restart check. A restart that begins in a swap must last until the
+  // write-back has passed its first word, or that word would clear the stale
+  // bit of a delay from before the restart. The pipelines clear when the
+  // restart begins, so the drain ends a few cycles later, well inside the
+  // handshake with the two write sides.
+  logic swap_restart;
+
+  always_ff @(posedge clk) begin
+    if (rst || swap_start) begin
+      swap_restart <= 1'b0;
+    end else if (swap_busy && restarted) begin
+      swap_restart <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst && state == WRITE && word == 2'd0 && !copy) begin
+      restart_covers_writeback: assert (!swap_restart || restarted)
+        else $error("a restart that began in the swap ended before its write-back");
+    end
+  end
+
 endmodule
 
 `default_nettype wire
