// Counter-mode sequencer, AES units and keystream ordering.
//
// A context from the cache waits in the transport register while the
// sequencer resolves the fragment in two steps: first the same-flow bypass
// and the byte offsets, then the counter range, the record end and the two
// tokens. The second step loads the issue context in the cycle its last block
// goes out, so the units see no gap between fragments. Blocks go to the units
// in strict round-robin order, and the keystream is read back in that same
// order.
module txg_cipher #(
  parameter UNITS = 2,
  parameter SBOX = "composite"
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         flush_start,

  input  wire         ctx_valid,
  output wire         ctx_ready,
  input  wire [31:0]  ctx_flow,
  input  wire [28:0]  ctx_frag,
  input  wire [1:0]   ctx_way,
  input  wire [895:0] ctx_data,

  output reg          fq_valid,
  input  wire         fq_ready,
  output wire [63:0]  fq_data,

  output reg          ct_valid,
  input  wire         ct_ready,
  output wire [767:0] ct_data,

  output reg          ks_valid,
  input  wire         ks_ready,
  output reg  [127:0] ks_data,
  output reg          ks_mask
);

  // Transport register
  reg         transport_valid;
  reg [31:0]  transport_flow;
  reg [28:0]  transport_frag;
  reg [1:0]   transport_way;
  reg [255:0] transport_key;
  reg [127:0] transport_hash_key;
  reg [95:0]  transport_iv;
  reg         transport_aes256;
  reg [63:0]  transport_seq;
  reg [15:0]  transport_reclen;
  reg [15:0]  transport_done;
  reg         transport_open;
  reg         transport_failed;
  reg         transport_exhausted;
  reg [127:0] transport_ghash;
  reg [127:0] transport_open_block;

  wire transport_load = ctx_valid & ctx_ready;
  wire transport_clk;

  assign ctx_ready = ~transport_valid;

  txg_clock_gate u_cg_transport (
    .clk         (clk),
    .enable      (transport_load | rst),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always @(posedge transport_clk) begin
    transport_flow <= ctx_flow;
    transport_frag <= ctx_frag;
    transport_way <= ctx_way;
    transport_key <= {ctx_data[64 * 0 +: 64], ctx_data[64 * 1 +: 64], ctx_data[64 * 2 +: 64], ctx_data[64 * 3 +: 64]};
    transport_hash_key <= {ctx_data[64 * 4 +: 64], ctx_data[64 * 5 +: 64]};
    transport_iv <= {ctx_data[64 * 6 +: 64], ctx_data[64 * 7 + 32 +: 32]};
    transport_aes256 <= ctx_data[64 * 7];
    transport_seq <= ctx_data[64 * 8 +: 64];
    transport_reclen <= ctx_data[64 * 9 +: 16];
    transport_done <= ctx_data[64 * 9 + 16 +: 16];
    transport_open <= ctx_data[64 * 9 + 32];
    transport_failed <= ctx_data[64 * 9 + 33];
    transport_exhausted <= ctx_data[64 * 9 + 34];
    transport_ghash <= {ctx_data[64 * 10 +: 64], ctx_data[64 * 11 +: 64]};
    transport_open_block <= {ctx_data[64 * 12 +: 64], ctx_data[64 * 13 +: 64]};
  end

  wire [12:0] frag_length = transport_frag[12:0];
  wire        frag_first = transport_frag[13];
  wire [14:0] frag_reclen = transport_frag[28:14];

  // Completion token and previous fragment
  // The token's registers hold the previous fragment's state after the token
  // has gone, and the bypass reads it there.
  reg         previous_valid;
  reg [31:0]  ct_flow;
  reg [1:0]   ct_way;
  reg [12:0]  ct_length;
  reg [15:0]  ct_start;
  reg [15:0]  ct_reclen;
  reg         ct_first;
  reg         ct_end;
  reg         ct_same;
  reg         ct_failed;
  reg         ct_exhausted;
  reg [63:0]  ct_seq_after;
  reg [15:0]  ct_done_after;
  reg         ct_open_after;
  reg [127:0] ct_hash_key;
  reg [127:0] ct_ghash;
  reg [127:0] ct_open_block;

  // Step 1: bypass and offsets
  reg         resolved;
  reg         same_flow;
  reg         first;
  reg [12:0]  length;
  reg [63:0]  seq;
  reg [15:0]  reclen;
  reg         failed;
  reg         exhausted;
  reg         record_open;
  reg [15:0]  start_offset;
  reg [15:0]  end_offset;
  reg [11:0]  first_block;

  wire resolve = transport_valid & ~resolved;
  wire same_next = previous_valid & (transport_flow == ct_flow);
  wire [15:0] done_in = same_next ? ct_done_after : transport_done;
  wire [15:0] start_next = frag_first ? 16'd0 : done_in;

  // A record that completes at the last sequence number leaves its flow
  // exhausted, and the bypass must see that before the write-back does.
  wire        ct_exhausted_after = ct_exhausted | (ct_end & (ct_seq_after == 64'd0));
  wire resolved_clk;

  txg_clock_gate u_cg_resolved (
    .clk         (clk),
    .enable      (resolve | rst),
    .test_enable (scan_en),
    .gated_clk   (resolved_clk)
  );

  always @(posedge resolved_clk) begin
    same_flow <= same_next;
    first <= frag_first;
    length <= frag_length;
    seq <= same_next ? ct_seq_after : transport_seq;
    failed <= same_next ? ct_failed : transport_failed;
    exhausted <= same_next ? ct_exhausted_after : transport_exhausted;
    record_open <= same_next ? ct_open_after : transport_open;
    start_offset <= start_next;
    end_offset <= start_next + {3'd0, frag_length};
    first_block <= start_next[15:4] + {11'd0, |start_next[3:0]};
    if (frag_first) begin
      reclen <= {1'b0, frag_reclen};
    end else if (same_next) begin
      reclen <= ct_reclen;
    end else begin
      reclen <= transport_reclen;
    end
  end

  // Step 2: counters and tokens
  wire [11:0] end_block = end_offset[15:4] + {11'd0, |end_offset[3:0]};
  wire [11:0] block_count = end_block - first_block;
  wire        record_end = (end_offset == reclen);
  wire        needs_issue = (end_block != first_block) | record_end;
  wire [63:0] seq_after = record_end ? seq + 64'd1 : seq;
  wire [15:0] done_after = record_end ? 16'd0 : end_offset;
  wire        open_after = ~record_end & (first | record_open);

  reg  issue_busy;
  wire issue_last;
  wire issue;

  wire tokens_free = (~fq_valid | fq_ready) & (~ct_valid | ct_ready);
  wire issue_free = ~needs_issue | ~issue_busy | (issue & issue_last);
  wire advance = resolved & tokens_free & issue_free;
  wire issue_load = advance & needs_issue;

  always @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
      resolved <= 1'b0;
    end else begin
      if (transport_load) begin
        transport_valid <= 1'b1;
      end else if (advance) begin
        transport_valid <= 1'b0;
      end
      if (resolve) begin
        resolved <= 1'b1;
      end else if (advance) begin
        resolved <= 1'b0;
      end
    end
  end

  // A flush may change any flow in the banks, so it ends the bypass.
  always @(posedge clk) begin
    if (rst | flush_start) begin
      previous_valid <= 1'b0;
    end else if (advance) begin
      previous_valid <= 1'b1;
    end
  end

  // Tokens
  // Both tokens load together, so the stitcher token is cut from the
  // completion token's registers.
  wire token_clk;

  txg_clock_gate u_cg_token (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always @(posedge token_clk) begin
    ct_flow <= transport_flow;
    ct_way <= transport_way;
    ct_length <= length;
    ct_start <= start_offset;
    ct_reclen <= reclen;
    ct_first <= first;
    ct_end <= record_end;
    ct_same <= same_flow;
    ct_failed <= failed;
    ct_exhausted <= exhausted;
    ct_seq_after <= seq_after;
    ct_done_after <= done_after;
    ct_open_after <= open_after;
    ct_hash_key <= transport_hash_key;
    ct_ghash <= transport_ghash;
    ct_open_block <= transport_open_block;
  end

  assign fq_data = {30'd0, ct_failed, ct_reclen[14:0], ct_first, ct_start[3:0], ct_length};

  wire [63:0] bank9_after = {29'd0, ct_exhausted_after, ct_failed | ct_exhausted_after, ct_open_after, ct_done_after,
                             ct_reclen};

  assign ct_data = {160'd0, ct_open_block, ct_ghash, ct_hash_key, bank9_after, ct_seq_after,
                    6'd0, ct_exhausted, ct_failed, ct_same, ct_end, ct_first, ct_reclen, ct_start, ct_length,
                    ct_flow[5:0], ct_way, ct_flow};

  always @(posedge clk) begin
    if (rst) begin
      fq_valid <= 1'b0;
      ct_valid <= 1'b0;
    end else begin
      if (advance) begin
        fq_valid <= 1'b1;
      end else if (fq_ready) begin
        fq_valid <= 1'b0;
      end
      if (advance) begin
        ct_valid <= 1'b1;
      end else if (ct_ready) begin
        ct_valid <= 1'b0;
      end
    end
  end

  // AES-128 round key 1
  // The units take {round key 0, round key 1} for either key length, so we
  // make the first AES-128 step here once a fragment rather than in every unit.
  wire [31:0] first_rotated = {transport_key[151:128], transport_key[159:152]};
  wire [31:0] first_substituted;

  genvar key_byte;
  generate
    for (key_byte = 0; key_byte < 4; key_byte = key_byte + 1) begin : key_sbox
      if (SBOX == "table") begin : form
        txg_aes_sbox_table u_sbox (
          .in  (first_rotated[8 * key_byte +: 8]),
          .out (first_substituted[8 * key_byte +: 8])
        );
      end else begin : form
        txg_aes_sbox u_sbox (
          .in  (first_rotated[8 * key_byte +: 8]),
          .out (first_substituted[8 * key_byte +: 8])
        );
      end
    end
  endgenerate

  wire [31:0] first_prefix0 = transport_key[255:224] ^ 32'h01000000;
  wire [31:0] first_prefix1 = first_prefix0 ^ transport_key[223:192];
  wire [31:0] first_prefix2 = first_prefix1 ^ transport_key[191:160];
  wire [31:0] first_prefix3 = first_prefix2 ^ transport_key[159:128];
  wire [31:0] first_word0 = first_prefix0 ^ first_substituted;
  wire [31:0] first_word1 = first_prefix1 ^ first_substituted;
  wire [31:0] first_word2 = first_prefix2 ^ first_substituted;
  wire [31:0] first_word3 = first_prefix3 ^ first_substituted;

  // Issue context
  reg [255:0] issue_key;
  reg         issue_aes256;
  reg [95:0]  issue_nonce;
  reg [11:0]  issue_counter;
  reg [11:0]  issue_left;
  reg         issue_mask;
  reg [1:0]   issue_unit;

  wire issue_clk;

  txg_clock_gate u_cg_issue (
    .clk         (clk),
    .enable      (issue_load | rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_aes256 <= transport_aes256;
    issue_nonce <= transport_iv ^ {32'd0, seq};
    if (transport_aes256) begin
      issue_key <= transport_key;
    end else begin
      issue_key <= {transport_key[255:128], first_word0, first_word1, first_word2, first_word3};
    end
  end

  // Payload blocks first, then the tag mask with counter 1
  wire         issue_payload = (issue_left != 12'd0);
  wire [127:0] issue_block = {issue_nonce, issue_payload ? {20'd0, issue_counter} : 32'd1};

  wire [UNITS-1:0] unit_start_ready;
  reg              target_ready;
  integer          target;

  always @(*) begin
    target_ready = 1'b0;
    for (target = 0; target < UNITS; target = target + 1) begin
      if (issue_unit == target[1:0]) begin
        target_ready = unit_start_ready[target];
      end
    end
  end

  localparam [1:0] LAST_UNIT = UNITS - 1;

  assign issue = issue_busy & target_ready;
  assign issue_last = issue_payload ? ((issue_left == 12'd1) & ~issue_mask) : 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      issue_busy <= 1'b0;
      issue_left <= 12'd0;
      issue_mask <= 1'b0;
      issue_unit <= 2'd0;
    end else begin
      if (issue) begin
        issue_unit <= (issue_unit == LAST_UNIT) ? 2'd0 : issue_unit + 2'd1;
      end
      if (issue_load) begin
        issue_busy <= 1'b1;
        issue_left <= block_count;
        issue_mask <= record_end;
      end else if (issue) begin
        if (issue_payload) begin
          issue_left <= issue_left - 12'd1;
        end else begin
          issue_mask <= 1'b0;
        end
        if (issue_last) begin
          issue_busy <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (issue_load) begin
      issue_counter <= first_block + 12'd2;
    end else if (issue & issue_payload) begin
      issue_counter <= issue_counter + 12'd1;
    end
  end

  // AES units
  wire [UNITS-1:0]       unit_out_valid;
  wire [UNITS-1:0]       unit_out_ready;
  wire [UNITS-1:0]       unit_out_mask;
  wire [128*UNITS-1:0]   unit_out_data;

  reg  [1:0] read_unit;
  integer    source;
  reg        selected_valid;
  reg        selected_mask;
  reg [127:0] selected_data;
  wire       keystream_load = selected_valid & (~ks_valid | ks_ready);

  genvar unit_index;
  generate
    for (unit_index = 0; unit_index < UNITS; unit_index = unit_index + 1) begin : unit
      localparam [1:0] INDEX = unit_index;

      assign unit_out_ready[unit_index] = keystream_load & (read_unit == INDEX);

      txg_aes_unit #(
        .SBOX (SBOX)
      ) u_aes (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .start_ready  (unit_start_ready[unit_index]),
        .start        (issue & (issue_unit == INDEX)),
        .start_aes256 (issue_aes256),
        .start_key    (issue_key),
        .start_block  (issue_block),
        .start_mask   (~issue_payload),
        .out_valid    (unit_out_valid[unit_index]),
        .out_ready    (unit_out_ready[unit_index]),
        .out_data     (unit_out_data[128 * unit_index +: 128]),
        .out_mask     (unit_out_mask[unit_index])
      );
    end
  endgenerate

  // Keystream in issue order
  always @(*) begin
    selected_valid = 1'b0;
    selected_mask = 1'b0;
    selected_data = 128'd0;
    for (source = 0; source < UNITS; source = source + 1) begin
      if (read_unit == source[1:0]) begin
        selected_valid = unit_out_valid[source];
        selected_mask = unit_out_mask[source];
        selected_data = unit_out_data[128 * source +: 128];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ks_valid <= 1'b0;
      read_unit <= 2'd0;
    end else begin
      if (keystream_load) begin
        ks_valid <= 1'b1;
        read_unit <= (read_unit == LAST_UNIT) ? 2'd0 : read_unit + 2'd1;
      end else if (ks_ready) begin
        ks_valid <= 1'b0;
      end
    end
  end

  wire keystream_clk;

  txg_clock_gate u_cg_keystream (
    .clk         (clk),
    .enable      (keystream_load | rst),
    .test_enable (scan_en),
    .gated_clk   (keystream_clk)
  );

  always @(posedge keystream_clk) begin
    ks_data <= selected_data;
    ks_mask <= selected_mask;
  end

endmodule
