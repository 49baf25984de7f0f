// Tag inserter: turns plaintext items and keystream into ciphertext, hashes
// it and closes each record with its tag. The completion token at the head of
// a two-entry queue is the fragment's context. Blocks that reach lane 15 or
// end the record go to GHASH, and a block left short is kept as the open
// block. At fragment end the state moves to a write register for the cache,
// so the next fragment can start at once.
module txg_tag_insert (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         ct_valid,
  output wire         ct_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [767:0] ct_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire         pt_valid,
  output wire         pt_ready,
  input  wire [127:0] pt_data,
  input  wire  [15:0] pt_mask,
  input  wire         pt_aad,
  input  wire         pt_last,
  input  wire         pt_err,

  input  wire         ks_valid,
  output wire         ks_ready,
  input  wire [127:0] ks_data,
  // The token order already tells which block is the tag mask, so ks_mask is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         ks_mask,
  /* verilator lint_on UNUSEDSIGNAL */

  output reg          st_valid,
  input  wire         st_ready,
  output reg    [1:0] st_way,
  output reg    [5:0] st_set,
  output reg   [31:0] st_flow,
  output reg  [383:0] st_data,

  output wire         out_tvalid,
  input  wire         out_tready,
  output wire [127:0] out_tdata,
  output wire  [15:0] out_tkeep,
  output wire         out_tlast,
  output wire         out_tuser,

  output reg          record_count,
  output reg          err_count
);

  localparam TOKEN_BITS = 573;

  localparam PHASE_IDLE   = 3'd0;
  localparam PHASE_ITEMS  = 3'd1;
  localparam PHASE_LENGTH = 3'd2;
  localparam PHASE_MASK   = 3'd3;
  localparam PHASE_END    = 3'd4;

  // Token fields kept from ct_data. The exhausted flag went in last, on top, so
  // that the other fields keep their register names.
  wire [TOKEN_BITS-1:0] ct_token = {
    ct_data[89],
    ct_data[31:0],
    ct_data[33:32],
    ct_data[39:34],
    ct_data[84:69],
    ct_data[85],
    ct_data[86],
    ct_data[87],
    ct_data[88],
    ct_data[159:96],
    ct_data[223:160],
    ct_data[351:224],
    ct_data[479:352],
    ct_data[607:480]
  };

  // Token queue
  reg                  head_valid;
  reg                  tail_valid;
  reg [TOKEN_BITS-1:0] tail_token;
  reg [TOKEN_BITS-1:0] head_token;

  wire         head_exhausted;
  wire  [31:0] head_flow;
  wire   [1:0] head_way;
  wire   [5:0] head_set;
  wire  [15:0] head_reclen;
  wire         head_first;
  wire         head_rec_end;
  wire         head_same;
  wire         head_failed;
  wire  [63:0] head_seq;
  wire  [63:0] head_bank9;
  wire [127:0] head_h;
  wire [127:0] head_ghash;
  wire [127:0] head_open;

  assign {head_exhausted, head_flow, head_way, head_set, head_reclen, head_first, head_rec_end, head_same, head_failed,
          head_seq, head_bank9, head_h, head_ghash, head_open} = head_token;

  reg [2:0] phase;
  wire head_pop;

  assign ct_ready = !tail_valid;

  wire ct_take = ct_valid & ct_ready;
  wire head_load = head_pop ? (tail_valid | ct_take) : (!head_valid & ct_take);
  wire tail_load = ct_take & head_valid & !head_pop;

  wire head_clk;
  wire tail_clk;

  txg_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  txg_clock_gate u_cg_tail (
    .clk         (clk),
    .enable      (tail_load | rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always @(posedge head_clk) begin
    if (tail_valid)
      head_token <= tail_token;
    else
      head_token <= ct_token;
  end

  always @(posedge tail_clk) begin
    tail_token <= ct_token;
  end

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & !head_pop);
      tail_valid <= tail_load | (tail_valid & !head_pop);
    end
  end

  // Item register
  reg         item_held;
  reg [127:0] item_data;
  reg  [15:0] item_mask;
  reg         item_aad;
  reg         item_last;
  reg         item_err;

  wire item_go;

  assign pt_ready = !item_held | item_go;

  wire pt_take = pt_valid & pt_ready;
  wire item_clk;

  txg_clock_gate u_cg_item (
    .clk         (clk),
    .enable      (pt_take | rst),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always @(posedge item_clk) begin
    item_data <= pt_data;
    item_mask <= pt_mask;
    item_aad <= pt_aad;
    item_last <= pt_last;
    item_err <= pt_err;
  end

  always @(posedge clk) begin
    if (rst)
      item_held <= 1'b0;
    else if (pt_ready)
      item_held <= pt_valid;
  end

  // Keystream register
  reg         key_held;
  reg [127:0] key_block;

  wire key_used;

  assign ks_ready = !key_held | key_used;

  wire ks_take = ks_valid & ks_ready;
  wire key_clk;

  txg_clock_gate u_cg_keystream (
    .clk         (clk),
    .enable      (ks_take | rst),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always @(posedge key_clk) begin
    key_block <= ks_data;
  end

  always @(posedge clk) begin
    if (rst)
      key_held <= 1'b0;
    else if (ks_ready)
      key_held <= ks_valid;
  end

  // GHASH
  wire         ghash_ready;
  wire         ghash_busy;
  wire [127:0] ghash_acc;

  // Fragment set-up
  reg [127:0] open_block;
  reg         failed;
  reg         err_seen;

  wire setup = (phase == PHASE_IDLE) & head_valid & !ghash_busy;
  wire ghash_load = setup & (head_first | !head_same);
  wire [127:0] ghash_acc_in = head_first ? 128'd0 : head_ghash;

  // Item decode
  reg [127:0] lane_bits;
  reg [127:0] reach_bits;
  reg   [3:0] first_lane;
  reg   [3:0] last_lane;

  integer lane;

  always @* begin
    first_lane = 4'd0;
    last_lane = 4'd0;
    for (lane = 15; lane >= 0; lane = lane - 1) begin
      lane_bits[127-8*lane -: 8] = {8{item_mask[15-lane]}};
      reach_bits[127-8*lane -: 8] = {8{|(item_mask & (16'hffff >> lane))}};
      if (item_mask[15-lane])
        first_lane = lane[3:0];
    end
    for (lane = 0; lane < 16; lane = lane + 1) begin
      if (item_mask[15-lane])
        last_lane = lane[3:0];
    end
  end

  wire item_empty = (item_mask == 16'd0);
  wire item_from_key = !item_aad & item_mask[15];
  wire item_closes = item_last & head_rec_end;
  wire item_hashed = item_aad | (!item_empty & (item_mask[0] | item_closes));
  wire item_opens = !item_aad & !item_empty & !item_hashed;

  // Lanes outside the item keep the source, so a short block holds its
  // ciphertext followed by the keystream that is still unused.
  wire [127:0] item_source = item_from_key ? key_block : open_block;
  wire [127:0] cipher_block = item_source ^ (item_data & lane_bits);
  wire [127:0] item_hash_block = item_aad ? item_data : (cipher_block & reach_bits);

  wire [4:0] item_count = item_empty ? 5'd0 : ({1'b0, last_lane} - {1'b0, first_lane} + 5'd1);

  // Record end
  wire [127:0] length_block = {64'd40, 45'd0, head_reclen[15:0], 3'd0};
  wire [127:0] tag = ghash_acc ^ key_block ^ {128{failed}};

  // Handshakes
  wire chunk_ready;
  wire items_phase = (phase == PHASE_ITEMS);

  assign item_go = items_phase & item_held & (!item_from_key | key_held) &
                   (!item_hashed | ghash_ready) & chunk_ready;

  wire length_go = (phase == PHASE_LENGTH) & ghash_ready;
  wire tag_go = (phase == PHASE_MASK) & !ghash_busy & key_held & chunk_ready;
  wire end_go = (phase == PHASE_END) & !ghash_busy & (!st_valid | st_ready);

  assign key_used = (item_go & item_from_key) | tag_go;
  assign head_pop = end_go;

  wire ghash_start = (item_go & item_hashed) | length_go;
  wire [127:0] ghash_block = items_phase ? item_hash_block : length_block;

  txg_ghash u_ghash (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .h       (head_h),
    .load    (ghash_load),
    .acc_in  (ghash_acc_in),
    .start   (ghash_start),
    .block   (ghash_block),
    .ready   (ghash_ready),
    .busy    (ghash_busy),
    .acc     (ghash_acc)
  );

  // Chunks to the packer
  // An exhausted flow sends its header as usual and zeros in place of every
  // payload and tag byte, since its nonce has been used before.
  wire         chunk_valid = item_go | tag_go;
  wire [127:0] sent_block = head_exhausted ? 128'd0 : cipher_block;
  wire [127:0] sent_tag = head_exhausted ? 128'd0 : tag;
  wire [127:0] chunk_data = items_phase ? (item_aad ? item_data : sent_block) : sent_tag;
  wire   [3:0] chunk_first = (items_phase & !item_aad) ? first_lane : 4'd0;
  wire   [4:0] chunk_count = !items_phase ? 5'd16 : (item_aad ? 5'd5 : item_count);
  wire         chunk_last = items_phase ? (item_last & !head_rec_end) : 1'b1;
  wire         chunk_user = failed | head_exhausted | (items_phase & item_err);

  txg_tag_pack u_pack (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .chunk_valid (chunk_valid),
    .chunk_ready (chunk_ready),
    .chunk_data  (chunk_data),
    .chunk_first (chunk_first),
    .chunk_count (chunk_count),
    .chunk_last  (chunk_last),
    .chunk_user  (chunk_user),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser)
  );

  // Open block
  wire open_load = (setup & !head_same) | (item_go & item_opens);
  wire open_clk;

  txg_clock_gate u_cg_open (
    .clk         (clk),
    .enable      (open_load | rst),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always @(posedge open_clk) begin
    if (setup)
      open_block <= head_open;
    else
      open_block <= cipher_block;
  end

  // Phase and flow status
  always @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      failed <= 1'b0;
      err_seen <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (setup) begin
            phase <= PHASE_ITEMS;
            failed <= head_failed | (head_same & failed);
            err_seen <= 1'b0;
          end
        end
        PHASE_ITEMS: begin
          if (item_go) begin
            failed <= failed | item_err;
            err_seen <= err_seen | item_err;
            if (item_last)
              phase <= head_rec_end ? PHASE_LENGTH : PHASE_END;
          end
        end
        PHASE_LENGTH: begin
          if (length_go)
            phase <= PHASE_MASK;
        end
        PHASE_MASK: begin
          if (tag_go)
            phase <= PHASE_END;
        end
        default: begin
          if (end_go)
            phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // State write, held until the cache takes it
  wire         state_clear = head_rec_end | head_exhausted;
  wire [127:0] state_ghash = state_clear ? 128'd0 : ghash_acc;
  wire [127:0] state_open = state_clear ? 128'd0 : open_block;
  wire  [63:0] state_bank9 = head_bank9 | {30'd0, failed, 33'd0};
  wire state_clk;

  txg_clock_gate u_cg_state (
    .clk         (clk),
    .enable      (end_go | rst),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always @(posedge state_clk) begin
    st_flow <= head_flow;
    st_way <= head_way;
    st_set <= head_set;
    st_data <= {state_open[63:0], state_open[127:64], state_ghash[63:0], state_ghash[127:64], state_bank9, head_seq};
  end

  always @(posedge clk) begin
    if (rst) begin
      st_valid <= 1'b0;
      record_count <= 1'b0;
      err_count <= 1'b0;
    end else begin
      st_valid <= end_go | (st_valid & !st_ready);
      record_count <= end_go & head_rec_end;
      err_count <= end_go & err_seen;
    end
  end

endmodule
