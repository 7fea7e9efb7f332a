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
diff --git a/tb/lestes_orx_tb.sv b/tb/lestes_orx_tb.sv
index 95886d4..1b63d74 100644
--- a/tb/lestes_orx_tb.sv
+++ b/tb/lestes_orx_tb.sv
@@ -38,6 +38,9 @@ module lestes_orx_tb;
   localparam byte OP_BRANCH = 8'h19;
   localparam byte OP_JUMP = 8'h1A;
   localparam byte OP_WRITE_AT = 8'h1B;
+  localparam byte OP_CALL_WIDE = 8'h20;
+  localparam byte OP_DELAY_FREE = 8'h21;
+  localparam byte OP_PORT_CALL = 8'h1C;
   localparam byte OP_END = 8'hFF;
 
   localparam int CALL_RESET_CORE = 1;
@@ -52,8 +55,22 @@ module lestes_orx_tb;
   localparam int CALL_HOLD_RESET = 10;
   localparam int CALL_RELEASE_RESET = 11;
   localparam int CALL_RESET_TIMED = 12;
+  localparam int CALL_HOLD_FALL = 30;
+  localparam int CALL_HOLD_RISE = 31;
+  localparam int CALL_STOP_REF = 32;
+  localparam int CALL_RESUME_REF = 33;
+  localparam int CALL_ACQUIRE_END = 34;
+  localparam int CALL_STOP_OBS = 35;
+  localparam int CALL_RESUME_OBS = 36;
+  localparam int CALL_PORT_CORE_SWEEP = 20;
+  localparam int CALL_PORT_CORE_FIRST = 21;
+  localparam int CALL_PORT_CFG_SWEEP = 22;
+  localparam int CALL_PORT_HELD_CORE = 23;
+  localparam int CALL_PORT_HELD_CFG = 24;
+  localparam int CALL_STALE_RESETS = 25;
 
   localparam logic [7:0] REG_ID = 8'h00;
+  localparam logic [7:0] REG_CTRL = 8'h01;
   localparam logic [7:0] REG_STATUS = 8'h08;
   localparam logic [7:0] REG_STAT_PAIRS = 8'h0B;
   localparam logic [7:0] REG_STAT_CYCLES = 8'h0C;
@@ -69,6 +86,8 @@ module lestes_orx_tb;
   real core_half = 3.636;
   logic clk_core = 1'b0;
   logic clk_stream = 1'b0;
+  logic clk_ref;
+  logic clk_obs;
   logic clk_cfg = 1'b0;
   logic rst_core_n = 1'b0;
   logic rst_ref_n = 1'b0;
