diff --git a/tb/dobby_txd_tb.sv b/tb/dobby_txd_tb.sv
index e857812..cf73448 100644
--- a/tb/dobby_txd_tb.sv
+++ b/tb/dobby_txd_tb.sv
@@ -21,12 +21,13 @@ module dobby_txd_tb;
   localparam logic [3:0] FORMAT_ADDRESS = 4'd0;
   localparam logic [3:0] INVALIDATE_ADDRESS = 4'd1;
   localparam logic [3:0] STATUS_ADDRESS = 4'd2;
+  localparam logic [31:0] STATUS_STRAY = 32'h0000_0008;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_TEST_SETUP = 4'b0100;
   localparam logic [3:0] IR_BIST = 4'b0101;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1D7B_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2D7B_0001;
 
   typedef struct packed {
     logic [3:0]  level;
diff --git a/tb/txd_tb_access.svh b/tb/txd_tb_access.svh
index 0462fee..a01a499 100644
--- a/tb/txd_tb_access.svh
+++ b/tb/txd_tb_access.svh
@@ -5,6 +5,8 @@
   logic [31:0] last_rdata = '0;
   longint      register_reset_edges = 0;
   longint      last_ack_rise_cycle = 0;
+  real         last_ack_rise_ns = 0.0;
+  real         register_request_ns = 0.0;
 
   // reg_req as the block sampled it at the rising edge
   logic request_at_edge = 1'b0;
@@ -25,6 +27,7 @@
         fail("reg_ack high while the register side is in reset");
       if (reg_ack === 1'b1 && last_ack !== 1'b1) begin
         last_ack_rise_cycle = cycle;
+        last_ack_rise_ns = $realtime;
         if (request_at_edge !== 1'b1)
           fail("reg_ack rose with no access requested");
         if ($isunknown(reg_rdata))
@@ -48,6 +51,7 @@
     reg_addr = address;
     reg_wdata = write_data;
     reg_req = 1'b1;
+    register_request_ns = $realtime;
     do begin
       @(negedge reg_clk);
       waited++;
diff --git a/tb/txd_tb_l1.svh b/tb/txd_tb_l1.svh
index 0973610..c8b4094 100644
--- a/tb/txd_tb_l1.svh
+++ b/tb/txd_tb_l1.svh
@@ -15,6 +15,24 @@
   int           release_order [$];
   int           bogus_requests [$];
 
+  // returns that the tests inject for ids that may not be in flight, each offered from its due cycle on
+  typedef struct {
+    int           id;
+    logic [127:0] data;
+    longint       due;
+  } injected_return_t;
+
+  injected_return_t injected_returns [$];
+  longint       injected_take_cycle = 0;
+  real          injected_take_ns = 0.0;
+
+  // a second return for the block with this key, delay cycles after its first return is taken
+  int unsigned  duplicate_key = 0;
+  bit           duplicate_armed = 1'b0;
+  int           duplicate_delay = 0;
+  bit           duplicate_same_data = 1'b0;
+  longint       duplicate_first_take = 0;
+
   bit           fetch_was_waiting = 1'b0;
   logic [35:0]  fetch_waiting_fields = '0;
 
@@ -32,6 +50,8 @@
     inflight_count = 0;
     block_inflight.delete();
     release_order.delete();
+    injected_returns.delete();
+    duplicate_armed = 1'b0;
     return_offered = 1'b0;
     fetch_was_waiting = 1'b0;
   endfunction
@@ -126,6 +146,14 @@
           return_id = 8'(bogus_requests.pop_front());
           l1_rsp_data = {random_word(), random_word(), random_word(), random_word()};
         end
+        else if (injected_returns.size() > 0 && injected_returns[0].due <= cycle + 1) begin
+          injected_return_t entry;
+          entry = injected_returns.pop_front();
+          return_offered = 1'b1;
+          return_bogus = 1'b1;
+          return_id = 8'(entry.id);
+          l1_rsp_data = entry.data;
+        end
         else if (release_order.size() > 0 || chance(l1_return_percent)) begin
           int id;
           id = choose_return();
@@ -162,6 +190,20 @@
             fill_taken++;
             fill_last_take = cycle + 1;
           end
+          if (duplicate_armed && inflight_key[return_id] == duplicate_key) begin
+            injected_return_t entry;
+            entry.id = int'(return_id);
+            entry.data = duplicate_same_data ? l1_rsp_data
+                                             : {random_word(), random_word(), random_word(), random_word()};
+            entry.due = cycle + 1 + longint'(duplicate_delay);
+            injected_returns.push_back(entry);
+            duplicate_first_take = cycle + 1;
+            duplicate_armed = 1'b0;
+          end
+        end
+        else begin
+          injected_take_cycle = cycle + 1;
+          injected_take_ns = $realtime + clk_period_ns / 2.0;
         end
         return_offered = 1'b0;
       end
diff --git a/tb/txd_tb_tests.svh b/tb/txd_tb_tests.svh
index d399991..1b53daf 100644
--- a/tb/txd_tb_tests.svh
+++ b/tb/txd_tb_tests.svh
@@ -189,7 +189,7 @@
   task automatic wait_idle(string what, int limit = 200000);
     int waited = 0;
     while ((request_queue.size() > 0 || request_offered || expect_queue.size() > 0 || inflight_count > 0
-            || return_offered || bogus_requests.size() > 0) && waited < limit) begin
+            || return_offered || bogus_requests.size() > 0 || injected_returns.size() > 0) && waited < limit) begin
       @(negedge clk);
       waited++;
     end
