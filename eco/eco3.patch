--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -8,6 +8,9 @@
 // clear withdraws its request, and once the core is idle after its reset it
 // acknowledges the dropped access with read data 0, so the access never runs
 // after the reset and no acknowledge comes while the core is in reset.
+// The request pin and the record of a passed request are outside the host
+// side's reset, so that a request that the host holds through that reset is
+// acknowledged with read data 0 once the core is idle and not passed again.
 `default_nettype none
 
 module cfg_port (
@@ -47,16 +50,31 @@
   logic [1:0]  core_state_sync;
   logic        command_req_sync;
   logic [31:0] read_hold;
+  logic        request_passed;
+
+  // The request pin is sampled in the host side's reset too, so that the
+  // record below sees a request dropped during the reset.
+  always_ff @(posedge clk_cfg) begin
+    req_q <= cfg_req;
+  end
+
+  // Set while the request that the host holds has been passed, and cleared
+  // once the host drops it. It has no reset, because it must carry a passed
+  // request across rst_cfg_n. It follows command_req, which the core sees,
+  // since a reset that falls at the passing edge may reach command_req and
+  // waiting on different sides of that edge. At power-up with cfg_req high it
+  // starts random.
+  always_ff @(posedge clk_cfg) begin
+    request_passed <= req_q && (request_passed || command_req);
+  end
 
   // host pins
   always_ff @(posedge clk_cfg) begin
     if (rst_cfg) begin
-      req_q <= 1'b0;
       we_q <= 1'b0;
       addr_q <= '0;
       wdata_q <= '0;
     end else begin
-      req_q <= cfg_req;
       we_q <= cfg_we;
       addr_q <= cfg_addr;
       wdata_q <= cfg_wdata;
@@ -81,8 +99,12 @@
       cfg_ack <= 1'b0;
       cfg_rdata <= '0;
     end else begin
+      // A held request that was passed before a reset is not passed again. The
+      // host side only waits, and acknowledges it as a dropped access.
       if (req_q && !waiting && !cfg_ack && core_state_sync == CORE_IDLE) begin
-        command_req <= 1'b1;
+        if (!request_passed) begin
+          command_req <= 1'b1;
+        end
         command_we <= we_q;
         command_addr <= addr_q;
         command_wdata <= wdata_q;
--- a/tb/lestes_orx_tb.sv
+++ b/tb/lestes_orx_tb.sv
@@ -68,6 +68,11 @@
   localparam int CALL_PORT_HELD_CORE = 23;
   localparam int CALL_PORT_HELD_CFG = 24;
   localparam int CALL_STALE_RESETS = 25;
+  localparam int CALL_PORT_HOLD_SWEEP = 26;
+  localparam int CALL_PORT_HOLD_CORE = 27;
+  localparam int CALL_PORT_ACKED_SWEEP = 28;
+  localparam int CALL_PORT_EARLIEST = 29;
+  localparam int CALL_PORT_BUSY = 37;
 
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_CTRL = 8'h01;
@@ -1334,6 +1339,1082 @@
     end
   endtask
 
+  // Requests held through a host reset
+  //
+  // A point raises one access at edge 0 of its own count, lead cycles after
+  // the setup, and rst_cfg_n falls offset ns after edge position. Kinds: 0
+  // writes DWELL, 1 reads it, 2 writes a tap word with STATE_CMD and 3 writes
+  // SWITCH. Hosts: 0 holds cfg_req until it takes an acknowledge, 1 drops it
+  // with the reset and repeats the access in the first cycle after it, 2 drops
+  // it for one clk_cfg edge in the reset and raises it again there, and 3 is a
+  // bridge that drops a DWELL write at its acknowledge and raises the access
+  // of the point inside the reset. A request passes at edge 2, so a reset in
+  // position 0 comes before it and one from position 3 on after it.
+  localparam int HOLD_LEAD = 4;
+  localparam logic [7:0] REG_SWITCH = 8'h07;
+
+  int hold_acks = 0;
+  logic hold_ack_before = 1'b0;
+
+  always @(posedge clk_cfg) begin
+    if (cfg_ack === 1'b1 && hold_ack_before !== 1'b1)
+      hold_acks++;
+    hold_ack_before = cfg_ack;
+  end
+
+  function automatic logic [2:0] next_in_mask(input logic [2:0] chain, input logic [7:0] mask);
+    for (int step = 1; step <= 8; step++)
+      if (mask[(chain + step) % 8])
+        return (chain + step) % 8;
+    return chain;
+  endfunction
+
+  // Setup before a point, the access that it makes, and the state read back
+  task automatic hold_setup(input int kind, input bit fresh, output bit write, output logic [7:0] address,
+                            output logic [31:0] data);
+    write = kind != 1;
+    address = PORT_REGISTER;
+    data = kind == 1 ? 32'h0 : PORT_NEW_VALUE;
+    case (kind)
+      2: begin
+        if (fresh)
+          port_state_write(9'h0, PORT_ZERO_OLD);
+        port_state_write(PORT_WORD, PORT_WORD_OLD);
+        reg_write(REG_STATE_LO, PORT_WORD_NEW[31:0]);
+        reg_write(REG_STATE_HI, PORT_WORD_NEW[63:32]);
+        address = REG_STATE_CMD;
+        data = 32'h1;
+      end
+      3: begin
+        address = REG_SWITCH;
+        data = 32'h1;
+      end
+      default: begin
+        reg_write(PORT_REGISTER, PORT_OLD_VALUE);
+      end
+    endcase
+  endtask
+
+  // The host of one point. taken counts the acknowledges that it took, and
+  // early is set when the first came ahead of the host reset.
+  task automatic hold_host(input int host, input bit write, input logic [7:0] address, input logic [31:0] data,
+                           input int position, input real offset, input int length, input int bridge_wait,
+                           output int taken, output bit early, output bit repeated,
+                           output logic [31:0] read_data, output realtime ack_time,
+                           output realtime request_time);
+    int cycles;
+    bit seen_reset;
+    taken = 0;
+    early = 1'b0;
+    repeated = 1'b0;
+    read_data = 'x;
+    ack_time = 0.0;
+    repeat (HOLD_LEAD) @(posedge clk_cfg);
+    #1;
+    cfg_req = 1'b1;
+    cfg_we = host == 3 ? 1'b1 : write;
+    cfg_addr = host == 3 ? PORT_REGISTER : address;
+    cfg_wdata = host == 3 ? PORT_NEW_VALUE : data;
+    request_time = $realtime;
+    cycles = 0;
+    seen_reset = 1'b0;
+    while (taken == 0) begin
+      @(posedge clk_cfg);
+      cycles++;
+      if (cycles > CFG_TIMEOUT) begin
+        fail($sformatf("held request: no acknowledge for address %02h", cfg_addr));
+        finish_run();
+      end
+      if (cfg_ack === 1'b1) begin
+        taken = 1;
+        read_data = cfg_rdata;
+        ack_time = $realtime - PORT_CYCLE;
+        early = cfg_fall_time < request_time || cfg_fall_time > ack_time;
+        #1;
+        cfg_req = 1'b0;
+      end else if (!seen_reset && cfg_fall_time > request_time) begin
+        seen_reset = 1'b1;
+        if (host == 2) begin
+          #1;
+          cfg_req = 1'b1;
+          repeated = 1'b1;
+        end else if (host == 1) begin
+          wait (rst_cfg_n === 1'b1);
+          @(posedge clk_cfg);
+          #1;
+          cfg_req = 1'b1;
+          repeated = 1'b1;
+        end
+      end
+    end
+    if (host == 3) begin
+      // the bridge: reset offset ns after the edge at which it took the write's
+      // acknowledge plus position cycles, the next access bridge_wait edges into it
+      early = 1'b0;
+      fork
+        begin
+          #(position * PORT_CYCLE + offset - 1.0);
+          rst_cfg_n = 1'b0;
+          #(length * PORT_CYCLE);
+          rst_cfg_n = 1'b1;
+        end
+        begin
+          #(position * PORT_CYCLE + offset - 1.0);
+          @(posedge clk_cfg);
+          repeat (bridge_wait) @(posedge clk_cfg);
+          #1;
+          if (rst_cfg_n !== 1'b0)
+            fail("bridge: the next access comes after the host reset");
+          cfg_req = 1'b1;
+          cfg_we = write;
+          cfg_addr = address;
+          cfg_wdata = data;
+          request_time = $realtime;
+          repeated = 1'b1;
+        end
+      join
+      cycles = 0;
+      while (taken == 1) begin
+        @(posedge clk_cfg);
+        cycles++;
+        if (cycles > CFG_TIMEOUT) begin
+          fail($sformatf("bridge: no acknowledge for address %02h raised in the host reset", address));
+          finish_run();
+        end
+        if (cfg_ack === 1'b1) begin
+          taken = 2;
+          read_data = cfg_rdata;
+          ack_time = $realtime - PORT_CYCLE;
+          #1;
+          cfg_req = 1'b0;
+        end
+      end
+    end
+    cycles = 0;
+    while (cfg_ack !== 1'b0 || rst_cfg_n !== 1'b1) begin
+      @(posedge clk_cfg);
+      cycles++;
+      if (cycles > CFG_TIMEOUT) begin
+        fail("held request: acknowledge stays high");
+        finish_run();
+      end
+    end
+  endtask
+
+  // Switches seen on sw_settle since record first, each to the chain after
+  // the one before in the mask. They are checked here, not against the model.
+  task automatic hold_switches(input int first, input logic [2:0] chain, input logic [7:0] mask,
+                               input string point, output int count);
+    int guard;
+    logic [2:0] previous;
+    // a switch that the core still holds is served at the end of a blank of 64 samples
+    repeat (40) @(posedge clk_cfg);
+    guard = 0;
+    while (sw_settle !== 1'b0) begin
+      @(posedge clk_cfg);
+      guard++;
+      if (guard > 200) begin
+        fail($sformatf("%s: the blank does not end", point));
+        break;
+      end
+    end
+    repeat (40) @(posedge clk_cfg);
+    count = rise_index.size() - first;
+    previous = chain;
+    for (int record = first; record < rise_index.size(); record++) begin
+      if (rise_chain[record] !== next_in_mask(previous, mask))
+        fail($sformatf("%s: switch to chain %0d after chain %0d, chain %0d skipped", point, rise_chain[record],
+                       previous, next_in_mask(previous, mask)));
+      previous = rise_chain[record];
+    end
+    switches_checked = rise_index.size();
+  endtask
+
+  // Outcome of one point. passed is 0 before the passing edge, 1 within a
+  // cycle of it and 2 after it.
+  task automatic hold_check(input int kind, input int host, input int passed, input int taken, input bit early,
+                            input bit repeated, input logic [31:0] read_data, input int acks, input int switches,
+                            input string point);
+    logic [31:0] register;
+    logic [63:0] word_zero;
+    logic [63:0] word;
+    int expected_acks;
+    expected_acks = host == 3 ? 2 : 1;
+    if (acks != expected_acks)
+      fail($sformatf("%s: %0d acknowledges, expected %0d", point, acks, expected_acks));
+    if ((host == 1 || host == 2) && repeated == early)
+      fail($sformatf("%s: the host repeated the access %0d times", point, repeated));
+    case (kind)
+      0: begin
+        reg_read(PORT_REGISTER, register);
+        if (register !== PORT_NEW_VALUE)
+          fail($sformatf("%s: DWELL reads %05h after the write", point, register));
+      end
+      1: begin
+        if (host == 3) begin
+          if (read_data !== PORT_NEW_VALUE)
+            fail($sformatf("%s: read raised in the reset after a DWELL write returned %05h", point, read_data));
+        end else if (early || repeated || passed == 0) begin
+          if (read_data !== PORT_OLD_VALUE)
+            fail($sformatf("%s: read returned %05h, expected %05h", point, read_data, PORT_OLD_VALUE));
+        end else if (passed == 2 && read_data !== 32'h0) begin
+          fail($sformatf("%s: held read passed before the reset returned %05h, not 0", point, read_data));
+        end else if (read_data !== 32'h0 && read_data !== PORT_OLD_VALUE) begin
+          fail($sformatf("%s: read returned %05h", point, read_data));
+        end
+      end
+      2: begin
+        state_read(9'h0, word_zero);
+        state_read(PORT_WORD, word);
+        if (word_zero !== PORT_ZERO_OLD || word !== PORT_WORD_NEW)
+          fail($sformatf("%s: tap words 000 %016h and %03h %016h after a STATE_CMD", point, word_zero, PORT_WORD,
+                         word));
+      end
+      default: begin
+        if (host == 0 || host == 3 || early || passed == 0) begin
+          if (switches != 1)
+            fail($sformatf("%s: %0d switches for one SWITCH write", point, switches));
+        end else if (passed == 2) begin
+          if (switches != 2)
+            fail($sformatf("%s: %0d switches for a SWITCH write passed before the reset and repeated after it",
+                           point, switches));
+        end else if (switches != 1 && switches != 2) begin
+          fail($sformatf("%s: %0d switches for a SWITCH write repeated after the reset", point, switches));
+        end
+      end
+    endcase
+  endtask
+
+  // Held requests met by rst_cfg_n alone: argument bits 1:0 kind and 3:2 host,
+  // data bits 7:0 reset length, 15:8 positions, 19:16 the bridge's wait and
+  // 31:24 the chain mask of SWITCH writes
+  task automatic port_hold_sweep(input logic [7:0] argument, input logic [31:0] field);
+    int kind;
+    int host;
+    int length;
+    int count;
+    int bridge_wait;
+    logic [7:0] mask;
+    bit write;
+    logic [7:0] address;
+    logic [31:0] data;
+    int taken;
+    bit early;
+    bit repeated;
+    logic [31:0] read_data;
+    realtime ack_time;
+    realtime request_time;
+    int acks;
+    int first;
+    int switches;
+    int passed;
+    logic [2:0] chain;
+    real offset;
+    string point;
+    int outcomes [2];
+    kind = argument[1:0];
+    host = argument[3:2];
+    length = field[7:0];
+    count = field[15:8];
+    bridge_wait = field[19:16];
+    mask = field[31:24];
+    outcomes = '{0, 0};
+    run_free();
+    for (int position = 0; position < count; position++) begin
+      for (int index = 0; index < 3; index++) begin
+        offset = PORT_HOST_OFFSETS[index];
+        point = $sformatf("host %0d, kind %0d: host reset of %0d cycles at %0.1f ns after edge %0d", host, kind,
+                          length, offset, position);
+        hold_setup(kind, position == 0 && index == 0, write, address, data);
+        chain = sw_chain;
+        first = rise_index.size();
+        acks = hold_acks;
+        fork
+          hold_host(host, write, address, data, position, offset, length, bridge_wait, taken, early, repeated,
+                    read_data, ack_time, request_time);
+          if (host != 3) begin
+            repeat (HOLD_LEAD) @(posedge clk_cfg);
+            #(position * PORT_CYCLE + offset);
+            rst_cfg_n = 1'b0;
+            if (host != 0)
+              cfg_req = 1'b0;
+            #(length * PORT_CYCLE);
+            rst_cfg_n = 1'b1;
+          end
+        join
+        repeat (30) @(posedge clk_cfg);
+        switches = 0;
+        if (kind == 3)
+          hold_switches(first, chain, mask, point, switches);
+        acks = hold_acks - acks;
+        passed = position == 0 ? 0 : position < 3 ? 1 : 2;
+        if (host == 3)
+          passed = 2;
+        hold_check(kind, host, passed, taken, early, repeated, read_data, acks, switches, point);
+        if (passed == 1 && !early && host == 0 && kind == 1)
+          outcomes[read_data === 32'h0]++;
+        if (passed == 1 && !early && host != 0 && host != 3 && kind == 3)
+          outcomes[switches == 2]++;
+      end
+    end
+    if (outcomes[0] + outcomes[1] > 0)
+      $display("host %0d, kind %0d, reset of %0d cycles within a cycle of the passing edge: %0d ran before it, %0d after it",
+               host, kind, length, outcomes[1], outcomes[0]);
+  endtask
+
+  // A request held through rst_cfg_n at position, and rst_core_n falling at
+  // each clk_cfg cycle from first cycles after rst_cfg_n on (before it when
+  // negative): argument kind 1 or 2, data bits 7:0 core reset length in
+  // clk_core cycles, 15:8 first cycle plus 16, 23:16 cycles, 31:24 position.
+  task automatic port_hold_core(input logic [7:0] argument, input logic [31:0] field);
+    int kind;
+    int length;
+    int from;
+    int span;
+    int position;
+    bit write;
+    logic [7:0] address;
+    logic [31:0] data;
+    int taken;
+    bit early;
+    bit repeated;
+    logic [31:0] read_data;
+    realtime ack_time;
+    realtime request_time;
+    realtime latency;
+    realtime cfg_rise;
+    int acks;
+    int passed;
+    bit ran_before;
+    bit ran_after;
+    logic [63:0] word_zero;
+    logic [63:0] word;
+    string point;
+    int outcomes [3];
+    kind = argument[1:0];
+    length = field[7:0];
+    from = int'(field[15:8]) - 16;
+    span = field[23:16];
+    position = field[31:24];
+    passed = position == 0 ? 0 : position < 3 ? 1 : 2;
+    outcomes = '{0, 0, 0};
+    run_free();
+    // an undisturbed access of the same kind gives the latency
+    hold_setup(kind, 1'b1, write, address, data);
+    hold_host(0, write, address, data, 0, 0.0, 0, 0, taken, early, repeated, read_data, ack_time, request_time);
+    latency = ack_time - request_time;
+    ran_after = 1'b0;
+    for (int cycle = from; cycle < from + span; cycle++) begin
+      point = $sformatf("kind %0d: host reset at 20.0 ns after edge %0d, core reset of %0d cycles %0d clk_cfg cycles after it",
+                        kind, position, length, cycle);
+      hold_setup(kind, ran_after, write, address, data);
+      acks = hold_acks;
+      fork
+        hold_host(0, write, address, data, position, 20.0, 4, 0, taken, early, repeated, read_data, ack_time,
+                  request_time);
+        begin
+          repeat (HOLD_LEAD) @(posedge clk_cfg);
+          #(position * PORT_CYCLE + 20.0);
+          rst_cfg_n = 1'b0;
+          #(4 * PORT_CYCLE);
+          rst_cfg_n = 1'b1;
+        end
+        begin
+          @(posedge clk_cfg);
+          #((HOLD_LEAD - 1 + position + cycle) * PORT_CYCLE + 20.0);
+          rst_core_n = 1'b0;
+          repeat (length) @(negedge clk_core);
+          rst_core_n = 1'b1;
+          stream_restarted();
+        end
+      join
+      repeat (30) @(posedge clk_cfg);
+      acks = hold_acks - acks;
+      cfg_rise = cfg_fall_time + 4 * PORT_CYCLE;
+      if (acks != 1)
+        fail($sformatf("%s: %0d acknowledges, expected 1", point, acks));
+      if (!early && ack_time < core_rise_time && ack_time > core_fall_time + PORT_ACK_WINDOW)
+        fail($sformatf("%s: acknowledged during the core reset", point));
+      if (kind == 1) begin
+        ran_before = read_data === PORT_OLD_VALUE;
+        ran_after = read_data === PORT_RESET_VALUE;
+        if (!ran_before && !ran_after && read_data !== 32'h0)
+          fail($sformatf("%s: read returned %05h", point, read_data));
+        if (early && !ran_before)
+          fail($sformatf("%s: read acknowledged before the host reset returned %05h", point, read_data));
+        if (!early && passed == 2 && read_data !== 32'h0)
+          fail($sformatf("%s: held read passed before the host reset returned %05h, not 0", point, read_data));
+      end else begin
+        state_read(9'h0, word_zero);
+        state_read(PORT_WORD, word);
+        ran_before = word === PORT_WORD_NEW;
+        ran_after = word_zero === 64'h0;
+        if ((word_zero !== PORT_ZERO_OLD && word_zero !== 64'h0) || (word !== PORT_WORD_OLD && word !== PORT_WORD_NEW))
+          fail($sformatf("%s: tap words 000 %016h and %03h %016h", point, word_zero, PORT_WORD, word));
+        if (ran_before && ran_after)
+          fail($sformatf("%s: the STATE_CMD ran before the core reset and again after it", point));
+        if (early && !ran_before)
+          fail($sformatf("%s: a STATE_CMD acknowledged before the resets left tap word %03h at %016h", point,
+                         PORT_WORD, word));
+        if (early && read_data !== 32'h0)
+          fail($sformatf("%s: write acknowledged with cfg_rdata %08h", point, read_data));
+        if (!early && read_data !== 32'h0)
+          fail($sformatf("%s: held write acknowledged with cfg_rdata %08h", point, read_data));
+      end
+      // A request passed before rst_cfg_n is never passed again, so it cannot run
+      // on the registers that a later core reset cleared. A core reset from
+      // three cycles after the request on meets it passed (as port_core_check).
+      if (!early && passed == 2 && ran_after && core_fall_time > request_time + PORT_ACK_WINDOW)
+        fail($sformatf("%s: a request passed before the host reset ran after the core reset", point));
+      // One not passed while the core reset is low with the host reset is
+      // served once after both.
+      if (!early && passed == 0 && core_fall_time < cfg_rise && !ran_after)
+        fail($sformatf("%s: a request held through both resets was not served after them", point));
+      // After both resets the host side passes a held request as it would a new
+      // one, so once an undisturbed access would have been acknowledged it has
+      // passed, and a core reset then drops it or meets it done.
+      if (ran_after && core_fall_time > cfg_rise + latency)
+        fail($sformatf("%s: served after a core reset that fell %0.1f ns after the host reset ended", point,
+                       core_fall_time - cfg_rise));
+      outcomes[ran_after ? 2 : ran_before ? 0 : 1]++;
+      wait_restart();
+    end
+    $display("kind %0d, host reset after edge %0d, core reset of %0d cycles from cycle %0d to %0d: %0d ran before, %0d dropped, %0d ran after",
+             kind, position, length, from, from + span - 1, outcomes[0], outcomes[1], outcomes[2]);
+    reg_write(PORT_REGISTER, PORT_RESET_VALUE);
+    reg_write(REG_STATE_ADDR, 32'h0);
+    reg_write(REG_STATE_LO, 32'h0);
+    reg_write(REG_STATE_HI, 32'h0);
+  endtask
+
+  // Power-up with every reset low from time 0, and cfg_req either low or held
+  // high with a DWELL write. The record of a passed request has no reset, so a
+  // held request is either served once or acknowledged with cfg_rdata 0
+  // without running. Control outputs are checked from the end of the resets,
+  // 180 ns after power-up.
+  task automatic power_up(input bit held);
+    int cycles;
+    int acks;
+    logic [31:0] value;
+    logic [31:0] read_data;
+    if (held) begin
+      cfg_req = 1'b1;
+      cfg_we = 1'b1;
+      cfg_addr = PORT_REGISTER;
+      cfg_wdata = PORT_NEW_VALUE;
+    end
+    stream_go = 1'b1;
+    repeat (5) @(negedge clk_cfg);
+    rst_core_n = 1'b1;
+    rst_ref_n = 1'b1;
+    rst_obs_n = 1'b1;
+    rst_cfg_n = 1'b1;
+    stream_restarted();
+    check_outputs = 1'b1;
+    acks = hold_acks;
+    if ($isunknown({cfg_ack, cap_valid, sw_chain, sw_settle}) || cfg_ack !== 1'b0)
+      fail($sformatf("power-up: cfg_ack %b cap_valid %b sw_chain %b sw_settle %b as the resets end", cfg_ack,
+                     cap_valid, sw_chain, sw_settle));
+    if (!held) begin
+      first_cycle_read();
+    end else begin
+      cycles = 0;
+      while (cfg_ack !== 1'b1) begin
+        @(posedge clk_cfg);
+        cycles++;
+        if (cycles > CFG_TIMEOUT) begin
+          fail("power-up: no acknowledge for the request held through the resets");
+          finish_run();
+        end
+      end
+      read_data = cfg_rdata;
+      #1;
+      cfg_req = 1'b0;
+      while (cfg_ack !== 1'b0)
+        @(posedge clk_cfg);
+      repeat (30) @(posedge clk_cfg);
+      if (hold_acks - acks != 1)
+        fail($sformatf("power-up: %0d acknowledges for the request held through the resets", hold_acks - acks));
+      if (read_data !== 32'h0)
+        fail($sformatf("power-up: held write acknowledged with cfg_rdata %08h", read_data));
+      reg_read(PORT_REGISTER, value);
+      if (value !== PORT_NEW_VALUE && value !== PORT_RESET_VALUE)
+        fail($sformatf("power-up: DWELL reads %05h after a write held through the resets", value));
+      $display("power-up with a held DWELL write: %s", value === PORT_NEW_VALUE ? "served" : "acknowledged without running");
+      reg_write(PORT_REGISTER, PORT_RESET_VALUE);
+    end
+    wait_restart();
+  endtask
+
+  // Requests kept past the host reset
+  //
+  // cfg_edges counts rising clk_cfg edges from the last rise of rst_cfg_n, and
+  // ack_edge is that count at the edge at which cfg_ack last rose. settle_time
+  // is the first rise of sw_settle after settle_from.
+  int cfg_edges = 0;
+  int ack_edge = -1;
+  logic edge_ack_before = 1'b0;
+  realtime fifth_edge_time = 0.0;
+  realtime settle_from = 0.0;
+  realtime settle_time = 0.0;
+  realtime settle_low = 0.0;
+  realtime settle_high = -1.0;
+
+  always @(posedge rst_cfg_n)
+    cfg_edges = 0;
+
+  always @(posedge clk_cfg) begin
+    if (cfg_ack === 1'b1 && edge_ack_before !== 1'b1)
+      ack_edge = cfg_edges;
+    cfg_edges++;
+    if (cfg_edges == 5)
+      fifth_edge_time = $realtime;
+    edge_ack_before = cfg_ack;
+  end
+
+  always @(sw_settle)
+    if (sw_settle === 1'b1 && settle_time < settle_from)
+      settle_time = $realtime;
+
+  // The host raises one access and keeps cfg_req high until it takes an
+  // acknowledge that rose after rst_cfg_n fell. One seen before the reset is
+  // noted with its read data. Start 0 raises the access just after edge 0,
+  // 1 two edges into the reset and 2 just after the first edge after it.
+  task automatic keep_host(input bit write, input logic [7:0] address, input logic [31:0] data, input int start,
+                           input realtime point_time, output bit seen_before, output logic [31:0] first_data,
+                           output logic [31:0] read_data);
+    int cycles;
+    bit taken;
+    seen_before = 1'b0;
+    first_data = 'x;
+    read_data = 'x;
+    repeat (HOLD_LEAD) @(posedge clk_cfg);
+    if (start == 1) begin
+      wait (rst_cfg_n === 1'b0);
+      repeat (2) @(posedge clk_cfg);
+    end else if (start == 2) begin
+      wait (rst_cfg_n === 1'b0);
+      wait (rst_cfg_n === 1'b1);
+      @(posedge clk_cfg);
+    end
+    #1;
+    cfg_req = 1'b1;
+    cfg_we = write;
+    cfg_addr = address;
+    cfg_wdata = data;
+    taken = 1'b0;
+    cycles = 0;
+    while (!taken) begin
+      @(posedge clk_cfg);
+      cycles++;
+      if (cycles > CFG_TIMEOUT) begin
+        fail($sformatf("kept request: no acknowledge after the host reset for address %02h", address));
+        finish_run();
+      end
+      if (cfg_ack === 1'b1 && cfg_fall_time > point_time && $realtime - PORT_CYCLE > cfg_fall_time) begin
+        taken = 1'b1;
+        read_data = cfg_rdata;
+        #1;
+        cfg_req = 1'b0;
+      end else if (cfg_ack === 1'b1 && !seen_before) begin
+        seen_before = 1'b1;
+        first_data = cfg_rdata;
+      end
+    end
+    cycles = 0;
+    while (cfg_ack !== 1'b0 || rst_cfg_n !== 1'b1) begin
+      @(posedge clk_cfg);
+      cycles++;
+      if (cycles > CFG_TIMEOUT) begin
+        fail("kept request: acknowledge stays high");
+        finish_run();
+      end
+    end
+  endtask
+
+  // rst_cfg_n falls offset ns and position cycles after edge 0, or after
+  // cfg_ack rises when after_ack is set
+  task automatic keep_reset(input bit after_ack, input int position, input real offset, input int length);
+    repeat (HOLD_LEAD) @(posedge clk_cfg);
+    if (after_ack)
+      wait (cfg_ack === 1'b1);
+    #(position * PORT_CYCLE + offset);
+    rst_cfg_n = 1'b0;
+    #(length * PORT_CYCLE);
+    rst_cfg_n = 1'b1;
+  endtask
+
+  // Acknowledge seen, then the host reset with cfg_req still high: argument
+  // kind 1 or 3, data bits 7:0 reset length, 15:8 positions after the
+  // acknowledge and 31:24 the chain mask of SWITCH writes
+  task automatic port_acked_sweep(input logic [7:0] argument, input logic [31:0] field);
+    int kind;
+    int length;
+    int count;
+    logic [7:0] mask;
+    bit write;
+    logic [7:0] address;
+    logic [31:0] data;
+    bit seen_before;
+    logic [31:0] first_data;
+    logic [31:0] read_data;
+    realtime point_time;
+    int acks;
+    int first;
+    int switches;
+    logic [2:0] chain;
+    real offset;
+    string point;
+    kind = argument[1:0];
+    length = field[7:0];
+    count = field[15:8];
+    mask = field[31:24];
+    run_free();
+    for (int position = 0; position < count; position++) begin
+      for (int index = 0; index < 3; index++) begin
+        offset = PORT_HOST_OFFSETS[index];
+        point = $sformatf("kind %0d: host reset of %0d cycles at %0.1f ns after edge %0d from the acknowledge", kind,
+                          length, offset, position);
+        hold_setup(kind, 1'b0, write, address, data);
+        chain = sw_chain;
+        first = rise_index.size();
+        acks = hold_acks;
+        point_time = $realtime;
+        fork
+          keep_host(write, address, data, 0, point_time, seen_before, first_data, read_data);
+          keep_reset(1'b1, position, offset, length);
+        join
+        repeat (30) @(posedge clk_cfg);
+        acks = hold_acks - acks;
+        if (!seen_before)
+          fail($sformatf("%s: the acknowledge was not seen before the reset", point));
+        if (acks != 2)
+          fail($sformatf("%s: %0d acknowledges, expected one before the reset and one after it", point, acks));
+        if (read_data !== 32'h0)
+          fail($sformatf("%s: acknowledged after the reset with cfg_rdata %08h, not 0", point, read_data));
+        if (kind == 1 && first_data !== PORT_OLD_VALUE)
+          fail($sformatf("%s: read acknowledged before the reset returned %05h", point, first_data));
+        if (kind == 3) begin
+          hold_switches(first, chain, mask, point, switches);
+          if (switches != 1)
+            fail($sformatf("%s: %0d switches for one SWITCH write", point, switches));
+        end
+      end
+    end
+    $display("kind %0d, reset of %0d cycles from 0 to %0d cycles after the acknowledge: %0d points with cfg_req kept high",
+             kind, length, count - 1, 3 * count);
+  endtask
+
+  // Earliest pass and acknowledge after the host reset: argument bits 1:0
+  // kind, 4:2 variant, data bits 7:0 reset length, 15:8 first and 23:16 last
+  // position, 31:24 the chain mask. Variants: 0 kept from edge 0 and passed
+  // before the reset, 1 kept from edge 0 and not passed, 2 raised in the
+  // reset, 3 raised after it, and 4 undisturbed SWITCH writes, one a
+  // position.
+  //
+  // A pass is seen through its SWITCH, as the rise of sw_settle after the
+  // passing edge, which is edge 2 for an undisturbed write. That delay varies
+  // by about two clk_core cycles and a pass one edge off moves it by a whole
+  // clk_cfg cycle, so it must lie within half a cycle of the middle of the
+  // undisturbed writes' range.
+  task automatic port_earliest(input logic [7:0] argument, input logic [31:0] field);
+    int kind;
+    int variant;
+    int length;
+    int from;
+    int to;
+    logic [7:0] mask;
+    bit write;
+    logic [7:0] address;
+    logic [31:0] data;
+    bit seen_before;
+    bit acknowledged;
+    logic [31:0] first_data;
+    logic [31:0] read_data;
+    realtime point_time;
+    realtime request_time;
+    realtime ack_time;
+    realtime fifth;
+    realtime latency;
+    realtime latency_low;
+    realtime latency_high;
+    realtime middle;
+    int passed_seen [2];
+    int first;
+    int switches;
+    logic [2:0] chain;
+    real offset;
+    string point;
+    kind = argument[1:0];
+    variant = argument[4:2];
+    length = field[7:0];
+    from = field[15:8];
+    to = field[23:16];
+    mask = field[31:24];
+    latency_low = 1.0e9;
+    latency_high = -1.0e9;
+    passed_seen = '{0, 0};
+    run_free();
+
+    // undisturbed writes
+    if (variant == 4) begin
+      for (int access = from; access <= to; access++) begin
+        point = $sformatf("undisturbed SWITCH write %0d", access);
+        chain = sw_chain;
+        first = rise_index.size();
+        settle_from = $realtime;
+        port_access(1'b1, REG_SWITCH, 32'h1, 0, acknowledged, read_data, request_time, ack_time);
+        repeat (30) @(posedge clk_cfg);
+        hold_switches(first, chain, mask, point, switches);
+        if (switches != 1 || settle_time < settle_from) begin
+          fail($sformatf("%s: %0d switches", point, switches));
+          continue;
+        end
+        latency = settle_time - (request_time - 1.0 + 2.0 * PORT_CYCLE);
+        if (settle_high < settle_low || latency < settle_low)
+          settle_low = latency;
+        if (latency > settle_high)
+          settle_high = latency;
+      end
+      $display("undisturbed SWITCH writes: sw_settle rose %0.1f to %0.1f ns after the passing edge", settle_low,
+               settle_high);
+      return;
+    end
+
+    for (int position = from; position <= to; position++) begin
+      for (int index = 0; index < 3; index++) begin
+        offset = PORT_HOST_OFFSETS[index];
+        point = $sformatf("variant %0d, kind %0d: host reset of %0d cycles at %0.1f ns after edge %0d", variant, kind,
+                          length, offset, position);
+        hold_setup(kind, 1'b0, write, address, data);
+        chain = sw_chain;
+        first = rise_index.size();
+        point_time = $realtime;
+        settle_from = point_time;
+        fork
+          keep_host(write, address, data, variant == 2 ? 1 : variant == 3 ? 2 : 0, point_time, seen_before,
+                    first_data, read_data);
+          keep_reset(1'b0, position, offset, length);
+        join
+        fifth = fifth_edge_time;
+        if (variant == 0 && ack_edge != 6)
+          fail($sformatf("%s: a held request passed before the reset was acknowledged at rising clk_cfg edge %0d after rst_cfg_n rose, not at the sixth",
+                         point, ack_edge));
+        if (variant == 0)
+          passed_seen[seen_before]++;
+        repeat (30) @(posedge clk_cfg);
+        if (kind != 3)
+          continue;
+        hold_switches(first, chain, mask, point, switches);
+        if (switches != 1)
+          fail($sformatf("%s: %0d switches for one SWITCH write", point, switches));
+        if (variant == 0 || switches < 1)
+          continue;
+        latency = settle_time - fifth;
+        if (latency < latency_low)
+          latency_low = latency;
+        if (latency > latency_high)
+          latency_high = latency;
+        middle = (settle_low + settle_high) / 2.0;
+        if (settle_high < settle_low)
+          fail($sformatf("%s: no undisturbed SWITCH write to compare with", point));
+        else if (latency < middle - CFG_HALF)
+          fail($sformatf("%s: sw_settle rose %0.1f ns after the fifth rising clk_cfg edge after rst_cfg_n rose (undisturbed %0.1f to %0.1f ns after the passing edge), so the write passed before that edge",
+                         point, latency, settle_low, settle_high));
+        else if (latency > middle + CFG_HALF)
+          fail($sformatf("%s: sw_settle rose %0.1f ns after the fifth rising clk_cfg edge after rst_cfg_n rose (undisturbed %0.1f to %0.1f ns after the passing edge), so the write was not passed at that edge with the core idle",
+                         point, latency, settle_low, settle_high));
+      end
+    end
+    if (variant == 0)
+      $display("kind %0d, host reset of %0d cycles after the passing edge: %0d kept requests acknowledged at the sixth edge after its rise, %0d of them also before it",
+               kind, length, passed_seen[0] + passed_seen[1], passed_seen[1]);
+    if (latency_high >= latency_low)
+      $display("variant %0d, reset of %0d cycles: sw_settle rose %0.1f to %0.1f ns after the fifth edge after rst_cfg_n rose",
+               variant, length, latency_low, latency_high);
+  endtask
+
+  // Requests that meet a busy core after the host reset
+  //
+  // The sample clocks are stopped in a swap, which holds a STATE_CMD or VALID
+  // write raised at edge 0 and passed at edge 2, and rst_cfg_n falls offset ns
+  // after edge position. The clocks run again BUSY_RESUME clk_cfg cycles after
+  // the last rise of rst_cfg_n, well after the fifth edge, so the core is
+  // still busy there. Variants: 0 keeps the write high through the reset, 1
+  // drops it with the reset, raises a DWELL access in the first cycle after it
+  // and holds that through a second host reset, 2 raises the DWELL access two
+  // edges into the reset and 3 in the first cycle after it. Variant 4 has no
+  // reset and times the undisturbed accesses.
+  localparam int BUSY_RESUME = 12;
+  localparam logic [7:0] REG_VALID = 8'h09;
+
+  realtime busy_held_low [2] = '{1.0e9, 1.0e9};
+  realtime busy_held_high [2] = '{-1.0e9, -1.0e9};
+  realtime busy_access_low = 1.0e9;
+  realtime busy_access_high = -1.0e9;
+  int busy_points = 0;
+  realtime busy_first = 1.0e9;
+  realtime busy_last = -1.0e9;
+  int busy_edge_first = 1000;
+  int busy_edge_last = -1;
+  realtime busy_low = 1.0e9;
+  realtime busy_high = -1.0e9;
+
+  // Acknowledge window after the sample clocks run again. The core is idle a
+  // few clk_core cycles after it has run the held write, because the host
+  // reset has withdrawn the request. The host side then passes a request at
+  // the third rising clk_cfg edge and acknowledges a held request that passed
+  // at the fourth, as at the fifth and sixth edges after rst_cfg_n rises, of
+  // which the third is the first out of reset. An undisturbed acknowledge
+  // rises at the third edge after the core has run the write. So a held
+  // request that passed before the reset is acknowledged 1 or 2 cycles after
+  // the undisturbed write would be, one passed after the reset at the same
+  // edge, and a new DWELL access 0 or 1 cycle plus its own time from the
+  // passing edge to cfg_ack after it.
+  task automatic busy_window(input int kind, input int variant, input int position, output realtime low,
+                             output realtime high);
+    low = busy_held_low[kind];
+    high = busy_held_high[kind];
+    if (variant != 0) begin
+      low += busy_access_low;
+      high += PORT_CYCLE + busy_access_high;
+    end else if (position >= 3) begin
+      low += PORT_CYCLE;
+      high += 2.0 * PORT_CYCLE;
+    end else if (position > 0) begin
+      high += 2.0 * PORT_CYCLE;
+    end
+  endtask
+
+  // One point: argument bit 0 the held write (STATE_CMD, VALID), bits 3:1
+  // the variant, bit 4 a DWELL write in place of a read, and bit 7 ends the
+  // sweep with its summary. Data bits 15:0 the written value, 20:16 position,
+  // 26:21 offset and 31:27 the reset length.
+  task automatic port_busy(input logic [7:0] argument, input logic [31:0] field);
+    int kind;
+    int variant;
+    bit new_write;
+    int position;
+    real offset;
+    int length;
+    logic [7:0] address;
+    logic [31:0] data;
+    logic [31:0] dwell;
+    logic [31:0] value;
+    logic [31:0] read_data;
+    logic [31:0] expected_data;
+    bit acknowledged;
+    int acks;
+    int cycles;
+    int guard;
+    int edge_count;
+    realtime request_time;
+    realtime ack_time;
+    realtime resume_time;
+    realtime after;
+    realtime low;
+    realtime high;
+    string access;
+    string point;
+    string outcome;
+    kind = argument[0];
+    variant = argument[3:1];
+    new_write = argument[4];
+    address = kind ? REG_VALID : REG_STATE_CMD;
+    data = {16'h0, field[15:0]};
+    position = field[20:16];
+    offset = field[26:21];
+    length = field[31:27];
+    access = "STATE_CMD write";
+    if (kind)
+      access = "VALID write";
+    if (stream_go) begin
+      fail("busy core: the sample clocks are running");
+      return;
+    end
+    reg_read(PORT_REGISTER, dwell);
+
+    // undisturbed DWELL accesses and held write
+    if (variant == 4) begin
+      point = $sformatf("undisturbed %s", access);
+      for (int write = 0; write < 2; write++) begin
+        port_access(write, PORT_REGISTER, dwell, 0, acknowledged, value, request_time, ack_time);
+        after = ack_time - (request_time - 1.0 + 2.0 * PORT_CYCLE);
+        if (after < busy_access_low)
+          busy_access_low = after;
+        if (after > busy_access_high)
+          busy_access_high = after;
+      end
+      acks = hold_acks;
+      fork
+        port_access(1'b1, address, data, 0, acknowledged, read_data, request_time, ack_time);
+        begin
+          @(posedge clk_cfg);
+          repeat (BUSY_RESUME) @(posedge clk_cfg);
+          #2.0;
+          resume_time = $realtime;
+          run_free();
+        end
+      join
+      after = ack_time - resume_time;
+      if (ack_time < resume_time) begin
+        fail($sformatf("%s: acknowledged while the sample clocks were stopped in the swap", point));
+      end else begin
+        if (after < busy_held_low[kind])
+          busy_held_low[kind] = after;
+        if (after > busy_held_high[kind])
+          busy_held_high[kind] = after;
+      end
+      edge_count = -1;
+    end else begin
+      point = $sformatf("%s, variant %0d: host reset of %0d cycles at %0.1f ns after edge %0d", access, variant,
+                        length, offset, position);
+      acks = hold_acks;
+      fork
+        begin
+          @(posedge clk_cfg);
+          #1;
+          cfg_req = 1'b1;
+          cfg_we = 1'b1;
+          cfg_addr = address;
+          cfg_wdata = data;
+          request_time = $realtime;
+          if (variant != 0) begin
+            wait (rst_cfg_n === 1'b0);
+            cfg_req = 1'b0;
+            if (variant == 2) begin
+              repeat (2) @(posedge clk_cfg);
+            end else begin
+              wait (rst_cfg_n === 1'b1);
+              @(posedge clk_cfg);
+            end
+            #1;
+            cfg_req = 1'b1;
+            cfg_we = new_write;
+            cfg_addr = PORT_REGISTER;
+            cfg_wdata = PORT_NEW_VALUE;
+            request_time = $realtime;
+          end
+          cycles = 0;
+          do begin
+            @(posedge clk_cfg);
+            cycles++;
+            if (cycles > CFG_TIMEOUT) begin
+              fail($sformatf("%s: no acknowledge", point));
+              finish_run();
+            end
+          end while (cfg_ack !== 1'b1);
+          read_data = cfg_rdata;
+          ack_time = $realtime - PORT_CYCLE;
+          #1;
+          cfg_req = 1'b0;
+          while (cfg_ack !== 1'b0) begin
+            @(posedge clk_cfg);
+            cycles++;
+            if (cycles > 2 * CFG_TIMEOUT) begin
+              fail($sformatf("%s: acknowledge stays high", point));
+              finish_run();
+            end
+          end
+        end
+        begin
+          @(posedge clk_cfg);
+          #(position * PORT_CYCLE + offset);
+          rst_cfg_n = 1'b0;
+          #(length * PORT_CYCLE);
+          rst_cfg_n = 1'b1;
+          if (variant == 1) begin
+            repeat (3) @(posedge clk_cfg);
+            #(offset);
+            rst_cfg_n = 1'b0;
+            #(length * PORT_CYCLE);
+            rst_cfg_n = 1'b1;
+          end
+          repeat (BUSY_RESUME) @(posedge clk_cfg);
+          #2.0;
+          resume_time = $realtime;
+          run_free();
+        end
+      join
+      edge_count = ack_edge;
+    end
+
+    // the blank after the swap, and any acknowledge after the one taken
+    guard = 0;
+    while (sw_settle !== 1'b0) begin
+      @(posedge clk_core);
+      guard++;
+      if (guard > 20000) begin
+        fail($sformatf("%s: the blank does not end", point));
+        break;
+      end
+    end
+    repeat (30) @(posedge clk_cfg);
+    acks = hold_acks - acks;
+    after = ack_time - resume_time;
+    if (variant != 4) begin
+      expected_data = variant != 0 && !new_write ? dwell : 32'h0;
+      if (acks != 1)
+        fail($sformatf("%s: %0d acknowledges, expected 1", point, acks));
+      if (ack_time < resume_time)
+        fail($sformatf("%s: acknowledged at rising clk_cfg edge %0d after rst_cfg_n rose, %0.1f ns before the sample clocks ran again, with the core still busy in the swap",
+                       point, edge_count, resume_time - ack_time));
+      if (read_data !== expected_data)
+        fail($sformatf("%s: acknowledged with cfg_rdata %08h, expected %08h", point, read_data, expected_data));
+      busy_window(kind, variant, position, low, high);
+      if (low < busy_low)
+        busy_low = low;
+      if (high > busy_high)
+        busy_high = high;
+      if (busy_held_high[kind] < busy_held_low[kind])
+        fail($sformatf("%s: no undisturbed %s to compare with", point, access));
+      else if (after < low)
+        fail($sformatf("%s: acknowledged %0.1f ns after the sample clocks ran again, before %0.1f ns, earlier than the core can be idle after the swap and the held write (undisturbed %0.1f to %0.1f ns)",
+                       point, after, low, busy_held_low[kind], busy_held_high[kind]));
+      else if (after > high)
+        fail($sformatf("%s: acknowledged %0.1f ns after the sample clocks ran again, after %0.1f ns, later than the core being idle allows (undisturbed %0.1f to %0.1f ns)",
+                       point, after, high, busy_held_low[kind], busy_held_high[kind]));
+      if (variant != 0 && new_write) begin
+        reg_read(PORT_REGISTER, value);
+        if (value !== PORT_NEW_VALUE)
+          fail($sformatf("%s: DWELL reads %05h after the write", point, value));
+      end
+    end
+
+    // summary of the sweep
+    busy_points++;
+    if (after < busy_first)
+      busy_first = after;
+    if (after > busy_last)
+      busy_last = after;
+    if (edge_count < busy_edge_first)
+      busy_edge_first = edge_count;
+    if (edge_count > busy_edge_last)
+      busy_edge_last = edge_count;
+    if (!argument[7])
+      return;
+    if (variant == 0)
+      outcome = "write kept";
+    else if (new_write)
+      outcome = "DWELL write";
+    else
+      outcome = "DWELL read";
+    if (variant == 4)
+      $display("undisturbed %s held in a stopped swap: acknowledged %0.1f to %0.1f ns after the sample clocks ran again in %0d points, DWELL accesses %0.1f to %0.1f ns after their passing edge",
+               access, busy_first, busy_last, busy_points, busy_access_low, busy_access_high);
+    else
+      $display("%s, variant %0d (%s), host reset of %0d cycles: %0d points, each acknowledged once, %0.1f to %0.1f ns after the sample clocks ran again at edge %0d (allowed %0.1f to %0.1f), at rising clk_cfg edges %0d to %0d after rst_cfg_n rose",
+               access, variant, outcome, length, busy_points, busy_first, busy_last, BUSY_RESUME, busy_low, busy_high,
+               busy_edge_first, busy_edge_last);
+    busy_points = 0;
+    busy_first = 1.0e9;
+    busy_last = -1.0e9;
+    busy_edge_first = 1000;
+    busy_edge_last = -1;
+    busy_low = 1.0e9;
+    busy_high = -1.0e9;
+  endtask
+
   // A core reset and a stream reset, each low over its own span of clk_core
   // cycles, with both sample clocks running
   task automatic stale_resets(input bit reference_side, input logic [31:0] field);
@@ -1603,6 +2684,21 @@
       CALL_STALE_RESETS: begin
         stale_resets(address[0], data);
       end
+      CALL_PORT_HOLD_SWEEP: begin
+        port_hold_sweep(address, data);
+      end
+      CALL_PORT_HOLD_CORE: begin
+        port_hold_core(address, data);
+      end
+      CALL_PORT_ACKED_SWEEP: begin
+        port_acked_sweep(address, data);
+      end
+      CALL_PORT_EARLIEST: begin
+        port_earliest(address, data);
+      end
+      CALL_PORT_BUSY: begin
+        port_busy(address, data);
+      end
       default: begin
         fail($sformatf("unknown action %0d", action));
       end
@@ -2155,7 +3251,9 @@
 
     // All resets together at their minimum length. reset_all starts from
     // whatever state the block powers up in, with the clocks running.
-    if (test_name == "reset_all") begin
+    if (test_name == "port_power_up" || test_name == "port_power_up_held") begin
+      power_up(test_name == "port_power_up_held");
+    end else if (test_name == "reset_all") begin
       rst_core_n = 1'b1;
       rst_ref_n = 1'b1;
       rst_obs_n = 1'b1;