@@ -98,8 +117,8 @@ module lestes_orx_tb;
 
   lestes_orx dut (
     .clk_core   (clk_core),
-    .clk_ref    (clk_stream),
-    .clk_obs    (clk_stream),
+    .clk_ref    (clk_ref),
+    .clk_obs    (clk_obs),
     .clk_cfg    (clk_cfg),
     .rst_core_n (rst_core_n),
     .rst_ref_n  (rst_ref_n),
@@ -171,6 +190,12 @@ module lestes_orx_tb;
   // the host act at an exact pair index. The last sample taken before a pause
   // waits in the input registers, so its pair is the first one formed after
   // an access made during the pause.
+  //
+  // Either sample clock can also be held low alone for whole samples, while
+  // the DFE or the ADC behind it runs on. That side misses the samples, and
+  // its count falls behind by ref_lag or obs_lag until the next restart.
+  // Valid windows and the observation ring follow each side's own count, as
+  // the block numbers its samples, and pauses fall at a pair index.
   bit stream_go = 1'b0;
   bit streams_paused = 1'b1;
   bit index_known = 1'b0;
@@ -194,6 +219,19 @@ module lestes_orx_tb;
   logic [2:0] obs_ring_chain [0:RING-1];
   int obs_ring_dwell [0:RING-1];
   int switch_count = 0;
+  bit ref_stopped = 1'b0;
+  bit obs_stopped = 1'b0;
+  int ref_stop_left = 0;
+  int obs_stop_left = 0;
+  int ref_lag = 0;
+  int obs_lag = 0;
+
+  assign clk_ref = clk_stream & ~ref_stopped;
+  assign clk_obs = clk_stream & ~obs_stopped;
+
+  function automatic int pair_lag();
+    return ref_lag > obs_lag ? ref_lag : obs_lag;
+  endfunction
 
   function automatic bit in_gap(input int stream, input int index);
     for (int i = 0; i < gap_start[stream].size(); i++)
@@ -229,11 +267,14 @@ module lestes_orx_tb;
 
   task automatic drive_samples();
     int slot;
-    bit live;
+    int reference_index;
+    int observation_index;
     slot = next_index % PERIOD;
-    live = index_known && next_index >= valid_from;
+    reference_index = next_index - ref_lag;
+    observation_index = next_index - obs_lag;
     for (int chain = 0; chain < 8; chain++) begin
-      if (live && !in_gap(0, next_index) && !ref_idle(chain, next_index)) begin
+      if (index_known && reference_index >= valid_from && !in_gap(0, reference_index) &&
+          !ref_idle(chain, reference_index)) begin
         ref_valid[chain] = 1'b1;
         ref_data[32*chain +: 32] = reference_table[chain*PERIOD + slot];
       end else begin
@@ -241,9 +282,9 @@ module lestes_orx_tb;
         ref_data[32*chain +: 32] = $urandom;
       end
     end
-    if (live && !in_gap(1, next_index)) begin
+    if (index_known && observation_index >= valid_from && !in_gap(1, observation_index)) begin
       obs_valid = 1'b1;
-      obs_data = muted(rf_chain, next_index) ? 32'h0 : observation_table[rf_chain*PERIOD + slot];
+      obs_data = muted(rf_chain, observation_index) ? 32'h0 : observation_table[rf_chain*PERIOD + slot];
     end else begin
       obs_valid = 1'b0;
       obs_data = $urandom;
@@ -257,15 +298,28 @@ module lestes_orx_tb;
     streams_paused = 1'b0;
     last_index = next_index;
     sample_count++;
-    obs_ring[sample_count % RING] = stored(obs_data, obs_valid);
-    obs_ring_index[sample_count % RING] = sample_count;
-    obs_ring_number[sample_count % RING] = last_index;
-    obs_ring_chain[sample_count % RING] = rf_chain;
-    obs_ring_dwell[sample_count % RING] = switch_count;
+    if (obs_stopped) begin
+      obs_ring_index[sample_count % RING] = -1;
+      obs_lag++;
+    end else begin
+      obs_ring[sample_count % RING] = stored(obs_data, obs_valid);
+      obs_ring_index[sample_count % RING] = sample_count;
+      obs_ring_number[sample_count % RING] = last_index - obs_lag;
+      obs_ring_chain[sample_count % RING] = rf_chain;
+      obs_ring_dwell[sample_count % RING] = switch_count;
+    end
     rf_chain = sw_chain;
+    if (ref_stopped)
+      ref_lag++;
     #(STREAM_HALF);
     clk_stream = 1'b0;
     next_index++;
+    ref_stopped = ref_stop_left > 0;
+    if (ref_stopped)
+      ref_stop_left--;
+    obs_stopped = obs_stop_left > 0;
+    if (obs_stopped)
+      obs_stop_left--;
     drive_samples();
     if (next_index == stop_at) begin
       stream_go = 1'b0;
@@ -279,12 +333,12 @@ module lestes_orx_tb;
 
   task automatic run_to(input int index);
     int guard;
-    if (next_index > index) begin
-      fail($sformatf("streams are already at %0d, past the pause at %0d", next_index, index));
+    if (next_index - pair_lag() > index) begin
+      fail($sformatf("streams are already at %0d, past the pause at %0d", next_index - pair_lag(), index));
       return;
     end
-    stop_at = index;
-    if (next_index != index)
+    stop_at = index + pair_lag();
+    if (next_index != stop_at)
       stream_go = 1'b1;
     guard = 0;
     while (stream_go) begin
@@ -411,6 +465,20 @@ module lestes_orx_tb;
   int first_sample = -1;
   int block_dwell = 0;
 
+  // After a stop that the block did not see, the pairs keep their indices but
+  // the path delay has moved by the missed samples. Headers and pairs are then
+  // held to the model's index pairing only, and the delay and the aligned
+  // reference half are not compared.
+  bit delay_free = 1'b0;
+
+  // Samples taken up to the end of a stream reset or stop, and up to the read
+  // that saw the restart over. Sample 0 of the new counts lies between them.
+  bit restart_marked = 1'b0;
+  bit restart_armed = 1'b0;
+  int restart_release = 0;
+  int restart_seen_over = 0;
+  int restart_base = 0;
+
   function automatic int find_sample(input logic [31:0] word, input int previous);
     for (int index = previous + 1; index <= sample_count; index++)
       if (obs_ring_index[index % RING] == index && obs_ring[index % RING] == word)
@@ -462,8 +530,12 @@ module lestes_orx_tb;
       end
       if (word[50:48] !== expected_header[50:48])
         fail($sformatf("block %0d: chain %0d, expected %0d", strict_blocks, word[50:48], expected_header[50:48]));
-      if (word[23:0] !== expected_header[23:0])
+      if (!delay_free && word[23:0] !== expected_header[23:0])
         fail($sformatf("block %0d: delay %06h, expected %06h", strict_blocks, word[23:0], expected_header[23:0]));
+      if (restart_armed && first_sample >= 0 && expected_header[47:24] >= restart_base) begin
+        restart_armed = 1'b0;
+        check_pair_zero(first_sample - int'(word[39:24]));
+      end
       if (!offset_known) begin
         index_offset = word[39:24] - expected_header[39:24];
         offset_known = 1'b1;
@@ -499,6 +571,13 @@ module lestes_orx_tb;
                        strict_blocks, block_word, obs_ring_number[index % RING]));
         block_bad = 1'b1;
       end
+      if (strict && delay_free && first_sample >= 0 &&
+          obs_ring_number[index % RING] != obs_ring_number[first_sample % RING] + block_word) begin
+        fail($sformatf("block %0d word %0d: sample %0d, where the model pairs sample %0d",
+                       strict_blocks, block_word, obs_ring_number[index % RING],
+                       obs_ring_number[first_sample % RING] + block_word));
+        block_bad = 1'b1;
+      end
     end
     if (index >= 0)
       last_pair_index = index;
@@ -506,7 +585,7 @@ module lestes_orx_tb;
       want = expected[expected_pointer];
       expected_pointer++;
     end
-    if (strict && !block_bad) begin
+    if (strict && !block_bad && !delay_free) begin
       if (expected_full) begin
         if (word !== want) begin
           fail($sformatf("block %0d word %0d: %016h, model %016h", strict_blocks, block_word, word, want));
