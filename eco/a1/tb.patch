# Bench change of the grade's metal revision A1: ID 0x4349_4402, STORE_PEAK at 0x058 in the register
# checks, and the run +test=store_peak. Applied with patch -p1 to a copy of tb/; the locked bench is unchanged.
--- a/tb/cid_matcher_tb.sv
+++ b/tb/cid_matcher_tb.sv
@@ -47,7 +47,8 @@
   localparam logic [11:0] REG_OVERFLOW = 12'h04C;
   localparam logic [11:0] REG_FAIL = 12'h050;
   localparam logic [11:0] REG_STORE_USED = 12'h054;
-  localparam logic [31:0] ID_VALUE = 32'h4349_4401;
+  localparam logic [11:0] REG_STORE_PEAK = 12'h058;
+  localparam logic [31:0] ID_VALUE = 32'h4349_4402;
 
   localparam int COUNT_HIT = 0;
   localparam int COUNT_MISS = 1;
@@ -376,6 +377,10 @@
   bit          expect_no_contention = 1'b0;
   logic [31:0] shared_low = '0;
   logic [31:0] shared_high = '0;
+  int          peak_low = 0;
+  int          peak_high = 0;
+  int          peak_reads = 0;
+  int          peak_read_max = 0;
 
   function automatic void clear_table();
     for (int b = 0; b < 8; b++)
@@ -675,6 +680,8 @@
     conflict_base = cycle;
     shared_low = '0;
     shared_high = '0;
+    peak_low = 0;
+    peak_high = 0;
     ring_head = ring_tail;
     learn_busy = 1'b0;
     clear_pending = 1'b0;
@@ -776,6 +783,10 @@
     if (learn_change.valid)
       write_change(learn_change, learn_change.value);
     model_count[COUNT_STORE] = 32'(store_used());
+    if (store_used() > peak_low)
+      peak_low = store_used();
+    if (store_used() > peak_high)
+      peak_high = store_used();
     model_count[COUNT_OVERFLOW] += 32'(learn_effect[COUNT_OVERFLOW]);
     model_count[COUNT_FAIL] += 32'(learn_effect[COUNT_FAIL]);
     learn_busy = 1'b0;
