diff --git a/rtl/aligner.sv b/rtl/aligner.sv
index 1f65944..ed3ca1d 100644
--- a/rtl/aligner.sv
+++ b/rtl/aligner.sv
@@ -180,12 +180,16 @@ module aligner #(
   assign pend_target = update_valid ? update_pair : pend_pair;
   assign apply = formed && pend_any && ($signed(pair_count - pend_target) >= 0);
 
-  // delay and pair count for the next pair, a sweep starting at D = 2
+  // Delay and pair count for the next pair, a sweep starting at D = 2. A sweep
+  // that a restart starts in its last cycle has moved the tracker's delay only
+  // at the end of that cycle, so the restart takes D = 2 here as well.
   assign delay_load = sweep_start ? {8'd2, delay_in[15:0]} : delay_in;
 
   always_comb begin
     delay_x_next = delay_x;
-    if (restart) begin
+    if (restart && sweep_start) begin
+      delay_x_next = {8'd2, delay_out[15:0]};
+    end else if (restart) begin
       delay_x_next = delay_out;
     end else if (load) begin
       delay_x_next = delay_load;
diff --git a/rtl/cfg_port.sv b/rtl/cfg_port.sv
index cb7c805..7ed22e4 100644
--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -4,6 +4,10 @@
 // two-bit Gray state, so the host side never sees a mixed value, and a
 // synchronizer reset to the state that is neither idle nor acknowledge keeps
 // the host side waiting after its own reset until the core state is known.
+// A core reset walks the core state to clear. A host side that waits and sees
+// clear withdraws its request, and once the core is idle after its reset it
+// acknowledges the dropped access with read data 0, so the access never runs
+// after the reset and no acknowledge comes while the core is in reset.
 `default_nettype none
 
 module cfg_port (
@@ -92,6 +96,16 @@ module cfg_port (
         cfg_rdata <= read_hold;
       end
 
+      // dropped by a core reset
+      if (waiting && core_state_sync == CORE_CLEAR) begin
+        command_req <= 1'b0;
+      end
+
+      if (waiting && !command_req && core_state_sync == CORE_IDLE) begin
+        waiting <= 1'b0;
+        cfg_ack <= 1'b1;
+      end
+
       if (cfg_ack && !req_q) begin
         cfg_ack <= 1'b0;
         cfg_rdata <= '0;
@@ -99,22 +113,24 @@ module cfg_port (
     end
   end
 
-  // core side
+  // Core side. The request synchronizer has no reset, so that the core, clear
+  // after its reset, sees a request that is still up and waits for the host
+  // side to withdraw it.
   sync_2ff #(.WIDTH(1)) u_req_sync (
     .clk(clk_core),
-    .rst(rst_core),
+    .rst(1'b0),
     .d(command_req),
     .q(command_req_sync)
   );
 
+  // A reset from busy passes through idle, so that every step changes one bit.
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
-      core_state <= CORE_IDLE;
+      core_state <= (core_state == CORE_BUSY) ? CORE_IDLE : CORE_CLEAR;
       access_start <= 1'b0;
       access_we <= 1'b0;
       access_addr <= '0;
       access_wdata <= '0;
-      read_hold <= '0;
     end else begin
       access_start <= 1'b0;
 
@@ -131,7 +147,6 @@ module cfg_port (
         CORE_BUSY: begin
           if (access_done) begin
             core_state <= CORE_ACK;
-            read_hold <= access_rdata;
           end
         end
         CORE_ACK: begin
@@ -140,12 +155,22 @@ module cfg_port (
           end
         end
         default: begin
-          core_state <= CORE_IDLE;
+          if (!command_req_sync) begin
+            core_state <= CORE_IDLE;
+          end
         end
       endcase
     end
   end
 
+  // The read data has no reset, because an acknowledge that was on its way to
+  // the host when the core reset fell must still carry its data.
+  always_ff @(posedge clk_core) begin
+    if (!rst_core && core_state == CORE_BUSY && access_done) begin
+      read_hold <= access_rdata;
+    end
+  end
+
 endmodule
 
 `default_nettype wire
diff --git a/rtl/lestes_orx.sv b/rtl/lestes_orx.sv
index b3dbca8..44a05cd 100644
--- a/rtl/lestes_orx.sv
+++ b/rtl/lestes_orx.sv
@@ -54,6 +54,7 @@ module lestes_orx #(
   logic        select_ack;
 
   logic        obs_avail;
+  logic [15:0] obs_wcount;
   logic        obs_pop;
   logic [31:0] obs_rdata;
   logic        ref_ren;
@@ -173,6 +174,8 @@ module lestes_orx #(
     .ref_ack(ref_ack),
     .obs_request(obs_request),
     .obs_ack(obs_ack),
+    .obs_count(obs_wcount[4:0]),
+    .ref_count(ref_wcount[4:0]),
     .load_next(load_next),
     .hold(hold),
     .stream_run(stream_run),
@@ -191,6 +194,7 @@ module lestes_orx #(
     .rst_core(rst_core),
     .stream_run(stream_run),
     .obs_avail(obs_avail),
+    .obs_wcount(obs_wcount),
     .obs_pop(obs_pop),
     .obs_rdata(obs_rdata)
   );
diff --git a/rtl/obs_fifo.sv b/rtl/obs_fifo.sv
index fac049a..0cd4cd5 100644
--- a/rtl/obs_fifo.sv
+++ b/rtl/obs_fifo.sv
@@ -16,6 +16,7 @@ module obs_fifo (
   input  logic        rst_core,
   input  logic        stream_run,
   output logic        obs_avail,
+  output logic [15:0] obs_wcount,
   input  logic        obs_pop,
   output logic [31:0] obs_rdata
 );
@@ -104,6 +105,8 @@ module obs_fifo (
     end
   end
 
+  assign obs_wcount = write_count;
+
 endmodule
 
 `default_nettype wire
diff --git a/rtl/restart_control.sv b/rtl/restart_control.sv
index 29d8a19..4875faf 100644
--- a/rtl/restart_control.sv
+++ b/rtl/restart_control.sv
@@ -1,7 +1,8 @@
 // Core side of the stream restart.
 // The core raises hold after its own reset or when a write side requests a
 // restart, waits until both write sides acknowledge, then releases them and
-// runs once both acknowledges have fallen. The read pointers and the pair count
+// runs once both acknowledges have fallen. Write counts that come apart, when
+// one sample clock stops, also start a restart. The read pointers and the pair count
 // stay clear while stream_run is low. restarted is high for the whole of a restart
 // that the core reset did not cause.
 `default_nettype none
@@ -13,6 +14,8 @@ module restart_control (
   input  logic ref_ack,
   input  logic obs_request,
   input  logic obs_ack,
+  input  logic [4:0] obs_count,
+  input  logic [4:0] ref_count,
   input  logic load_next,
   output logic hold,
   output logic stream_run,
@@ -25,6 +28,8 @@ module restart_control (
   logic       obs_request_sync;
   logic       obs_ack_sync;
   logic       releasing;
+  logic [4:0] count_gap;
+  logic       streams_apart;
 
   sync_2ff #(.WIDTH(4)) u_side_sync (
     .clk(clk),
@@ -38,6 +43,13 @@ module restart_control (
   assign obs_request_sync = side_sync[1];
   assign obs_ack_sync = side_sync[0];
 
+  // The two write counts stay within a few samples of each other while both
+  // sample clocks run. One clock that stops while the other runs pulls them
+  // apart, and at 8 samples the streams restart, so that no pair is formed from
+  // words that do not belong together and the observation FIFO cannot overflow.
+  assign count_gap = obs_count - ref_count;
+  assign streams_apart = count_gap[4] ^ count_gap[3];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       hold <= 1'b1;
@@ -58,8 +70,8 @@ module restart_control (
         restarted <= 1'b0;
       end
 
-      // a write side left its reset
-      if (stream_run && (ref_request_sync || obs_request_sync) && !load_next) begin
+      // a write side left its reset, or the streams have come apart
+      if (stream_run && (ref_request_sync || obs_request_sync || streams_apart) && !load_next) begin
         stream_run <= 1'b0;
         hold <= 1'b1;
         restarted <= 1'b1;
