--- a/rtl/txg_cipher.v
+++ b/rtl/txg_cipher.v
@@ -51,6 +51,7 @@
   reg [15:0]  transport_done;
   reg         transport_open;
   reg         transport_failed;
+  reg         transport_exhausted;
   reg [127:0] transport_ghash;
   reg [127:0] transport_open_block;
 
@@ -79,6 +80,7 @@
     transport_done <= ctx_data[64 * 9 + 16 +: 16];
     transport_open <= ctx_data[64 * 9 + 32];
     transport_failed <= ctx_data[64 * 9 + 33];
+    transport_exhausted <= ctx_data[64 * 9 + 34];
     transport_ghash <= {ctx_data[64 * 10 +: 64], ctx_data[64 * 11 +: 64]};
     transport_open_block <= {ctx_data[64 * 12 +: 64], ctx_data[64 * 13 +: 64]};
   end
@@ -100,6 +102,7 @@
   reg         ct_end;
   reg         ct_same;
   reg         ct_failed;
+  reg         ct_exhausted;
   reg [63:0]  ct_seq_after;
   reg [15:0]  ct_done_after;
   reg         ct_open_after;
@@ -115,6 +118,7 @@
   reg [63:0]  seq;
   reg [15:0]  reclen;
   reg         failed;
+  reg         exhausted;
   reg         record_open;
   reg [15:0]  start_offset;
   reg [15:0]  end_offset;
@@ -124,6 +128,10 @@
   wire same_next = previous_valid & (transport_flow == ct_flow);
   wire [15:0] done_in = same_next ? ct_done_after : transport_done;
   wire [15:0] start_next = frag_first ? 16'd0 : done_in;
+
+  // A record that completes at the last sequence number leaves its flow
+  // exhausted, and the bypass must see that before the write-back does.
+  wire        ct_exhausted_after = ct_exhausted | (ct_end & (ct_seq_after == 64'd0));
   wire resolved_clk;
 
   txg_clock_gate u_cg_resolved (
@@ -139,6 +147,7 @@
     length <= frag_length;
     seq <= same_next ? ct_seq_after : transport_seq;
     failed <= same_next ? ct_failed : transport_failed;
+    exhausted <= same_next ? ct_exhausted_after : transport_exhausted;
     record_open <= same_next ? ct_open_after : transport_open;
     start_offset <= start_next;
     end_offset <= start_next + {3'd0, frag_length};
@@ -219,6 +228,7 @@
     ct_end <= record_end;
     ct_same <= same_flow;
     ct_failed <= failed;
+    ct_exhausted <= exhausted;
     ct_seq_after <= seq_after;
     ct_done_after <= done_after;
     ct_open_after <= open_after;
@@ -229,10 +239,11 @@
 
   assign fq_data = {30'd0, ct_failed, ct_reclen[14:0], ct_first, ct_start[3:0], ct_length};
 
-  wire [63:0] bank9_after = {30'd0, ct_failed, ct_open_after, ct_done_after, ct_reclen};
+  wire [63:0] bank9_after = {29'd0, ct_exhausted_after, ct_failed | ct_exhausted_after, ct_open_after, ct_done_after,
+                             ct_reclen};
 
   assign ct_data = {160'd0, ct_open_block, ct_ghash, ct_hash_key, bank9_after, ct_seq_after,
-                    7'd0, ct_failed, ct_same, ct_end, ct_first, ct_reclen, ct_start, ct_length,
+                    6'd0, ct_exhausted, ct_failed, ct_same, ct_end, ct_first, ct_reclen, ct_start, ct_length,
                     ct_flow[5:0], ct_way, ct_flow};
 
   always @(posedge clk) begin
--- a/rtl/txg_tag_insert.v
+++ b/rtl/txg_tag_insert.v
@@ -49,7 +49,7 @@
   output reg          err_count
 );
 
-  localparam TOKEN_BITS = 572;
+  localparam TOKEN_BITS = 573;
 
   localparam PHASE_IDLE   = 3'd0;
   localparam PHASE_ITEMS  = 3'd1;
@@ -57,8 +57,10 @@
   localparam PHASE_MASK   = 3'd3;
   localparam PHASE_END    = 3'd4;
 
-  // Token fields kept from ct_data
+  // Token fields kept from ct_data. The exhausted flag went in last, on top, so
+  // that the other fields keep their register names.
   wire [TOKEN_BITS-1:0] ct_token = {
+    ct_data[89],
     ct_data[31:0],
     ct_data[33:32],
     ct_data[39:34],
@@ -80,6 +82,7 @@
   reg [TOKEN_BITS-1:0] tail_token;
   reg [TOKEN_BITS-1:0] head_token;
 
+  wire         head_exhausted;
   wire  [31:0] head_flow;
   wire   [1:0] head_way;
   wire   [5:0] head_set;
@@ -94,7 +97,7 @@
   wire [127:0] head_ghash;
   wire [127:0] head_open;
 
-  assign {head_flow, head_way, head_set, head_reclen, head_first, head_rec_end, head_same, head_failed,
+  assign {head_exhausted, head_flow, head_way, head_set, head_reclen, head_first, head_rec_end, head_same, head_failed,
           head_seq, head_bank9, head_h, head_ghash, head_open} = head_token;
 
   reg [2:0] phase;
@@ -297,12 +300,16 @@
   );
 
   // Chunks to the packer
+  // An exhausted flow sends its header as usual and zeros in place of every
+  // payload and tag byte, since its nonce has been used before.
   wire         chunk_valid = item_go | tag_go;
-  wire [127:0] chunk_data = items_phase ? (item_aad ? item_data : cipher_block) : tag;
+  wire [127:0] sent_block = head_exhausted ? 128'd0 : cipher_block;
+  wire [127:0] sent_tag = head_exhausted ? 128'd0 : tag;
+  wire [127:0] chunk_data = items_phase ? (item_aad ? item_data : sent_block) : sent_tag;
   wire   [3:0] chunk_first = (items_phase & !item_aad) ? first_lane : 4'd0;
   wire   [4:0] chunk_count = !items_phase ? 5'd16 : (item_aad ? 5'd5 : item_count);
   wire         chunk_last = items_phase ? (item_last & !head_rec_end) : 1'b1;
-  wire         chunk_user = failed | (items_phase & item_err);
+  wire         chunk_user = failed | head_exhausted | (items_phase & item_err);
 
   txg_tag_pack u_pack (
     .clk         (clk),
@@ -381,8 +388,9 @@
   end
 
   // State write, held until the cache takes it
-  wire [127:0] state_ghash = head_rec_end ? 128'd0 : ghash_acc;
-  wire [127:0] state_open = head_rec_end ? 128'd0 : open_block;
+  wire         state_clear = head_rec_end | head_exhausted;
+  wire [127:0] state_ghash = state_clear ? 128'd0 : ghash_acc;
+  wire [127:0] state_open = state_clear ? 128'd0 : open_block;
   wire  [63:0] state_bank9 = head_bank9 | {30'd0, failed, 33'd0};
   wire state_clk;
 
