diff --git a/rtl/aligner.sv b/rtl/aligner.sv
index a4774bb..1f65944 100644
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
@@ -541,13 +542,16 @@ module aligner #(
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
@@ -604,6 +608,27 @@ module aligner #(
     end
   end
 
+  // delay check after each load and at the end of each restart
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
index 3fe030c..b3dbca8 100644
--- a/rtl/lestes_orx.sv
+++ b/rtl/lestes_orx.sv
@@ -74,6 +74,7 @@ module lestes_orx #(
   logic [23:0] delay_in;
   logic [23:0] integ_in;
   logic        load;
+  logic        load_next;
   logic [19:0] dwell_adapted;
   logic [39:0] dwell_err_sum;
   logic [39:0] dwell_obs_sum;
@@ -172,6 +173,7 @@ module lestes_orx #(
     .ref_ack(ref_ack),
     .obs_request(obs_request),
     .obs_ack(obs_ack),
+    .load_next(load_next),
     .hold(hold),
     .stream_run(stream_run),
     .restarted(restarted)
@@ -240,6 +242,7 @@ module lestes_orx #(
     .acquire(acquire),
     .lock_shift(lock_shift),
     .blanking(sw_settle),
+    .swapping(swap_start || swap_busy),
     .quiet(quiet),
     .taps_out(taps_out),
     .delay_out(delay_out),
@@ -319,6 +322,7 @@ module lestes_orx #(
     .sweep_lock(sweep_lock),
     .sweep_fail(sweep_fail),
     .load(load),
+    .load_next(load_next),
     .load_sweep(load_sweep),
     .taps_in(taps_in),
     .delay_in(delay_in),
