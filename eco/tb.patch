diff -ruN a/tb/models/fakeram7_128x64.v b/tb/models/fakeram7_128x64.v
--- a/tb/models/fakeram7_128x64.v
+++ b/tb/models/fakeram7_128x64.v
@@ -21,4 +21,22 @@
     end
   end
 
+  // Clock edges only with ce_in
+  // In func mode the wrapper's clock gate passes an edge only in a cycle with ce_in high. The
+  // check starts once ce_in has been low for 20 ns, as every reset holds it, so the random state
+  // that a gate-level run starts from can't trip it.
+  realtime ce_low_since = 0.0;
+  bit      clock_check_on = 1'b0;
+
+  always @(negedge ce_in)
+    ce_low_since = $realtime;
+
+  always @(posedge ce_in)
+    if ($realtime - ce_low_since >= 20.0)
+      clock_check_on = 1'b1;
+
+  always @(posedge clk)
+    if (ce_in !== 1'b1 && (clock_check_on || $realtime - ce_low_since >= 20.0))
+      $error("clock edge at %0.3f ns with ce_in low", $realtime);
+
 endmodule
diff -ruN a/tb/models/fakeram7_64x28.v b/tb/models/fakeram7_64x28.v
--- a/tb/models/fakeram7_64x28.v
+++ b/tb/models/fakeram7_64x28.v
@@ -21,4 +21,22 @@
     end
   end
 
+  // Clock edges only with ce_in
+  // In func mode the wrapper's clock gate passes an edge only in a cycle with ce_in high. The
+  // check starts once ce_in has been low for 20 ns, as every reset holds it, so the random state
+  // that a gate-level run starts from can't trip it.
+  realtime ce_low_since = 0.0;
+  bit      clock_check_on = 1'b0;
+
+  always @(negedge ce_in)
+    ce_low_since = $realtime;
+
+  always @(posedge ce_in)
+    if ($realtime - ce_low_since >= 20.0)
+      clock_check_on = 1'b1;
+
+  always @(posedge clk)
+    if (ce_in !== 1'b1 && (clock_check_on || $realtime - ce_low_since >= 20.0))
+      $error("clock edge at %0.3f ns with ce_in low", $realtime);
+
 endmodule
diff -ruN a/tb/models/fakeram_256x64.v b/tb/models/fakeram_256x64.v
--- a/tb/models/fakeram_256x64.v
+++ b/tb/models/fakeram_256x64.v
@@ -0,0 +1,43 @@
+// Simulation model of the kit's 256 x 64 SRAM macro
+module fakeram_256x64 (
+  output reg  [63:0] rd_out,
+  input  wire [7:0]  addr_in,
+  input  wire        we_in,
+  input  wire [63:0] wd_in,
+  input  wire        clk,
+  input  wire        ce_in
+);
+
+  reg [63:0] mem [0:255];
+
+  // The read returns the word held before the edge, as the macro does. A write replaces the
+  // word, where the kit's own model ORs it into the old one.
+  always @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in)
+        mem[addr_in] <= wd_in;
+      rd_out <= mem[addr_in];
+    end else begin
+      rd_out <= {64{1'bx}};
+    end
+  end
+
+  // Clock edges only with ce_in
+  // In func mode the wrapper's clock gate passes an edge only in a cycle with ce_in high. The
+  // check starts once ce_in has been low for 20 ns, as every reset holds it, so the random state
+  // that a gate-level run starts from can't trip it.
+  realtime ce_low_since = 0.0;
+  bit      clock_check_on = 1'b0;
+
+  always @(negedge ce_in)
+    ce_low_since = $realtime;
+
+  always @(posedge ce_in)
+    if ($realtime - ce_low_since >= 20.0)
+      clock_check_on = 1'b1;
+
+  always @(posedge clk)
+    if (ce_in !== 1'b1 && (clock_check_on || $realtime - ce_low_since >= 20.0))
+      $error("clock edge at %0.3f ns with ce_in low", $realtime);
+
+endmodule
diff -ruN a/tb/orford_txg_tb.sv b/tb/orford_txg_tb.sv
--- a/tb/orford_txg_tb.sv
+++ b/tb/orford_txg_tb.sv
@@ -805,6 +805,156 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Sequence number limit: records up to 2^64 - 1, exhausted records after them, and a rekey
+
+  localparam logic [63:0] LAST_SEQUENCE = 64'hffffffffffffffff;
+
+  // Flows 2 to 5 share flow 0's set, and a record on each of them pushes flow 0 out of the cache
+  // unless its way is busy. The caller checks that flow 0 was filled again.
+  task automatic crowd_set();
+    for (int f = 2; f < 6; f++)
+      board.send_fragment(f, 24, 1, 24);
+  endtask
+
+  task automatic expect_refill(int f, int fills_before, string where);
+    if (board.fills_of(f) <= fills_before)
+      board.fail($sformatf("%s: flow %0d was not filled again", where, f));
+  endtask
+
+  // The store's copy of a flow after a flush
+  task automatic expect_stored(int f, bit exhausted, string where);
+    logic [895:0] entry;
+    entry = board.store_entry[board.flow_id[f]];
+    if (exhausted && (entry[64 * 9 + 33 +: 2] !== 2'b11 || entry[64 * 10 +: 256] !== '0))
+      board.fail($sformatf("%s: exhausted flow %0d stored with bank 9 %h and banks 10 to 13 %h",
+                           where, f, entry[64 * 9 +: 64], entry[64 * 10 +: 256]));
+    if (!exhausted && entry[64 * 9 + 34] !== 1'b0)
+      board.fail($sformatf("%s: flow %0d stored with bank 9 %h", where, f, entry[64 * 9 +: 64]));
+    if (entry[64 * 8 +: 64] !== board.flow_seq[f])
+      board.fail($sformatf("%s: flow %0d stored with sequence number %h, expected %h",
+                           where, f, entry[64 * 8 +: 64], board.flow_seq[f]));
+  endtask
+
+  task automatic run_limit();
+    int set;
+    int fills_before;
+
+    board.dma_latency = 20;
+    board.fil_latency = 12;
+    board.out_ready_percent = 90;
+    set = board.random_range(0, 63);
+    board.new_flow_at(0, flow_on_set(set), 1, LAST_SEQUENCE - 2);
+    board.new_flow(1, flow_on_set(set ^ 1), 0);
+    for (int f = 2; f < 6; f++)
+      board.new_flow(f, flow_on_set(set), f % 2);
+    board.new_flow_at(6, flow_on_set(set ^ 2), 0, LAST_SEQUENCE - 1);
+    board.new_flow_at(7, flow_on_set(set ^ 3), 1, LAST_SEQUENCE);
+
+    // flow 1 runs through the whole test on its own records
+    board.traffic_flows = '{1};
+    board.traffic_min_fragment = 16;
+    board.traffic_max_fragment = 120;
+    board.traffic_min_record = 40;
+    board.traffic_max_record = 400;
+
+    // records at 2^64 - 3 and 2^64 - 2
+    board.traffic_step();
+    board.send_fragment(0, 100, 1, 100);
+    board.traffic_step();
+    board.send_fragment(0, 60, 1, 100);
+    board.traffic_step();
+    board.send_fragment(0, 40, 0, 0);
+
+    // The record at 2^64 - 1 in four fragments: back to back, after an eviction by the flows on
+    // its set, and after a flush with invalidate. Every one is sent normally.
+    board.send_fragment(0, 50, 1, 300);
+    board.send_fragment(0, 70, 0, 0);
+    fills_before = board.fills_of(0);
+    crowd_set();
+    board.traffic_step();
+    board.send_fragment(0, 80, 0, 0);
+    models.wait_idle(4000, "record at 2^64 - 1");
+    expect_refill(0, fills_before, "record at 2^64 - 1");
+    flush(32'h7);
+    board.traffic_step();
+    board.send_fragment(0, 100, 0, 0);
+
+    // The next record opens right behind it, so the cipher takes the exhausted state from the
+    // bypass. It is evicted and filled again between its second and third fragments.
+    board.send_fragment(0, 40, 1, 200);
+    board.traffic_step();
+    board.send_fragment(0, 0, 0, 0);
+    fills_before = board.fills_of(0);
+    crowd_set();
+    board.send_fragment(0, 64, 0, 0);
+    models.wait_idle(4000, "first exhausted record");
+    expect_refill(0, fills_before, "first exhausted record");
+    board.traffic_step();
+    board.send_fragment(0, 96, 0, 0);
+
+    // an exhausted record in one fragment, then the write-back as the store holds it
+    board.traffic_step();
+    board.send_fragment(0, 33, 1, 33);
+    models.wait_idle(4000, "second exhausted record");
+    flush(32'h3);
+    expect_stored(0, 1, "flush after the second exhausted record");
+
+    // a record opened on a header-only fragment while the flow stays in the cache
+    board.send_fragment(0, 0, 1, 50);
+    board.traffic_step();
+    board.send_fragment(0, 50, 0, 0);
+
+    // Flow 6 fails by a read error in its record at 2^64 - 1, whose tag is then inverted, and
+    // is exhausted after it. A fill error and a read error come later on the exhausted flow.
+    board.send_fragment(6, 30, 1, 30);
+    board.send_fragment(6, 40, 1, 120);
+    board.traffic_step();
+    board.send_fragment(6, 40, 0, 0, 1);
+    board.send_fragment(6, 40, 0, 0);
+    board.send_fragment(6, 50, 1, 90);
+    board.traffic_step();
+    board.send_fragment(6, 40, 0, 0);
+
+    // flow 7 fails by a fill error before its record at 2^64 - 1
+    board.set_fill_error(7);
+    board.send_fragment(7, 45, 1, 45);
+    board.send_fragment(7, 20, 1, 60);
+    models.wait_idle(4000, "failed flows at the limit");
+    flush(32'h7);
+    expect_stored(6, 1, "flush after flow 6's records");
+    expect_stored(7, 1, "flush after flow 7's records");
+
+    board.set_fill_error(6);
+    board.send_fragment(6, 70, 1, 70);
+    board.traffic_step();
+    board.send_fragment(6, 30, 1, 60);
+    board.send_fragment(6, 30, 0, 0, 1);
+    board.send_fragment(7, 40, 0, 0);
+    board.traffic_step();
+
+    // new contexts at sequence number 0 send normally again
+    models.wait_idle(4000, "exhausted flows before the rekey");
+    flush(32'h7);
+    expect_stored(0, 1, "flush before the rekey");
+    board.rekey_flow(0);
+    board.rekey_flow(6);
+    board.rekey_flow(7);
+    board.send_fragment(0, 48, 1, 48);
+    board.traffic_step();
+    board.send_fragment(6, 16, 1, 16);
+    board.send_record(0, 300, 16, 120);
+    board.send_record(7, 100, 30, 60);
+    board.traffic_step();
+    board.send_fragment(6, 40, 1, 40);
+    board.close_records();
+    models.wait_idle(4000, "records after the rekey");
+    flush(32'h3);
+    expect_stored(0, 0, "flush after the rekey");
+    expect_stored(6, 0, "flush after the rekey");
+    expect_stored(7, 0, "flush after the rekey");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
 
   initial begin
@@ -820,6 +970,7 @@
       "errors": run_errors();
       "resets": run_resets();
       "flush": run_flush();
+      "limit": run_limit();
       default: board.fail($sformatf("unknown test %s", models.test_name));
     endcase
     finish_checks(20000);
diff -ruN a/tb/txg_tb_ref.svh b/tb/txg_tb_ref.svh
--- a/tb/txg_tb_ref.svh
+++ b/tb/txg_tb_ref.svh
@@ -266,6 +266,7 @@
     logic [127:0] flow_stream [FLOWS];
     int           flow_stream_block [FLOWS];
     bit           flow_failed [FLOWS];
+    bit           flow_exhausted [FLOWS];
     bit           flow_used [FLOWS];
 
     // Descriptors waiting to be accepted
@@ -332,6 +333,7 @@
     bit           fil_error;
     bit           fil_fire_now;
     int           fills;
+    int           flow_fills [logic [31:0]];
     int           writebacks;
     int           window_fills;
     int           fill_beat_now;
@@ -382,6 +384,7 @@
         flow_used[f] = 0;
         flow_open[f] = 0;
         flow_failed[f] = 0;
+        flow_exhausted[f] = 0;
         flow_done[f] = 0;
         flow_reclen[f] = 0;
         flow_stream_block[f] = -1;
@@ -480,12 +483,19 @@
       flow_done[f] = 0;
       flow_reclen[f] = 0;
       flow_failed[f] = 0;
+      flow_exhausted[f] = 0;
       flow_stream_block[f] = -1;
       flow_used[f] = 1;
       store_entry[id] = context_entry(f);
       store_fill_error[id] = 0;
     endfunction
 
+    function void new_flow_at(int f, logic [31:0] id, bit aes256, logic [63:0] seq);
+      new_flow(f, id, aes256);
+      flow_seq[f] = seq;
+      store_entry[id] = context_entry(f);
+    endfunction
+
     // Software's part of a rekey, once a flush with invalidate has read done. The flow's
     // earlier snapshots are dropped, so a late write-back of the old state fails.
     function void rekey_flow(int f);
@@ -496,6 +506,7 @@
       flow_h[f] = txg_tb_crypto::aes_encrypt(flow_key[f], flow_aes256[f], '0);
       flow_done[f] = 0;
       flow_failed[f] = 0;
+      flow_exhausted[f] = 0;
       flow_stream_block[f] = -1;
       store_entry[flow_id[f]] = context_entry(f);
       store_fill_error[flow_id[f]] = 0;
@@ -514,6 +525,7 @@
           flow_open[f] = 0;
           flow_done[f] = 0;
           flow_failed[f] = 0;
+          flow_exhausted[f] = 0;
           flow_stream_block[f] = -1;
           store_entry[flow_id[f]] = context_entry(f);
           store_fill_error[flow_id[f]] = 0;
@@ -540,7 +552,8 @@
       mask = '0;
       value[0 +: 64] = flow_seq[f];
       mask[0 +: 64] = '1;
-      value[64 +: 64] = {30'h0, flow_failed[f], flow_open[f], 16'(flow_done[f]), 16'(flow_reclen[f])};
+      value[64 +: 64] = {29'h0, flow_exhausted[f], flow_failed[f] | flow_exhausted[f], flow_open[f],
+                         16'(flow_done[f]), 16'(flow_reclen[f])};
       mask[64 +: 64] = {48'hffffffffffff, flow_open[f] ? 16'hffff : 16'h0000};
       if (flow_open[f]) begin
         value[128 +: 64] = flow_ghash[f][127:64];
@@ -552,6 +565,10 @@
           mask[256 +: 128] = '1;
         end
       end
+      if (flow_exhausted[f]) begin
+        value[128 +: 256] = '0;
+        mask[128 +: 256] = '1;
+      end
     endfunction
 
     // Queue one descriptor and compute its output
@@ -570,6 +587,7 @@
       int lane;
       int count;
       bit complete;
+      bit exhausted;
 
       if (first && flow_open[f])
         fail($sformatf("bench: record opened on flow %0d while one is open", f));
@@ -580,6 +598,7 @@
       reclen_field = first ? 15'(reclen) : 15'(random_step(scenario_random));
       descriptor = {3'b000, reclen_field, first, 13'(length), address, flow_id[f]};
       count = 0;
+      exhausted = flow_exhausted[f];
 
       if (first) begin
         flow_open[f] = 1;
@@ -599,7 +618,14 @@
       if (pay_error)
         flow_failed[f] = 1;
 
-      for (int i = 0; i < length; i++) begin
+      // an exhausted flow sends zeros in place of every payload and tag byte
+      if (exhausted) begin
+        for (int i = 0; i < length; i++)
+          pend_bytes.push_back(8'h00);
+        count += length;
+      end
+
+      for (int i = 0; i < length && !exhausted; i++) begin
         offset = flow_done[f] + i;
         block_index = offset / 16;
         lane = offset % 16;
@@ -626,9 +652,13 @@
         tag = flow_ghash[f] ^ txg_tb_crypto::aes_encrypt(flow_key[f], flow_aes256[f], counter_block(f, 1));
         if (flow_failed[f])
           tag = ~tag;
+        if (exhausted)
+          tag = '0;
         for (int b = 0; b < 16; b++)
           pend_bytes.push_back(tag[127 - 8 * b -: 8]);
         count += 16;
+        if (flow_seq[f] == '1)
+          flow_exhausted[f] = 1;
         flow_seq[f] = flow_seq[f] + 1;
         flow_open[f] = 0;
         flow_done[f] = 0;
@@ -642,13 +672,17 @@
       pend_address.push_back(address);
       pend_pay_error.push_back(pay_error);
       pend_count.push_back(count);
-      pend_user.push_back(flow_failed[f]);
+      pend_user.push_back(flow_failed[f] | exhausted);
       pend_tag.push_back(complete);
       pend_window.push_back(window);
       pend_snap_value.push_back(value);
       pend_snap_mask.push_back(mask);
     endfunction
 
+    function int fills_of(int f);
+      return flow_fills.exists(flow_id[f]) ? flow_fills[flow_id[f]] : 0;
+    endfunction
+
     // The next fill of the flow returns an error beat, so the flow fails from its next fragment on
     function void set_fill_error(int f);
       store_fill_error[flow_id[f]] = 1;
@@ -912,6 +946,7 @@
       case (beat[33:32])
         2'd1: begin
           fills++;
+          flow_fills[flow] = flow_fills.exists(flow) ? flow_fills[flow] + 1 : 1;
           if (window_open)
             window_fills++;
           response_kind.push_back(1);