@@ -220,6 +220,74 @@
     l1_latency_max = latency_max;
   endfunction
 
+  // Stray returns name the two ways of one class and set that traffic from clear_of_stray_set never uses, so
+  // their slots are never pending. The mip pyramid of mixed_request stays below set 20.
+  localparam int STRAY_CLASS = 3;
+  localparam int STRAY_SET = 29;
+
+  function automatic int stray_id(int way);
+    return 64 * STRAY_CLASS + 2 * STRAY_SET + way;
+  endfunction
+
+  function automatic bit names_stray_set(request_t request);
+    for (int q = 0; q < 2; q++)
+      if (request.quad_en[q])
+        for (int i = 0; i < 4; i++) begin
+          int unsigned key = quad_block(request.quad[q], i);
+          if (int'({key[0], key[12]}) == STRAY_CLASS && int'(key[17:13] ^ key[5:1]) == STRAY_SET)
+            return 1'b1;
+        end
+    return 1'b0;
+  endfunction
+
+  function automatic request_t clear_of_stray_set(int fresh_percent);
+    request_t request;
+    do
+      request = mixed_request(fresh_percent);
+    while (names_stray_set(request));
+    return request;
+  endfunction
+
+  function automatic void inject_return(int id, logic [127:0] data, longint due);
+    injected_return_t entry;
+    entry.id = id;
+    entry.data = data;
+    entry.due = due;
+    injected_returns.push_back(entry);
+  endfunction
+
+  // garbage data, so that a stray return taken as a fill would spoil its slot
+  function automatic void inject_stray(int id, longint due = 0);
+    inject_return(id, {random_word(), random_word(), random_word(), random_word()}, due);
+  endfunction
+
+  task automatic wait_injected_taken(string what);
+    int waited = 0;
+    while ((injected_returns.size() > 0 || (return_offered && return_bogus)) && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 2000)
+      fail($sformatf("%s: injected return not taken within 2000 cycles", what));
+  endtask
+
+  task automatic expect_stray_bit(bit value, string what);
+    expect_register(STATUS_ADDRESS, STATUS_STRAY, value ? STATUS_STRAY : 32'd0, what);
+  endtask
+
+  // one stray return with the core idle, then STATUS shows it and nothing else
+  task automatic set_stray_bit(string what);
+    inject_stray(stray_id(random_below(2)));
+    wait_injected_taken(what);
+    wait_cycles(4);
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, what);
+  endtask
+
+  task automatic clear_stray_bit(string what);
+    register_write(STATUS_ADDRESS, STATUS_STRAY);
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, what);
+  endtask
+
   // resets
   task automatic power_up();
     for (int label = 0; label < 256; label++) begin
@@ -696,21 +764,151 @@
     return best;
   endfunction
 