diff --git a/rtl/restart_control.sv b/rtl/restart_control.sv
index 1b2e156..29d8a19 100644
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
@@ -12,6 +13,7 @@ module restart_control (
   input  logic ref_ack,
   input  logic obs_request,
   input  logic obs_ack,
+  input  logic load_next,
   output logic hold,
   output logic stream_run,
   output logic restarted
@@ -43,8 +45,6 @@ module restart_control (
       stream_run <= 1'b0;
       restarted <= 1'b0;
     end else begin
-      restarted <= 1'b0;
-
       // both sides held
       if (hold && ref_ack_sync && obs_ack_sync) begin
         hold <= 1'b0;
@@ -55,10 +55,11 @@ module restart_control (
       if (releasing && !ref_ack_sync && !obs_ack_sync) begin
         releasing <= 1'b0;
         stream_run <= 1'b1;
+        restarted <= 1'b0;
       end
 
       // a write side left its reset
-      if (stream_run && (ref_request_sync || obs_request_sync)) begin
+      if (stream_run && (ref_request_sync || obs_request_sync) && !load_next) begin
         stream_run <= 1'b0;
         hold <= 1'b1;
         restarted <= 1'b1;
diff --git a/rtl/state_store.sv b/rtl/state_store.sv
index fb87025..df924c8 100644
--- a/rtl/state_store.sv
+++ b/rtl/state_store.sv
@@ -33,6 +33,7 @@ module state_store #(
   input  logic                 sweep_lock,
   input  logic                 sweep_fail,
   output logic                 load,
+  output logic                 load_next,
   output logic                 load_sweep,
   output logic [EQ_TAPS*64-1:0] taps_in,
   output logic [23:0]          delay_in,
@@ -223,6 +224,10 @@ module state_store #(
   assign cold_load = state == READ && source_cold;
   assign override = state == FINISH && reads_done && same_chain && writeback_q && (good_q || locked_q || source_cold);
 
+  // A load waits for the end of a restart, and a restart waits for a load that is
+  // due in the next cycle, so that no unit that holds a delay sees both at once.
+  assign load_next = state == FINISH && reads_done && !restarted;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       state <= IDLE;
@@ -309,7 +314,7 @@ module state_store #(
         end
 
         FINISH: begin
-          if (reads_done) begin
+          if (load_next) begin
             load <= 1'b1;
             load_sweep <= acquire && ((source_cold && !override) || stale[in_q]);
             dwell_chain <= in_q;
@@ -388,6 +393,8 @@ module state_store #(
         good[valid_set_index[3:1]] <= 1'b1;
       end
 
+      // The stale bits are set in every cycle of a restart, so a write-back that
+      // falls in it leaves the outgoing chain stale too.
       if (restarted) begin
         stale <= '1;
       end
@@ -472,6 +479,28 @@ module state_store #(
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
diff --git a/tb/lestes_orx_tb.sv b/tb/lestes_orx_tb.sv
index b4b341d..95886d4 100644
--- a/tb/lestes_orx_tb.sv
+++ b/tb/lestes_orx_tb.sv
@@ -35,6 +35,9 @@ module lestes_orx_tb;
   localparam byte OP_DELAY_NEAR = 8'h16;
   localparam byte OP_REF_IDLE = 8'h17;
   localparam byte OP_STOPPED_ACCESS = 8'h18;
+  localparam byte OP_BRANCH = 8'h19;
+  localparam byte OP_JUMP = 8'h1A;
+  localparam byte OP_WRITE_AT = 8'h1B;
   localparam byte OP_END = 8'hFF;
 
   localparam int CALL_RESET_CORE = 1;
@@ -48,6 +51,7 @@ module lestes_orx_tb;
   localparam int CALL_ACCESS_TIMED = 9;
   localparam int CALL_HOLD_RESET = 10;
   localparam int CALL_RELEASE_RESET = 11;
+  localparam int CALL_RESET_TIMED = 12;
 
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_STATUS = 8'h08;
@@ -128,7 +132,7 @@ module lestes_orx_tb;
   string test_name = "workload";
   int seed = 1;
   logic [63:0] ops [0:8191];
-  logic [63:0] expected [0:16383];
+  logic [63:0] expected [0:65535];
   logic [31:0] reference_table [0:8*PERIOD-1];
   logic [31:0] observation_table [0:8*PERIOD-1];
 
@@ -576,6 +580,7 @@ module lestes_orx_tb;
   bit rise_paused [$];
   int fall_index [$];
   bit fall_paused [$];
+  bit rise_restarted [$];
   int blank_length [$];
   int blank_expected [$];
   int pair_expected [$];
@@ -605,12 +610,13 @@ module lestes_orx_tb;
     blank = blank_expected[record];
     if (pair < 0 || fall_index[record] < 0)
       return;
+    // A stream restart in the blank renumbers the samples, so only the rise is measured
     if (!rise_paused[record]) begin
-      if (blank_length[record] < blank - 1 || blank_length[record] > blank + 1)
+      if (!rise_restarted[record] && (blank_length[record] < blank - 1 || blank_length[record] > blank + 1))
         fail($sformatf("switch %0d: blank of %0d samples, expected %0d", record, blank_length[record], blank));
       check_lag(record, "rose", pair - 1, rise_index[record] - (pair - 1));
     end
-    if (!fall_paused[record])
+    if (!fall_paused[record] && !rise_restarted[record])
       check_lag(record, "fell", pair + blank - 1, fall_index[record] - (pair + blank - 1));
   endtask
 
@@ -646,6 +652,7 @@ module lestes_orx_tb;
       rise_paused.push_back(streams_paused);
       fall_index.push_back(-1);
       fall_paused.push_back(1'b0);
+      rise_restarted.push_back(1'b0);
       blank_length.push_back(-1);
       blank_expected.push_back(-1);
       pair_expected.push_back(-1);
@@ -878,6 +885,47 @@ module lestes_orx_tb;
     run_free();
   endtask
 
+  // A stream reset at a given number of core cycles after sw_chain next changes,
+  // or after the call when wait_switch is 0. The reset is held for four cycles of
+  // its clock, counted from wherever it falls, and then for hold more core cycles.
+  // With stopped set it is asserted before the paused streams run again.
+  task automatic reset_timed(input bit reference_side, input bit wait_switch, input int cycles,
+                             input int hold, input bit stopped);
+    logic [2:0] chain;
+    int guard;
+    chain = sw_chain;
+    if (!stopped)
+      run_free();
+    guard = 0;
+    while (wait_switch && sw_chain === chain) begin
+      @(posedge clk_core);
+      guard++;
+      if (guard > 100000) begin
+        fail("no switch for the timed stream reset");
+        return;
+      end
+    end
+    repeat (cycles) @(posedge clk_core);
+    #1;
+    if (reference_side)
+      rst_ref_n = 1'b0;
+    else
+      rst_obs_n = 1'b0;
+    if (settle_seen)
+      rise_restarted[$] = 1'b1;
+    $display("%s low %0d core cycles after %s, after sample %0d", reference_side ? "rst_ref_n" : "rst_obs_n",
+             cycles, wait_switch ? "sw_chain changed" : "the call", last_index);
+    run_free();
+    #(8 * STREAM_HALF);
+    @(negedge clk_stream);
+    repeat (hold) @(posedge clk_core);
+    #1;
+    rst_ref_n = 1'b1;
+    rst_obs_n = 1'b1;
+    stream_restarted();
+    wait_restart();
+  endtask
+
   task automatic access_timed(input logic [7:0] address, input logic [31:0] data);
     logic [31:0] unused;
     cfg_access(1'b1, address, data, unused);
@@ -966,6 +1014,9 @@ module lestes_orx_tb;
       CALL_RELEASE_RESET: begin
         release_reset();
       end
+      CALL_RESET_TIMED: begin
+        reset_timed(data[16], data[17], data[15:0], data[27:20], data[18]);
+      end
       default: begin
         fail($sformatf("unknown action %0d", action));
       end
@@ -1027,6 +1078,9 @@ module lestes_orx_tb;
     return word[31:0];
   endfunction
 
+  // Outcome of the last branch read, where the specification leaves the order free
+  int branch = 0;
+
   task automatic run_ops();
     int pc;
     logic [63:0] op;
@@ -1117,6 +1171,43 @@ module lestes_orx_tb;
           if (!stream_go && data == next_index)
             drive_samples();
         end
+        OP_BRANCH: begin
+          want = ops[pc];
+          pc++;
+          reg_read(address[7:0], value);
+          if ((value & mask) === data) begin
+            branch = 0;
+          end else if ((value & mask) === want[31:0]) begin
+            branch = 1;
+          end else begin
+            fail($sformatf("register %02h reads %08h (mask %08h), expected %08h or %08h",
+                           address[7:0], value, mask, data, want[31:0]));
+            branch = 0;
+          end
+          $display("register %02h reads %08h, outcome %0d", address[7:0], value, branch);
+          mask = '1;
+        end
+        OP_JUMP: begin
+          if (address[8] || branch == address[0])
+            pc = data;
+        end
+        OP_WRITE_AT: begin
+          word = ops[pc];
+          pc++;
+          run_free();
+          guard = 0;
+          while (last_index < int'(word[31:0])) begin
+            @(posedge clk_core);
+            guard++;
+            if (guard > 2000000) begin
+              fail("streams did not reach the timed write");
+              finish_run();
+            end
+          end
+          reg_write(address[7:0], data);
+          $display("write of %08h to %02h started at sample %0d, acknowledged at sample %0d",
+                   data, address[7:0], word[31:0], last_index);
+        end
         OP_STOPPED_ACCESS: begin
           word = ops[pc];
           pc++;
@@ -1222,10 +1313,12 @@ module lestes_orx_tb;
     rise_paused.delete();
     fall_index.delete();
     fall_paused.delete();
+    rise_restarted.delete();
     blank_length.delete();
     blank_expected.delete();
     pair_expected.delete();
     switches_checked = 0;
+    branch = 0;
     lag_low = 0;
     lag_high = -1;
     strict = 1'b1;