@@ -976,6 +987,30 @@
     if (count_track)
       track_counts(1'b0);
 
+  // store occupancy with the write of an unanswered learn operation made or not yet made
+  function automatic int store_now_low();
+    if (clear_pending)
+      return 0;
+    return int'(model_count[COUNT_STORE]) - int'(learn_busy && learn_effect[COUNT_STORE] < 0);
+  endfunction
+
+  function automatic int store_now_high();
+    return int'(model_count[COUNT_STORE]) + int'(learn_busy && learn_effect[COUNT_STORE] > 0);
+  endfunction
+
+  // highest occupancy during a STORE_PEAK read or a COUNT_CLEAR write
+  bit store_track = 1'b0;
+  int store_seen = 0;
+
+  function automatic void track_store(bit first);
+    if (first || store_now_high() > store_seen)
+      store_seen = store_now_high();
+  endfunction
+
+  always @(posedge clk)
+    if (store_track)
+      track_store(1'b0);
+
   // fabric reset leaves the slave idle and ready
   bit hresetn_was_low = 1'b0;
 
@@ -1085,7 +1120,12 @@
     end
     if (addr == REG_CTRL && data[0])
       clear_pending = 1'b1;
+    if (addr == REG_CTRL && data[1]) begin
+      track_store(1'b1);
+      store_track = 1'b1;
+    end
     bus_transfer(1'b1, addr, data, 3'd2, 2'd2, 1'b1, rdata, error, waits);
+    store_track = 1'b0;
     if (error)
       fail($sformatf("write of %h to %h answered ERROR", data, addr));
     else if (addr == REG_CTRL || (addr >= REG_CLASS && addr < REG_CLASS + 4 * CLASSES))
@@ -1103,6 +1143,9 @@
       conflict_base = cycle;
       shared_low = '0;
       shared_high = '0;
+      track_store(1'b0);
+      peak_low = store_now_low();
+      peak_high = store_seen;
     end
   endtask
 
@@ -1120,6 +1163,23 @@
   task automatic do_check(logic [11:0] addr);
     logic [31:0] value;
     int          i;
+    int          low;
+    int          high;
+    if (addr == REG_STORE_PEAK) begin
+      low = peak_low;
+      track_store(1'b1);
+      store_track = 1'b1;
+      do_read(addr, value);
+      store_track = 1'b0;
+      track_store(1'b0);
+      high = (store_seen > peak_high) ? store_seen : peak_high;
+      if (value < low || value > high)
+        fail($sformatf("STORE_PEAK reads %0d, model %0d to %0d", value, low, high));
+      peak_reads++;
+      if (int'(value) > peak_read_max)
+        peak_read_max = int'(value);
+      return;
+    end
     if (addr >= REG_HIT && addr <= REG_STORE_USED) begin
       i = (int'(addr) - int'(REG_HIT)) / 4;
       track_counts(1'b1);
@@ -1153,12 +1213,12 @@
   endtask
 
   task automatic do_check_counters();
-    for (logic [11:0] addr = REG_HIT; addr <= REG_STORE_USED; addr += 4)
+    for (logic [11:0] addr = REG_HIT; addr <= REG_STORE_PEAK; addr += 4)
       do_check(addr);
   endtask
 
   task automatic do_check_registers();
-    for (logic [11:0] addr = REG_ID; addr <= REG_STORE_USED; addr += 4)
+    for (logic [11:0] addr = REG_ID; addr <= REG_STORE_PEAK; addr += 4)
       if (addr <= REG_CTRL || (addr >= REG_CLASS && addr < REG_CLASS + 4 * CLASSES) || addr >= REG_HIT)
         do_check(addr);
   endtask
@@ -2411,7 +2471,7 @@
     // read-only registers ignore writes
     reg_write(REG_ID, 32'hFFFF_FFFF);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
-    for (logic [11:0] addr = REG_HIT; addr <= REG_STORE_USED; addr += 4)
+    for (logic [11:0] addr = REG_HIT; addr <= REG_STORE_PEAK; addr += 4)
       reg_write(addr, 32'h1234_5678);
     check_registers();
 
@@ -2433,7 +2493,7 @@
       if (!error || waits != 1)
         fail($sformatf("unaligned read at offset %0d: error %0d", offset, error));
     end
-    unlisted = '{12'h00C, REG_CLASS + 12'(4 * CLASSES), 12'h03C, 12'h058, 12'h100, 12'h800, 12'hFFC};
+    unlisted = '{12'h00C, REG_CLASS + 12'(4 * CLASSES), 12'h03C, 12'h05C, 12'h100, 12'h800, 12'hFFC};
     foreach (unlisted[k]) begin
       ahb_access(1'b1, unlisted[k], 32'hFFFF_FFFF, 3'd2, 2'd2, 1'b1, value, error, waits);
       if (!error || waits != 1)
@@ -2587,6 +2647,245 @@
     check_registers();
   endtask
 
+  // STORE_USED and STORE_PEAK with no learn operation open
+  task automatic expect_store(int used, int peak, string step);
+    logic [31:0] value;
+    reg_read(REG_STORE_USED, value);
+    if (value != 32'(used))
+      fail($sformatf("%s: STORE_USED reads %0d, expected %0d", step, value, used));
+    reg_read(REG_STORE_PEAK, value);
+    if (value != 32'(peak))
+      fail($sformatf("%s: STORE_PEAK reads %0d, expected %0d", step, value, peak));
+    if (peak < peak_low || peak > peak_high)
+      fail($sformatf("%s: the bench's model holds STORE_PEAK at %0d to %0d, the step expects %0d",
+                     step, peak_low, peak_high, peak));
+  endtask
+
+  // headers, and learn operations on keys that share two buckets, so that the store fills and empties
+  task automatic store_traffic(int span, int insert_percent, logic [159:0] keys [40]);
+    for (int t = 0; t < span; t++) begin
+      @(posedge clk);
+      if (hdr_queue.size() < 4)
+        send_header(traffic_window(60), traffic_mask());
+      if (lrn_queue.size() == 0 && chance(25))
+        send_learn(chance(insert_percent) ? OP_INSERT : OP_DELETE, 8, keys[$urandom_range(39)], 18'($urandom));
+    end
+  endtask
+
+  // A read of STORE_USED followed at once by one of STORE_PEAK. The peak never falls
+  // and is never below the occupancy, so the second value is at least the first.
+  task automatic used_then_peak(string step);
+    logic [31:0] used_value;
+    logic [31:0] peak_value;
+    int          used_waits;
+    int          peak_waits;
+    pipelined_reads(REG_STORE_USED, REG_STORE_PEAK, used_value, peak_value, used_waits, peak_waits);
+    if (peak_value < used_value || peak_value > 32'(STORE_SIZE))
+      fail($sformatf("%s: STORE_PEAK reads %0d straight after STORE_USED read %0d", step, peak_value, used_value));
+    if (used_waits != CORE_WAITS || peak_waits != CORE_WAITS + 1)
+      fail($sformatf("%s: STORE_USED and STORE_PEAK after %0d and %0d wait states", step, used_waits, peak_waits));
+  endtask
+
+  task automatic test_store_peak();
+    config_t      cfg;
+    logic [159:0] keys [40];
+    logic [31:0]  value;
+    bit           error;
+    int           waits;
+    int           clears_before;
+    int           held;
+    bit           traffic_done;
+    cfg = make_config(8, 12, 16, 20, 18, 5'b11111);
+    configure(cfg);
+
+    // the revision in ID, and the reset value
+    reg_read(REG_ID, value);
+    if (value != ID_VALUE || value[7:0] != 8'd2)
+      fail($sformatf("ID reads %h, expected %h with revision 2", value, ID_VALUE));
+    expect_store(0, 0, "after start-up");
+
+    // inserts that spill into the store raise it with the occupancy
+    steer_keys(8, 21, keys);
+    for (int k = 0; k < 4; k++)
+      learn_and_wait(OP_INSERT, 8, keys[k], 18'h0A000 + 18'(k));
+    expect_store(0, 0, "both buckets full");
+    for (int e = 0; e < 16; e++) begin
+      learn_and_wait(OP_INSERT, 8, keys[4 + e], 18'h0A100 + 18'(e));
+      expect_status(ST_INSERTED, PLACE_STORE, "spill");
+      expect_store(e + 1, e + 1, "spill into the store");
+    end
+    learn_and_wait(OP_INSERT, 8, keys[20], 18'h0A1FF);
+    expect_status(ST_FULL, PLACE_NONE, "insert into a full store");
+    learn_and_wait(OP_INSERT, 8, keys[9], 18'h0A2FF);
+    expect_status(ST_UPDATED, PLACE_STORE, "update in the store");
+    expect_store(16, 16, "full store");
+
+    // deletes that empty it leave the peak
+    for (int n = 0; n < 16; n++) begin
+      learn_and_wait(OP_DELETE, 8, keys[4 + (5 * n + 2) % 16], 18'h0);
+      expect_status(ST_DELETED, PLACE_STORE, "delete from the store");
+      expect_store(15 - n, 16, "delete from the store");
+    end
+
+    // COUNT_CLEAR restarts it from the occupancy
+    for (int e = 0; e < 6; e++)
+      learn_and_wait(OP_INSERT, 8, keys[4 + e], 18'h0A300 + 18'(e));
+    learn_and_wait(OP_DELETE, 8, keys[4], 18'h0);
+    learn_and_wait(OP_DELETE, 8, keys[5], 18'h0);
+    expect_store(4, 16, "before COUNT_CLEAR");
+    reg_write(REG_CTRL, 32'h2);
+    expect_store(4, 4, "after COUNT_CLEAR");
+    check_counters();
+    for (int e = 10; e < 13; e++)
+      learn_and_wait(OP_INSERT, 8, keys[e], 18'h0A400 + 18'(e));
+    expect_store(7, 7, "inserts after COUNT_CLEAR");
+    for (int e = 6; e < 10; e++)
+      learn_and_wait(OP_DELETE, 8, keys[e], 18'h0);
+    expect_store(3, 7, "deletes after COUNT_CLEAR");
+
+    // a table clear empties the store and leaves the peak
+    table_clear();
+    expect_store(0, 7, "after TABLE_CLEAR");
+    reg_write(REG_CTRL, 32'h2);
+    expect_store(0, 0, "COUNT_CLEAR with the store empty");
+
+    // both clears in one write: the peak takes the occupancy before the store is emptied
+    for (int k = 0; k < 9; k++)
+      learn_and_wait(OP_INSERT, 8, keys[k], 18'h0A500 + 18'(k));
+    expect_store(5, 5, "refill");
+    learn_and_wait(OP_DELETE, 8, keys[6], 18'h0);
+    drain();
+    clears_before = clears_seen;
+    reg_write(REG_CTRL, 32'h3);
+    value = 32'h1;
+    for (int n = 0; n < 40 && value[0]; n++)
+      reg_read(REG_CTRL, value);
+    drain();
+    if (clears_seen != clears_before + 1)
+      fail("no table clear seen at the ports after TABLE_CLEAR with COUNT_CLEAR");
+    expect_store(0, 4, "TABLE_CLEAR and COUNT_CLEAR in one write");
+    check_registers();
+
+    // ordinary traffic, with the store filling and then emptying
+    preload(40, cfg);
+    steer_keys(8, 40, keys);
+    traffic_done = 1'b0;
+    peak_reads = 0;
+    peak_read_max = 0;
+    fork
+      begin
+        store_traffic(2500, 85, keys);
+        store_traffic(2500, 15, keys);
+        traffic_done = 1'b1;
+      end
+      begin
+        for (int n = 0; !traffic_done; n++) begin
+          case (n % 4)
+            0: reg_check(REG_STORE_PEAK);
+            1: reg_check(REG_STORE_USED);
+            2: used_then_peak("traffic");
+            default: if (n % 24 == 11)
+                       reg_write(REG_CTRL, 32'h2);
+                     else
+                       reg_check(REG_STORE_PEAK);
+          endcase
+        end
+      end
+    join
+    drain();
+    $display("store_peak: %0d STORE_PEAK reads in traffic, highest %0d; %0d entries in the store after it, peak %0d",
+             peak_reads, peak_read_max, store_used(), peak_low);
+    reg_check(REG_STORE_PEAK);
+
+    // The model zeroes the counters when the write ends, and results of the transfer's
+    // wait states may count in the design, so they are compared again only after an idle clear.
+    reg_write(REG_CTRL, 32'h2);
+    check_registers();
+
+    // core reset in mid-traffic
+    store_traffic(1500, 85, keys);
+    if (store_used() == 0)
+      fail("the store is empty before the core reset");
+    for (int n = 0; n < 200; n++)
+      send_header(traffic_window(50), ALL_CLASSES);
+    send_learn(OP_INSERT, 8, keys[0], 18'h0A600);
+    wait_cycles(60 + $urandom_range(40));
+    #(period_ns * 0.37);
+    rst_n = 1'b0;
+    wait_cycles(20);
+    ahb_access(1'b0, REG_STORE_PEAK, 32'h0, 3'd2, 2'd2, 1'b1, value, error, waits);
+    if (!error || waits != 1)
+      fail($sformatf("STORE_PEAK read during the core reset: error %0d after %0d wait states", error, waits));
+    wait_cycles(10);
+    #(period_ns * 0.2);
+    rst_n = 1'b1;
+
+    // STATUS.CORE_DOWN outlasts the first bus cycles after the release
+    ahb_access(1'b0, REG_STORE_PEAK, 32'h0, 3'd2, 2'd2, 1'b1, value, error, waits);
+    if (!error || waits != 1)
+      fail($sformatf("STORE_PEAK read in the first cycle after the core reset: error %0d after %0d wait states", error, waits));
+    for (int n = 0; n < 100 && error; n++) begin
+      ahb_access(1'b0, REG_STORE_PEAK, 32'h0, 3'd2, 2'd2, 1'b1, value, error, waits);
+      if (error && waits != 1)
+        fail($sformatf("STORE_PEAK read with the core down answered ERROR after %0d wait states", waits));
+    end
+    if (error)
+      fail("STORE_PEAK answers ERROR long after the core reset");
+    else if (value != 32'h0 || waits != CORE_WAITS)
+      fail($sformatf("first STORE_PEAK read after the core reset gave %0d after %0d wait states", value, waits));
+    wait_ready();
+    drain();
+    expect_store(0, 0, "after the core reset");
+    configure(cfg);
+    for (int k = 0; k < 7; k++)
+      learn_and_wait(OP_INSERT, 8, keys[k], 18'h0A700 + 18'(k));
+    expect_store(3, 3, "spill after the core reset");
+    check_registers();
+
+    // fabric reset in mid-traffic; the core keeps the peak
+    for (int k = 7; k < 11; k++)
+      learn_and_wait(OP_INSERT, 8, keys[k], 18'h0A800 + 18'(k));
+    for (int k = 4; k < 8; k++)
+      learn_and_wait(OP_DELETE, 8, keys[k], 18'h0);
+    expect_store(3, 7, "before the fabric reset");
+    for (int n = 0; n < 600; n++)
+      send_header(traffic_window(60), traffic_mask());
+    for (int k = 0; k < 4; k++)
+      send_learn(OP_INSERT, 12, key_math::random_window(), 18'h0A900 + 18'(k));
+    wait_cycles(60);
+    bus_edge();
+    hresetn = 1'b0;
+    repeat (6) bus_edge();
+    hresetn = 1'b1;
+    ahb_access(1'b0, REG_STORE_PEAK, 32'h0, 3'd2, 2'd2, 1'b0, value, error, waits);
+    if (error || value != 32'd7)
+      fail($sformatf("STORE_PEAK read in the first cycle after the fabric reset gave %0d, error %0d", value, error));
+    check_settle("STORE_PEAK read in the first cycle after the fabric reset", 1, waits, CORE_WAITS);
+    reg_check(REG_STORE_USED);
+    bus_edge();
+    hresetn = 1'b0;
+    repeat (2) bus_edge();
+    hresetn = 1'b1;
+    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, 2'd2, 1'b0, value, error, waits);
+    if (error || waits != 0 || value != ID_VALUE)
+      fail($sformatf("ID read in the first cycle after the fabric reset gave %h, error %0d, %0d wait states", value, error, waits));
+    drain();
+    expect_store(3, 7, "after the fabric reset");
+
+    // a core reset shorter than one hclk period during a STORE_PEAK read
+    held = peak_low;
+    short_reset_access(1'b0, REG_STORE_PEAK, 32'h0, error, value);
+    model_core_reset();
+    $display("store_peak: short reset during a STORE_PEAK read gave %s, %0d", error ? "ERROR" : "OKAY", value);
+    if (!error && value != 32'(held))
+      fail($sformatf("STORE_PEAK read OKAY with %0d across a short core reset, held %0d", value, held));
+    wait_ready();
+    wait_core_up();
+    expect_store(0, 0, "after a short core reset");
+    configure(cfg);
+    check_registers();
+  endtask
+
   // watchdog
 
   initial begin
@@ -2634,6 +2933,7 @@
       "ahb": test_ahb();
       "random": test_random();
       "workload": test_workload();
+      "store_peak": test_store_peak();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