+  // STATUS writes with beats and returns held must be acknowledged without waiting for a drain
+  task automatic status_write_in_traffic(logic [31:0] write_data);
+    bit written = 1'b0;
+    int waited = 0;
+    l1_return_hold = 1'b1;
+    for (int i = 0; i < 300; i++)
+      send(clear_of_stray_set(20));
+    while ((expect_queue.size() == 0 || inflight_count == 0) && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    tex_hold = 1'b1;
+    wait_cycles(40);
+    if (expect_queue.size() == 0 || inflight_count == 0)
+      fail("bench setup: no beat or fetch outstanding for a STATUS write in traffic");
+    waited = 0;
+    fork
+      begin
+        register_write(STATUS_ADDRESS, write_data);
+        written = 1'b1;
+      end
+    join_none
+    while (!written && waited < 300) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!written)
+      fail($sformatf("STATUS write of %08h waited for the drain", write_data));
+    tex_hold = 1'b0;
+    l1_return_hold = 1'b0;
+    while (!written)
+      @(negedge clk);
+    wait_idle("traffic around a STATUS write");
+  endtask
+
+  // Stray returns in mid-traffic for the slots of blocks A and B, which stay resident, so a stray return taken as
+  // a fill would give wrong texels or a second fetch when A and B are read again.
+  task automatic strays_in_traffic(int count);
+    int bx;
+    int by;
+    int unsigned key_a = class_set_block(11, STRAY_CLASS, STRAY_SET, 1, bx, by);
+    quad_t quad_a = block_quad(11, bx, by, 1, 1);
+    int unsigned key_b = class_set_block(11, STRAY_CLASS, STRAY_SET, 2, bx, by);
+    quad_t quad_b = block_quad(11, bx, by, 0, 2);
+    int in_traffic = 0;
+    send(make_request(2'b01, quad_a, quad_a));
+    send(make_request(2'b01, quad_b, quad_b));
+    wait_idle("blocks in the slots of the stray returns");
+    expect_stray_bit(1'b0, "STATUS before the stray returns in traffic");
+
+    for (int i = 0; i < 600; i++)
+      send(clear_of_stray_set(8));
+    wait_cycles(50);
+    for (int k = 0; k < count; k++) begin
+      wait_cycles(10 + random_below(40));
+      if (expect_queue.size() > 0)
+        in_traffic++;
+      inject_stray(stray_id(k % 2));
+    end
+    wait_idle("traffic with stray returns");
+    if (in_traffic < count / 2)
+      fail($sformatf("bench setup: only %0d of %0d stray returns injected with beats outstanding", in_traffic, count));
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after stray returns in traffic");
+
+    send(make_request(2'b10, quad_b, quad_a));
+    send(make_request(2'b11, quad_b, quad_a));
+    wait_idle("blocks read again after the stray returns");
+    if (fetches_of(key_a) != 1 || fetches_of(key_b) != 1)
+      fail($sformatf("stray returns disturbed resident blocks, fetched %0d and %0d times", fetches_of(key_a),
+                     fetches_of(key_b)));
+    clear_stray_bit("STATUS after stray returns in traffic were cleared");
+  endtask
+
+  // A clearing write meets a stray return offered offset cycles after reg_req rises, or taken just before it
+  // rises when offset is negative. The bit afterwards follows the window in which the return was taken, by the
+  // interface's table: cleared before reg_req rose, set after reg_ack rose, either in between.
+  task automatic clear_meeting_stray(int offset, ref int outcomes [4]);
+    logic [31:0] data;
+    bit written = 1'b0;
+    int window;
+    if (offset < 0) begin
+      inject_stray(stray_id(0));
+      wait_injected_taken("stray return before a clearing write");
+      register_write(STATUS_ADDRESS, STATUS_STRAY | random_word());
+    end
+    else begin
+      fork
+        begin
+          register_write(STATUS_ADDRESS, STATUS_STRAY | random_word());
+          written = 1'b1;
+        end
+      join_none
+      while (reg_req !== 1'b1)
+        @(negedge clk);
+      inject_stray(stray_id(1), cycle + 1 + longint'(offset));
+      while (!written)
+        @(negedge clk);
+      wait_injected_taken("stray return around a clearing write");
+    end
+    wait_cycles(6);
+    window = injected_take_ns < register_request_ns ? 0 : injected_take_ns > last_ack_rise_ns ? 2 : 1;
+    register_read(STATUS_ADDRESS, data);
+    if ($isunknown(data[3]))
+      fail($sformatf("stray return bit unknown after a stray return %0d cycles into a clearing write", offset));
+    else if (window == 0 && data[3])
+      fail($sformatf("stray return taken %0.3f ns before reg_req of the clearing write rose, bit still set",
+                     register_request_ns - injected_take_ns));
+    else if (window == 2 && !data[3])
+      fail($sformatf("stray return taken %0.3f ns after reg_ack of the clearing write rose, bit lost",
+                     injected_take_ns - last_ack_rise_ns));
+    outcomes[window]++;
+    if (window == 1 && data[3])
+      outcomes[3]++;
+    if (data[3] === 1'b1)
+      clear_stray_bit("STATUS after a stray return around a clearing write");
+  endtask
+
   task automatic run_registers();
     int unsigned keys [4];
     watchdog_ns = 60000.0;
     power_up();
     set_traffic(95, 85, 90, 85, 2, 30);
 
-    // reset values and reserved addresses
+    // reset values and reserved addresses, with the stray return bit set, which only a STATUS write of bit 3 clears
     expect_register(FORMAT_ADDRESS, 32'hFFFF_FFFF, 32'd0, "FORMAT after reset");
-    expect_register(STATUS_ADDRESS, 32'h0FFF_0007, 32'd0, "STATUS after reset");
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS after reset");
     expect_register(INVALIDATE_ADDRESS, 32'hFFFF_FFFF, 32'd0, "INVALIDATE read");
+    set_stray_bit("STATUS after a stray return");
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS read a second time");
+    register_write(STATUS_ADDRESS, 32'd0);
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after a write of 0");
+    register_write(STATUS_ADDRESS, ~STATUS_STRAY);
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after a write of every bit but bit 3");
     for (int address = 3; address < 16; address++) begin
       register_write(4'(address), 32'hFFFF_FFFF);
       expect_register(4'(address), 32'hFFFF_FFFF, 32'd0, "reserved address");
     end
     expect_register(FORMAT_ADDRESS, 32'hFFFF_FFFF, 32'd0, "FORMAT after writes to reserved addresses");
+    epoch_write(FORMAT_ADDRESS, 32'hFFFF_FFFE, 1'b0, current_upload);
+    expect_register(FORMAT_ADDRESS, 32'hFFFF_FFFF, 32'd0, "FORMAT after a write of RGB8 with bit 3 set");
+    epoch_write(INVALIDATE_ADDRESS, 32'hFFFF_FFFF, current_format, current_upload);
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after writes with bit 3 to other addresses");
+    clear_stray_bit("STATUS after a write of 1 to bit 3");
+    register_write(STATUS_ADDRESS, STATUS_STRAY);
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS after a second clearing write");
 
     // format written in mid-traffic, both ways
     for (int i = 0; i < 600; i++)
@@ -780,7 +978,25 @@
         note($sformatf("block went to slot %0d after the invalidate, not slot %0d", last_fetch_id[keys[0]], first_id));
     end
     epoch_write(FORMAT_ADDRESS, 32'd0, 1'b0, current_upload);
-    expect_register(STATUS_ADDRESS, 32'h0FFF_0007, 32'd0, "STATUS when idle");
+
+    // stray returns, and STATUS writes that neither drain nor clear anything but bit 3
+    strays_in_traffic(10);
+    status_write_in_traffic(32'd0);
+    set_stray_bit("STATUS with the bit set before a STATUS write in traffic");
+    status_write_in_traffic(STATUS_STRAY);
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS after a clearing write in traffic");
+
+    // stray returns in each window of a clearing write, the middle one swept a cycle at a time
+    begin
+      int outcomes [4] = '{0, 0, 0, 0};
+      for (int offset = -1; offset < 40; offset++)
+        clear_meeting_stray(offset, outcomes);
+      $display("stray returns meeting a clearing write: %0d before reg_req, %0d between (%0d of them set), %0d after reg_ack",
+               outcomes[0], outcomes[1], outcomes[3], outcomes[2]);
+      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
+        fail("bench setup: the stray returns missed a window of the clearing write");
+    end
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS when idle");
   endtask
 
   // rst_n alone in mid-traffic
@@ -795,10 +1011,18 @@
     epoch_write(FORMAT_ADDRESS, 32'd1, 1'b1, current_upload);
 
     for (int round = 0; round < 3; round++) begin
+      logic [31:0] status;
       for (int i = 0; i < 500; i++)
-        send(mixed_request(10));
+        send(clear_of_stray_set(10));
       wait_cycles(200 + random_below(200));
 
+      // stray returns in mid-traffic set the bit, which rst_n clears
+      inject_stray(stray_id(0));
+      inject_stray(stray_id(1));
+      wait_injected_taken("stray returns before rst_n");
+      wait_cycles(4);
+      expect_stray_bit(1'b1, "STATUS after stray returns in traffic before rst_n");
+
       // the second round resets with returns held, so the L1 model forgets fetches that the core made
       if (round == 1) begin
         l1_return_hold = 1'b1;
@@ -813,12 +1037,21 @@
       wait_cycles(4);
       l1_return_hold = 1'b0;
 
-      // an access made while the core is in reset is carried out after it
-      register_read(FORMAT_ADDRESS, data);
+      // An access made while the core is in reset is carried out after it. It reads STATUS in the second round
+      // and FORMAT in the others, and the other register is read next.
+      register_read(round == 1 ? STATUS_ADDRESS : FORMAT_ADDRESS, data);
       if (!rst_n || last_ack_rise_cycle <= reset_rise_cycle)
         fail("register access acknowledged while the core was in reset");
+      if (round == 1) begin
+        status = data;
+        register_read(FORMAT_ADDRESS, data);
+      end
+      else
+        register_read(STATUS_ADDRESS, status);
       if (data[0] !== 1'b0)
         fail("FORMAT does not read RGB8 after rst_n");
+      if ((status & 32'h0FFF_000F) !== 32'd0)
+        fail($sformatf("STATUS reads %08h after rst_n, the stray return bit and the others must be clear", status));
 
       // the held request is taken in the first cycle that req_ready is high again
       rise = reset_rise_cycle;
@@ -921,6 +1154,48 @@
     end
   endtask
 
+  task automatic register_reset_pulse();
+    reg_rst_n = 1'b0;
+    repeat (4)
+      @(negedge reg_clk);
+    #3.7;
+    reg_rst_n = 1'b1;
+  endtask
+
+  // With the stray return bit set, reg_rst_n alone leaves it set. Then reg_rst_n falls half a reg_clk cycle
+  // before the edge at which the register side passes a clearing write on, so the core starts the write while
+  // the register side is reset before it can acknowledge. The write completes without an acknowledge. Each reset
+  // is followed by a STATUS read in its first cycle.
+  task automatic register_reset_around_clear();
+    bit written = 1'b0;
+    longint acknowledged;
+    set_stray_bit("STATUS before reg_rst_n with the core idle");
+    @(negedge reg_clk);
+    register_reset_pulse();
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS read first after reg_rst_n alone");
+
+    acknowledged = last_ack_rise_cycle;
+    register_abort = 1'b0;
+    fork
+      begin
+        register_write(STATUS_ADDRESS, STATUS_STRAY);
+        written = 1'b1;
+      end
+    join_none
+    wait (reg_req === 1'b1);
+    repeat (2)
+      @(negedge reg_clk);
+    register_abort = 1'b1;
+    reg_req = 1'b0;
+    register_reset_pulse();
+    register_abort = 1'b0;
+    while (!written)
+      @(negedge clk);
+    if (last_ack_rise_cycle != acknowledged)
+      fail("clearing write acknowledged although reg_rst_n fell before its acknowledge");
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS read first after reg_rst_n around a clearing write");
+  endtask
+
   // reg_rst_n alone during an invalidate whose drain waits on held returns
   task automatic run_reset_reg();
     logic [31:0] data;
@@ -933,7 +1208,7 @@
     epoch_write(FORMAT_ADDRESS, 32'd1, 1'b1, current_upload);
 
     for (int i = 0; i < 300; i++)
-      send(mixed_request(10));
+      send(clear_of_stray_set(10));
     wait_idle("traffic before reg_rst_n");
 
     // Returns are held only once the eight requests are taken, because a lookup whose set has both ways pending or
@@ -941,7 +1216,7 @@
     // their fetches in flight until the hold.
     set_traffic(95, 85, 85, 80, 200, 300);
     for (int i = 0; i < 8; i++)
-      send(mixed_request(50));
+      send(clear_of_stray_set(50));
     wait_accepted(accepted_total + 8, "requests before the held drain");
     l1_return_hold = 1'b1;
     set_traffic(95, 85, 85, 80, 2, 30);
@@ -964,6 +1239,11 @@
     if (invalidate_done)
       fail("INVALIDATE acknowledged while fetches were still held");
 
+    // a stray return during the drain sets the bit, and reg_rst_n leaves it set
+    inject_stray(stray_id(1));
+    wait_injected_taken("stray return during the held drain");
+    wait_cycles(4);
+
     // the register side is reset and withdraws the access
     @(negedge reg_clk);
     register_abort = 1'b1;
@@ -988,6 +1268,7 @@
       fail("access after reg_rst_n acknowledged before the interrupted invalidate could finish");
     if (data[0] !== 1'b1)
       fail("FORMAT changed by reg_rst_n alone");
+    expect_stray_bit(1'b1, "STATUS after reg_rst_n alone");
     wait_idle("drain after reg_rst_n");
     switch_epoch();
     request_pause = 1'b0;
@@ -1000,6 +1281,9 @@
     for (int i = 0; i < 200; i++)
       send(mixed_request(10));
     wait_idle("traffic in RGB8");
+    expect_stray_bit(1'b1, "STATUS after traffic that followed reg_rst_n");
+    clear_stray_bit("STATUS cleared after reg_rst_n");
+    register_reset_around_clear();
   endtask
 
   // BIST through the TAP, during traffic
@@ -1149,7 +1433,7 @@
 
     while (!status_done)
       @(negedge clk);
-    expect_register(STATUS_ADDRESS, 32'h0FFF_0006, {4'd0, expected, 16'h0004}, "STATUS after BIST");
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000E, {4'd0, expected, 16'h0004}, "STATUS after BIST");
     watch_accept = 1'b0;
     if (watched_accept_cycle != 0 && watched_accept_cycle < start + 2560)
       fail($sformatf("request taken at cycle %0d, while BIST ran", watched_accept_cycle));
@@ -1232,7 +1516,7 @@
       l1_return_hold = 1'b0;
       request_pause = 1'b0;
       wait_idle("traffic after a BIST aborted in its drain");
-      expect_register(STATUS_ADDRESS, 32'h0000_0003, 32'd0, "STATUS after BIST aborted in its drain");
+      expect_register(STATUS_ADDRESS, 32'h0000_000B, 32'd0, "STATUS after BIST aborted in its drain");
     end
   endtask
 
@@ -1279,7 +1563,7 @@
     switch_armed = 1'b1;
     request_pause = 1'b0;
     wait_cycles(100);
-    expect_register(STATUS_ADDRESS, 32'h0000_0003, 32'd0, "STATUS after trst_n stopped BIST");
+    expect_register(STATUS_ADDRESS, 32'h0000_000B, 32'd0, "STATUS after trst_n stopped BIST");
     wait_idle("traffic after trst_n");
     if (switch_pending)
       switch_epoch();
@@ -1494,9 +1778,98 @@
         fail($sformatf("bench setup: slot %0d filled %0d times in the slot stress", id, id_fetches[id]));
   endtask
 
+  // A second return for a new block, delay cycles after the first, with the fill path idle. The fill ends 10
+  // cycles after the first return, so up to 9 cycles the second is taken as the fill and carries the same data.
+  // From 10 cycles on it is stray, and its other data must be dropped.
+  task automatic duplicate_return(int delay);
+    int level;
+    int bx;
+    int by;
+    int unsigned key;
+    quad_t quad;
+    bit stray = delay >= 10;
+    wait_idle("before a duplicate return");
+    next_fresh_group(level, bx, by);
+    key = block_key(4'(level), 12'(bx), 12'(by));
+    quad = block_quad(level, bx, by, 1, 1);
+    duplicate_key = key;
+    duplicate_delay = delay;
+    duplicate_same_data = !stray;
+    duplicate_armed = 1'b1;
+    send(make_request(2'b01, quad, quad));
+    wait_idle("duplicate return");
+    if (duplicate_armed || injected_take_cycle - duplicate_first_take != longint'(delay))
+      fail($sformatf("bench setup: second return taken %0d cycles after the first, not %0d",
+                     injected_take_cycle - duplicate_first_take, delay));
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, stray ? STATUS_STRAY : 32'd0,
+                    $sformatf("STATUS after a second return %0d cycles after the first", delay));
+
+    send(make_request(2'b01, block_quad(level, bx, by, 0, 0), quad));
+    wait_idle("block read after a duplicate return");
+    if (fetches_of(key) != 1)
+      fail($sformatf("block fetched %0d times around a duplicate return", fetches_of(key)));
+    if (stray)
+      clear_stray_bit("STATUS after a duplicate return was cleared");
+  endtask
+
+  // A return for an allocated id whose fetch waits for l1_req_ready is taken as the fill, and the fetch is still
+  // made. Its own return is then stray and is dropped. The beat is held until the fetch is transferred, so that
+  // a request still names the block when the L1 takes the fetch.
+  task automatic early_return();
+    int level;
+    int bx;
+    int by;
+    int id;
+    int waited = 0;
+    int unsigned key;
+    quad_t quad;
+    wait_idle("before a return ahead of its fetch");
+    next_fresh_group(level, bx, by);
+    key = block_key(4'(level), 12'(bx + 1), 12'(by));
+    quad = block_quad(level, bx + 1, by, 2, 1);
+    l1_request_hold = 1'b1;
+    tex_hold = 1'b1;
+    send(make_request(2'b10, quad, quad));
+    while (l1_req_valid !== 1'b1 && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    id = int'(l1_req_id);
+    if (l1_req_valid !== 1'b1 || block_key(l1_req_level, l1_req_bx, l1_req_by) != key)
+      fail("bench setup: no fetch waiting for the block of the early return");
+    inject_return(id, block_data(current_format, key, current_upload), 0);
+    wait_injected_taken("return ahead of its fetch");
+    wait_cycles(40);
+    if (tex_valid !== 1'b1)
+      fail("request not served by the return taken ahead of its fetch");
+    if (l1_req_valid !== 1'b1 || int'(l1_req_id) != id)
+      fail("fetch withdrawn after a return for its id was taken");
+    expect_stray_bit(1'b0, "STATUS after a return taken ahead of its fetch");
+
+    l1_request_hold = 1'b0;
+    waited = 0;
+    while (!inflight[id] && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!inflight[id])
+      fail("bench setup: the fetch after an early return was not taken");
+    inflight_data[id] = {random_word(), random_word(), random_word(), random_word()};
+    tex_hold = 1'b0;
+    wait_idle("return of a fetch whose slot is already filled");
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after the return of a fetch filled ahead");
+
+    send(make_request(2'b01, quad, block_quad(level, bx + 1, by, 0, 0)));
+    wait_idle("block read after its late return");
+    if (fetches_of(key) != 1)
+      fail($sformatf("block fetched %0d times around a return ahead of its fetch", fetches_of(key)));
+    clear_stray_bit("STATUS after the late return was cleared");
+  endtask
+
   // stalls and bypasses of the plan
   task automatic run_hazards();
     int unsigned keys [4];
+    int duplicate_delays [6] = '{1, 2, 9, 10, 11, 40};
     int bx;
     int by;
     watchdog_ns = 120000.0;
@@ -1659,6 +2032,13 @@
     end
 
     check_replacement_order();
+
+    // returns that look stray from the L1 side
+    set_traffic(100, 100, 100, 100, 3, 10);
+    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS after the hazard traffic");
+    foreach (duplicate_delays[i])
+      duplicate_return(duplicate_delays[i]);
+    early_return();
   endtask
 
   task automatic run_test(string name);