@@ -520,7 +599,7 @@ module lestes_orx_tb;
     if (block_word == 256) begin
       if (strict) begin
         if (!expected_full) begin
-          if (!block_bad && running_signature !== expected[expected_pointer])
+          if (!block_bad && !delay_free && running_signature !== expected[expected_pointer])
             fail($sformatf("block %0d (chain %0d): signature differs from the model", strict_blocks, header[50:48]));
           expected_pointer++;
         end
@@ -690,7 +769,6 @@ module lestes_orx_tb;
   // Control outputs must be known in every cycle after the first reset. The
   // data outputs are checked while their valid or acknowledge is high.
   bit check_outputs = 1'b0;
-  int reset_held = 0;
 
   always @(posedge clk_core) begin
     if (check_outputs && ($isunknown({cap_valid, sw_chain, sw_settle, scan_out}) ||
@@ -702,12 +780,6 @@ module lestes_orx_tb;
   always @(posedge clk_cfg) begin
     if (check_outputs && ($isunknown(cfg_ack) || (cfg_ack === 1'b1 && $isunknown(cfg_rdata))))
       fail($sformatf("unknown output: cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));
-    if (check_outputs && (!rst_cfg_n || !rst_core_n) && cfg_ack === 1'b1 && reset_held > 2)
-      fail("cfg_ack high while a register port reset is low");
-  end
-
-  always @(posedge clk_cfg) begin
-    reset_held = (!rst_cfg_n || !rst_core_n) ? reset_held + 1 : 0;
   end
 
   // Reset actions
@@ -816,6 +888,481 @@ module lestes_orx_tb;
     wait_restart();
   endtask
 
+  // Register port and its resets
+  //
+  // The monitor sees only ports. cfg_ack is a register on clk_cfg, so a rise
+  // first seen at one edge was made at the edge before, and is timed from it.
+  localparam real PORT_CYCLE = 2.0 * CFG_HALF;
+  localparam real PORT_ACK_WINDOW = 3.0 * PORT_CYCLE;
+  localparam logic [7:0] PORT_REGISTER = 8'h03;
+  localparam logic [31:0] PORT_RESET_VALUE = 32'd4096;
+  localparam logic [31:0] PORT_OLD_VALUE = 32'h5A5A5;
+  localparam logic [31:0] PORT_NEW_VALUE = 32'hC3C3C;
+  localparam logic [8:0] PORT_WORD = 9'h035;
+  localparam logic [63:0] PORT_WORD_OLD = 64'h1111_2222_3333_4444;
+  localparam logic [63:0] PORT_ZERO_OLD = 64'h5555_6666_7777_0001;
+  localparam logic [63:0] PORT_WORD_NEW = 64'h0BAD_F00D_1234_5678;
+  localparam real PORT_HOST_OFFSETS [3] = '{2.0, 20.0, 38.0};
+
+  realtime core_fall_time = 0.0;
+  realtime core_rise_time = 0.0;
+  realtime cfg_fall_time = 0.0;
+  realtime edge_time = 0.0;
+  logic ack_at_edge = 1'b0;
+  logic req_at_edge = 1'b0;
+  logic core_at_edge = 1'b1;
+  logic cfg_at_edge = 1'b1;
+
+  always @(negedge rst_core_n)
+    core_fall_time = $realtime;
+
+  always @(posedge rst_core_n)
+    core_rise_time = $realtime;
+
+  always @(negedge rst_cfg_n)
+    cfg_fall_time = $realtime;
+
+  always @(posedge clk_cfg) begin
+    if (check_outputs && cfg_ack === 1'b1 && ack_at_edge === 1'b0) begin
+      if (!cfg_at_edge)
+        fail("cfg_ack rose while rst_cfg_n was low");
+      else if (!core_at_edge && edge_time - core_fall_time > PORT_ACK_WINDOW)
+        fail($sformatf("cfg_ack rose %0.1f ns after rst_core_n fell, with the reset still low",
+                       edge_time - core_fall_time));
+      if (req_at_edge !== 1'b1)
+        fail("cfg_ack rose with cfg_req low");
+    end
+    if (check_outputs && !cfg_at_edge && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
+      fail($sformatf("cfg_ack %b, cfg_rdata %08h a clk_cfg edge after rst_cfg_n fell", cfg_ack, cfg_rdata));
+    ack_at_edge = cfg_ack;
+    req_at_edge = cfg_req;
+    core_at_edge = rst_core_n;
+    cfg_at_edge = rst_cfg_n;
+    edge_time = $realtime;
+  end
+
+  // One access as cfg_access, timed at the port. The host gives the request up
+  // when rst_cfg_n falls before the acknowledge, and can hold cfg_req for some
+  // cycles after it.
+  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                             input int hold, output bit acknowledged, output logic [31:0] read_data,
+                             output realtime request_time, output realtime ack_time);
+    int cycles;
+    acknowledged = 1'b0;
+    read_data = '0;
+    ack_time = 0.0;
+    @(posedge clk_cfg);
+    #1;
+    cfg_req = 1'b1;
+    cfg_we = write;
+    cfg_addr = address;
+    cfg_wdata = data;
+    request_time = $realtime;
+    cycles = 0;
+    while (!acknowledged && cfg_fall_time < request_time) begin
+      @(posedge clk_cfg);
+      cycles++;
+      if (cfg_fall_time < request_time && cfg_ack === 1'b1) begin
+        acknowledged = 1'b1;
+        read_data = cfg_rdata;
+        ack_time = $realtime - PORT_CYCLE;
+      end else if (cycles > CFG_TIMEOUT) begin
+        fail($sformatf("no acknowledge for address %02h", address));
+        finish_run();
+      end
+    end
+    if (!acknowledged)
+      return;
+    if (write && read_data !== 32'h0)
+      fail($sformatf("write of %02h acknowledged with cfg_rdata %08h", address, read_data));
+    repeat (hold) @(posedge clk_cfg);
+    #1;
+    cfg_req = 1'b0;
+    while (cfg_ack !== 1'b0) begin
+      @(posedge clk_cfg);
+      cycles++;
+      if (cycles > 2 * CFG_TIMEOUT) begin
+        fail($sformatf("acknowledge for address %02h stays high", address));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic port_state_write(input logic [8:0] address, input logic [63:0] word);
+    reg_write(REG_STATE_ADDR, {23'h0, address});
+    reg_write(REG_STATE_LO, word[31:0]);
+    reg_write(REG_STATE_HI, word[63:32]);
+    reg_write(REG_STATE_CMD, 32'h1);
+  endtask
+
+  // Register state before each access of a sweep: 0 writes DWELL, 1 reads it
+  // and 2 writes a tap word with STATE_CMD. Tap word 0 shows a STATE_CMD that
+  // runs again on the reset registers, which point it there with zero data.
+  task automatic port_setup(input int kind, output bit write, output logic [7:0] address,
+                            output logic [31:0] data);
+    write = kind != 1;
+    address = PORT_REGISTER;
+    data = kind == 0 ? PORT_NEW_VALUE : 32'h0;
+    if (kind == 2) begin
+      port_state_write(9'h0, PORT_ZERO_OLD);
+      port_state_write(PORT_WORD, PORT_WORD_OLD);
+      reg_write(REG_STATE_LO, PORT_WORD_NEW[31:0]);
+      reg_write(REG_STATE_HI, PORT_WORD_NEW[63:32]);
+      address = REG_STATE_CMD;
+      data = 32'h1;
+    end else begin
+      reg_write(PORT_REGISTER, PORT_OLD_VALUE);
+    end
+  endtask
+
+  // Outcome of one access that met a core reset: 0 when done before it (an
+  // acknowledge within three clk_cfg cycles of the fall, with its own data),
+  // 1 when dropped (acknowledged after the reset with data 0, and no effect
+  // after it), 2 when served after it on the reset registers. How soon the
+  // host side sees the reset is not given, so a request raised from three
+  // cycles before the fall to three after it may be dropped or served.
+  // Before that it has passed and cannot be served, and after that (or
+  // after the rise) it cannot be dropped.
+  task automatic port_core_check(input int kind, input logic [31:0] value, input realtime request_time,
+                                 input realtime ack_time, input realtime latency, input string point,
+                                 output int outcome);
+    logic [31:0] register;
+    logic [63:0] word_zero;
+    logic [63:0] word;
+    outcome = -1;
+    if (ack_time <= core_fall_time + PORT_ACK_WINDOW) begin
+      outcome = 0;
+      if (ack_time - request_time < latency - PORT_CYCLE)
+        fail($sformatf("%s: acknowledged %0.1f ns after the request, an undisturbed access takes %0.1f ns",
+                       point, ack_time - request_time, latency));
+    end else if (ack_time < core_rise_time) begin
+      fail($sformatf("%s: acknowledged during the core reset", point));
+    end
+    case (kind)
+      0: begin
+        reg_read(PORT_REGISTER, register);
+        if (outcome < 0 && register === PORT_NEW_VALUE)
+          outcome = 2;
+        else if (outcome < 0 && register === PORT_RESET_VALUE)
+          outcome = 1;
+        else if (outcome != 0 || register !== PORT_RESET_VALUE)
+          fail($sformatf("%s: DWELL reads %05h after a write acknowledged %0.1f ns after the fall", point,
+                         register, ack_time - core_fall_time));
+      end
+      1: begin
+        if (outcome < 0 && value === PORT_RESET_VALUE)
+          outcome = 2;
+        else if (outcome < 0 && value === 32'h0)
+          outcome = 1;
+        else if (outcome != 0 || value !== PORT_OLD_VALUE)
+          fail($sformatf("%s: DWELL read returned %05h, acknowledged %0.1f ns after the fall", point, value,
+                         ack_time - core_fall_time));
+      end
+      default: begin
+        state_read(9'h0, word_zero);
+        state_read(PORT_WORD, word);
+        if (outcome < 0 && word_zero === 64'h0 && word === PORT_WORD_OLD)
+          outcome = 2;
+        else if (outcome < 0 && word_zero === PORT_ZERO_OLD &&
+                 (word === PORT_WORD_OLD || (word === PORT_WORD_NEW && request_time < core_fall_time)))
+          outcome = 1;
+        else if (outcome != 0 || word_zero !== PORT_ZERO_OLD || word !== PORT_WORD_NEW)
+          fail($sformatf("%s: tap words 000 %016h and %03h %016h after a STATE_CMD acknowledged %0.1f ns after the fall",
+                         point, word_zero, PORT_WORD, word, ack_time - core_fall_time));
+      end
+    endcase
+    if (outcome == 1 && (request_time > core_fall_time + PORT_ACK_WINDOW || request_time > core_rise_time))
+      fail($sformatf("%s: dropped, but raised %0.1f ns after the fall", point, request_time - core_fall_time));
+    if (outcome == 2 && request_time + PORT_ACK_WINDOW < core_fall_time)
+      fail($sformatf("%s: served after the reset, but raised %0.1f ns before the fall", point,
+                     core_fall_time - request_time));
+  endtask
+
+  // A core reset that falls at each clk_cfg cycle of an access, from lead
+  // cycles before the request on, and at offsets clk_core cycles into it
+  task automatic port_core_sweep(input int kind, input logic [31:0] field);
+    int length;
+    int offsets;
+    int lead;
+    int count;
+    bit write;
+    bit acknowledged;
+    int outcome;
+    logic [7:0] address;
+    logic [31:0] data;
+    logic [31:0] value;
+    realtime request_time;
+    realtime ack_time;
+    realtime latency;
+    realtime whole;
+    int outcomes [3];
+    length = field[7:0];
+    offsets = field[15:8];
+    lead = field[23:16];
+    count = field[31:24];
+    outcomes = '{0, 0, 0};
+    run_free();
+    latency = 1.0e9;
+    repeat (4) begin
+      port_setup(kind, write, address, data);
+      repeat (lead) @(posedge clk_cfg);
+      port_access(write, address, data, 2, acknowledged, value, request_time, ack_time);
+      whole = $realtime - request_time;
+      if (ack_time - request_time < latency)
+        latency = ack_time - request_time;
+    end
+    for (int point = 0; point < count; point++) begin
+      for (int offset = 0; offset < offsets; offset++) begin
+        port_setup(kind, write, address, data);
+        fork
+          begin
+            repeat (lead) @(posedge clk_cfg);
+            port_access(write, address, data, 2, acknowledged, value, request_time, ack_time);
+          end
+          begin
+            repeat (point + 1) @(posedge clk_cfg);
+            #2;
+            repeat (offset) @(negedge clk_core);
+            core_reset(length);
+          end
+        join
+        port_core_check(kind, value, request_time, ack_time, latency,
+                        $sformatf("core reset of %0d cycles at cycle %0d and %0d clk_core cycles of an access of kind %0d",
+                                  length, point - lead, offset, kind), outcome);
+        if (outcome >= 0)
+          outcomes[outcome]++;
+      end
+    end
+    $display("core reset of %0d cycles in %0d accesses of kind %0d (%0.1f ns to cfg_ack, %0.1f ns in all): %0d done before it, %0d dropped, %0d served after it",
+             length, count * offsets, kind, latency, whole, outcomes[0], outcomes[1], outcomes[2]);
+    reg_write(PORT_REGISTER, PORT_RESET_VALUE);
+    reg_write(REG_STATE_ADDR, 32'h0);
+    reg_write(REG_STATE_LO, 32'h0);
+    reg_write(REG_STATE_HI, 32'h0);
+    wait_restart();
+  endtask
+
+  // A request raised in the first clk_cfg cycle after a core reset with the
+  // port idle, at each clk_core offset of the reset in a clk_cfg cycle
+  task automatic port_core_first(input int length);
+    bit acknowledged;
+    logic [31:0] value;
+    realtime request_time;
+    realtime ack_time;
+    run_free();
+    for (int offset = 0; offset < 6; offset++) begin
+      for (int write = 0; write < 2; write++) begin
+        reg_write(PORT_REGISTER, PORT_OLD_VALUE);
+        @(posedge clk_cfg);
+        #2;
+        repeat (offset) @(negedge clk_core);
+        core_reset(length);
+        port_access(write, PORT_REGISTER, PORT_NEW_VALUE, 0, acknowledged, value, request_time, ack_time);
+        if (write)
+          reg_read(PORT_REGISTER, value);
+        if (write && value !== PORT_NEW_VALUE)
+          fail($sformatf("DWELL reads %05h after a write in the first clk_cfg cycle after a core reset of %0d cycles",
+                         value, length));
+        if (!write && value !== PORT_RESET_VALUE)
+          fail($sformatf("DWELL read in the first clk_cfg cycle after a core reset of %0d cycles returned %05h",
+                         length, value));
+      end
+    end
+    reg_write(PORT_REGISTER, PORT_RESET_VALUE);
+    wait_restart();
+  endtask
+
+  // A host reset that falls at each clk_cfg cycle of a write or read of DWELL.
+  // The request is raised just after edge 0, so it passes at edge 2. A reset
+  // before edge 1 keeps it from running and one after edge 3 lets it run, and
+  // one between may do either. The first request after the reset shows which.
+  task automatic port_cfg_sweep(input bit read, input logic [31:0] field);
+    int length;
+    int count;
+    bit acknowledged;
+    logic [31:0] value;
+    logic [31:0] first;
+    logic [31:0] again;
+    realtime request_time;
+    realtime ack_time;
+    real offset;
+    int outcomes [2];
+    string point;
+    string kind;
+    length = field[7:0];
+    count = field[15:8];
+    kind = "write";
+    if (read)
+      kind = "read";
+    outcomes = '{0, 0};
+    for (int position = 0; position < count; position++) begin
+      for (int index = 0; index < 3; index++) begin
+        offset = PORT_HOST_OFFSETS[index];
+        point = $sformatf("host reset of %0d cycles at %0.1f ns after edge %0d of a %s", length, offset,
+                          position, kind);
+        reg_write(PORT_REGISTER, PORT_OLD_VALUE);
+        repeat (8) @(posedge clk_cfg);
+        fork
+          port_access(!read, PORT_REGISTER, PORT_NEW_VALUE, 0, acknowledged, value, request_time, ack_time);
+          begin
+            @(posedge clk_cfg);
+            #(position * PORT_CYCLE + offset);
+            rst_cfg_n = 1'b0;
+            cfg_req = 1'b0;
+            #(length * PORT_CYCLE);
+            rst_cfg_n = 1'b1;
+          end
+        join
+        if (read && acknowledged && value !== PORT_OLD_VALUE)
+          fail($sformatf("%s: read returned %05h", point, value));
+        if (read) begin
+          port_access(1'b0, REG_ID, 32'h0, 0, acknowledged, first, request_time, ack_time);
+          if (first !== BLOCK_ID)
+            fail($sformatf("%s: ID read in the first cycle after it returned %08h", point, first));
+        end else begin
+          port_access(1'b0, PORT_REGISTER, 32'h0, 0, acknowledged, first, request_time, ack_time);
+          repeat (20) @(posedge clk_cfg);
+          reg_read(PORT_REGISTER, again);
+          if (again !== first)
+            fail($sformatf("%s: DWELL read %05h in the first cycle after it and %05h later", point, first, again));
+          if (first !== PORT_OLD_VALUE && first !== PORT_NEW_VALUE)
+            fail($sformatf("%s: DWELL reads %05h", point, first));
+          else if (position == 0 && first !== PORT_OLD_VALUE)
+            fail($sformatf("%s: the write ran, but the request had not passed", point));
+          else if (position >= 3 && first !== PORT_NEW_VALUE)
+            fail($sformatf("%s: the write did not run, but the request had passed", point));
+          if (position == 1 || position == 2)
+            outcomes[first === PORT_NEW_VALUE]++;
+        end
+      end
+    end
+    if (!read)
+      $display("host reset of %0d cycles within a cycle of the passing edge: the write ran %0d times, %0d not",
+               length, outcomes[1], outcomes[0]);
+    reg_write(PORT_REGISTER, PORT_RESET_VALUE);
+  endtask
+
+  // A write that waits in the core for a swap whose sample clocks are stopped,
+  // met by a core reset. The streams run again once the reset has ended.
+  task automatic port_held_core(input logic [7:0] address, input logic [31:0] field);
+    int position;
+    int offset;
+    int length;
+    bit acknowledged;
+    logic [31:0] value;
+    realtime request_time;
+    realtime ack_time;
+    position = field[20:16];
+    offset = field[23:21];
+    length = field[31:24];
+    if (stream_go) begin
+      fail("held access: the sample clocks are running");
+      return;
+    end
+    fork
+      port_access(1'b1, address, {16'h0, field[15:0]}, 0, acknowledged, value, request_time, ack_time);
+      begin
+        @(posedge clk_cfg);
+        #(position * PORT_CYCLE + 2.0);
+        repeat (offset) @(negedge clk_core);
+        core_reset(length);
+        repeat (16) @(posedge clk_core);
+        run_free();
+      end
+    join
+    $display("write of %02h held in a swap, core reset of %0d cycles %0.1f ns after the request, acknowledged %0.1f ns after its end",
+             address, length, core_fall_time - request_time, ack_time - core_rise_time);
+    if (ack_time < core_rise_time)
+      fail($sformatf("write of %02h held in a swap acknowledged before the core reset ended", address));
+    wait_restart();
+  endtask
+
+  // The same with a host reset. A passed write runs once the swap has ended,
+  // and an ID read raised in the first cycle after the reset waits for it.
+  task automatic port_held_cfg(input logic [7:0] address, input logic [31:0] field);
+    int position;
+    real offset;
+    int length;
+    int guard;
+    bit acknowledged;
+    logic [31:0] value;
+    realtime request_time;
+    realtime ack_time;
+    realtime resume_time;
+    position = field[20:16];
+    offset = field[26:21];
+    length = field[31:27];
+    if (stream_go) begin
+      fail("held access: the sample clocks are running");
+      return;
+    end
+    fork
+      port_access(1'b1, address, {16'h0, field[15:0]}, 0, acknowledged, value, request_time, ack_time);
+      begin
+        @(posedge clk_cfg);
+        #(position * PORT_CYCLE + offset);
+        rst_cfg_n = 1'b0;
+        cfg_req = 1'b0;
+        #(length * PORT_CYCLE);
+        rst_cfg_n = 1'b1;
+      end
+    join
+    if (acknowledged)
+      fail($sformatf("write of %02h held in a swap was acknowledged", address));
+    fork
+      port_access(1'b0, REG_ID, 32'h0, 0, acknowledged, value, request_time, ack_time);
+      begin
+        repeat (300) @(posedge clk_core);
+        resume_time = $realtime;
+        run_free();
+      end
+    join
+    $display("write of %02h held in a swap, host reset at %0.1f ns after edge %0d: ID read in the first cycle acknowledged %0.1f ns after the streams ran again",
+             address, offset, position, ack_time - resume_time);
+    if (value !== BLOCK_ID)
+      fail($sformatf("ID read in the first cycle after a host reset returned %08h", value));
+    if (position >= 3 && ack_time < resume_time)
+      fail($sformatf("ID read after a host reset was served before the passed write of %02h ran", address));
+    guard = 0;
+    while (sw_settle !== 1'b0) begin
+      @(posedge clk_core);
+      guard++;
+      if (guard > 20000) begin
+        fail("the blank after a held write does not end");
+        return;
+      end
+    end
+  endtask
+
+  // A core reset and a stream reset, each low over its own span of clk_core
+  // cycles, with both sample clocks running
+  task automatic stale_resets(input bit reference_side, input logic [31:0] field);
+    int core_from;
+    int core_to;
+    int stream_from;
+    int stream_to;
+    int last;
+    core_from = field[7:0];
+    core_to = core_from + field[15:8];
+    stream_from = field[23:16];
+    stream_to = stream_from + field[31:24];
+    last = core_to > stream_to ? core_to : stream_to;
+    run_free();
+    @(negedge clk_core);
+    for (int cycle = 0; cycle <= last; cycle++) begin
+      rst_core_n = !(cycle >= core_from && cycle < core_to);
+      if (reference_side)
+        rst_ref_n = !(cycle >= stream_from && cycle < stream_to);
+      else
+        rst_obs_n = !(cycle >= stream_from && cycle < stream_to);
+      if (cycle < last)
+        @(negedge clk_core);
+    end
+    stream_restarted();
+    first_cycle_read();
+    wait_restart();
+  endtask
+
   // A host reset at each cycle of a register access
   task automatic sweep_cfg();
     logic [31:0] value;
@@ -1017,6 +1564,45 @@ module lestes_orx_tb;
       CALL_RESET_TIMED: begin
         reset_timed(data[16], data[17], data[15:0], data[27:20], data[18]);
       end
+      CALL_HOLD_FALL: begin
+        hold_fall(data[16], data[17], data[15:0]);
+      end
+      CALL_HOLD_RISE: begin
+        hold_rise(data);
+      end
+      CALL_STOP_REF: begin
+        stop_clock(1'b0, data[15:0], data[31:16]);
+      end
+      CALL_RESUME_REF: begin
+        resume_clock(1'b0, data[0]);
+      end
+      CALL_STOP_OBS: begin
+        stop_clock(1'b1, data[15:0], data[31:16]);
+      end
+      CALL_RESUME_OBS: begin
+        resume_clock(1'b1, data[0]);
+      end
+      CALL_ACQUIRE_END: begin
+        acquire_end(data[27], data[26], data[25:20], data[19:12], int'($signed(data[11:0])), address);
+      end
+      CALL_PORT_CORE_SWEEP: begin
+        port_core_sweep(address, data);
+      end
+      CALL_PORT_CORE_FIRST: begin
+        port_core_first(data);
+      end
+      CALL_PORT_CFG_SWEEP: begin
+        port_cfg_sweep(address[0], data);
+      end
+      CALL_PORT_HELD_CORE: begin
+        port_held_core(address, data);
+      end
+      CALL_PORT_HELD_CFG: begin
+        port_held_cfg(address, data);
+      end
+      CALL_STALE_RESETS: begin
+        stale_resets(address[0], data);
+      end
       default: begin
         fail($sformatf("unknown action %0d", action));
       end
@@ -1067,6 +1653,13 @@ module lestes_orx_tb;
     next_index = index;
     last_index = index - 1;
     index_known = 1'b1;
+    ref_lag = 0;
+    obs_lag = 0;
+    if (restart_marked) begin
+      restart_marked = 1'b0;
+      restart_armed = 1'b1;
+      restart_base = index;
+    end
     drive_samples();
   endtask
 
@@ -1081,6 +1674,162 @@ module lestes_orx_tb;
   // Outcome of the last branch read, where the specification leaves the order free
   int branch = 0;
 
+  // Held stream resets and a stopped sample clock
+  int hold_fall_sample = 0;
+
+  task automatic check_pair_zero(input int zero_sample);
+    $display("pair 0 is sample %0d after the release, the restart was seen over at sample %0d",
+             zero_sample - restart_release, restart_seen_over - restart_release);
+    if (zero_sample <= restart_release)
+      fail($sformatf("pair 0 of the new counts was taken %0d samples before the release",
+                     restart_release - zero_sample + 1));
+    else if (zero_sample > restart_seen_over)
+      fail($sformatf("pair 0 of the new counts was taken %0d samples after STATUS showed the restart over",
+                     zero_sample - restart_seen_over));
+  endtask
+
+  task automatic wait_restart_over();
+    logic [31:0] status;
+    for (int i = 0; i < 40; i++) begin
+      reg_read(REG_STATUS, status);
+      if (!status[6]) begin
+        restart_seen_over = sample_count;
+        restart_marked = 1'b1;
+        return;
+      end
+    end
+    fail("STATUS restart busy stays set");
+  endtask
+
+  task automatic drop_stream_reset(input bit reference_side);
+    if (reference_side)
+      rst_ref_n = 1'b0;
+    else
+      rst_obs_n = 1'b0;
+    if (settle_seen)
+      rise_restarted[$] = 1'b1;
+    hold_fall_sample = sample_count;
+  endtask
+
+  task automatic release_stream_reset();
+    rst_ref_n = 1'b1;
+    rst_obs_n = 1'b1;
+    restart_release = sample_count;
+    stream_restarted();
+  endtask
+
+  // A stream reset that falls now, or cycles core cycles after sw_chain next changes
+  task automatic hold_fall(input bit reference_side, input bit wait_switch, input int cycles);
+    logic [2:0] chain;
+    int guard;
+    chain = sw_chain;
+    run_free();
+    if (wait_switch) begin
+      guard = 0;
+      while (sw_chain === chain) begin
+        @(posedge clk_core);
+        guard++;
+        if (guard > 100000) begin
+          fail("no switch for the held stream reset");
+          return;
+        end
+      end
+      repeat (cycles) @(posedge clk_core);
+      #1;
+    end else begin
+      @(negedge clk_stream);
+    end
+    drop_stream_reset(reference_side);
+    $display("%s low after sample %0d", reference_side ? "rst_ref_n" : "rst_obs_n", last_index);
+  endtask
+
+  // Release after exactly samples rising edges of its clock in reset, then an
+  // access in the first host cycle after it
+  task automatic hold_rise(input int samples);
+    if (sample_count - hold_fall_sample > samples)
+      fail($sformatf("stream reset held %0d samples, longer than the %0d asked", sample_count - hold_fall_sample,
+                     samples));
+    do
+      @(negedge clk_stream);
+    while (sample_count - hold_fall_sample < samples);
+    release_stream_reset();
+    $display("stream reset released after %0d samples", sample_count - hold_fall_sample);
+    first_cycle_read();
+    wait_restart_over();
+  endtask
+
+  // One sample clock held low for a number of samples while the other runs
+  // on. The call returns wait samples into the stop.
+  task automatic stop_clock(input bit observation_side, input int samples, input int wait_samples);
+    run_free();
+    @(negedge clk_stream);
+    if (observation_side) begin
+      obs_stop_left = samples;
+      wait (obs_stopped);
+    end else begin
+      ref_stop_left = samples;
+      wait (ref_stopped);
+    end
+    $display("%s stopped for %0d samples after sample %0d", observation_side ? "clk_obs" : "clk_ref", samples,
+             last_index - (observation_side ? obs_lag : ref_lag));
+    repeat (wait_samples) @(posedge clk_stream);
+  endtask
+
+  task automatic resume_clock(input bit observation_side, input bit restart);
+    if (!(observation_side ? obs_stopped : ref_stopped))
+      fail($sformatf("%s ran again before the accesses made while it was stopped had finished",
+                     observation_side ? "clk_obs" : "clk_ref"));
+    if (observation_side)
+      wait (!obs_stopped);
+    else
+      wait (!ref_stopped);
+    restart_release = sample_count;
+    $display("%s runs again, %0d samples behind", observation_side ? "clk_obs" : "clk_ref",
+             observation_side ? obs_lag : ref_lag);
+    if (restart) begin
+      stream_restarted();
+      wait_restart_over();
+    end
+  endtask
+
+  // A CTRL write whose cfg_req rises at a clk_cfg edge, with the release of a
+  // stream reset placed offset ns from that edge, so that the write lands in
+  // the last cycles of the restart or just after it. The reset falls length
+  // samples before its release, or cycles core cycles after sw_chain changes.
+  task automatic acquire_end(input bit reference_side, input bit wait_switch, input int cycles,
+                             input int length, input int offset, input logic [31:0] control);
+    realtime start;
+    realtime release_time;
+    realtime fall_time;
+    int edges;
+    logic [31:0] unused;
+    run_free();
+    if (wait_switch)
+      hold_fall(reference_side, 1'b1, cycles);
+    @(posedge clk_cfg);
+    start = $realtime;
+    edges = int'((length * 2.0 * STREAM_HALF + 280.0) / (2.0 * CFG_HALF)) + 1;
+    release_time = start + edges * 2.0 * CFG_HALF + 1.0 + offset;
+    fall_time = release_time - length * 2.0 * STREAM_HALF;
+    fork
+      begin
+        repeat (edges - 1) @(posedge clk_cfg);
+        cfg_access(1'b1, REG_CTRL, control, unused);
+      end
+      begin
+        if (!wait_switch) begin
+          #(fall_time - start);
+          drop_stream_reset(reference_side);
+        end
+        #(release_time - $realtime);
+        release_stream_reset();
+      end
+    join
+    $display("%s released %0d ns from the CTRL request, after %0d samples in reset",
+             reference_side ? "rst_ref_n" : "rst_obs_n", offset, restart_release - hold_fall_sample);
+    wait_restart_over();
+  endtask
+
   task automatic run_ops();
     int pc;
     logic [63:0] op;
@@ -1283,6 +2032,15 @@ module lestes_orx_tb;
                    test_name, strict_blocks, lenient_blocks, rise_index.size());
           return;
         end
+        OP_CALL_WIDE: begin
+          do_call(int'(address[7:0]), op[39:32], data);
+        end
+        OP_DELAY_FREE: begin
+          delay_free = data[0];
+        end
+        OP_PORT_CALL: begin
+          do_call(op[47:40], op[39:32], data);
+        end
         default: begin
           fail($sformatf("unknown operation %016h at %0d", op, pc - 1));
           finish_run();
@@ -1307,7 +2065,15 @@ module lestes_orx_tb;
     idle_start.delete();
     idle_length.delete();
     ready_mode = 0;
+    ref_stop_left = 0;
+    obs_stop_left = 0;
+    wait (!ref_stopped && !obs_stopped);
     call_reset_all();
+    ref_lag = 0;
+    obs_lag = 0;
+    delay_free = 1'b0;
+    restart_marked = 1'b0;
+    restart_armed = 1'b0;
     rise_index.delete();
     rise_chain.delete();
     rise_paused.delete();
