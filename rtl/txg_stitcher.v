// Stitcher. Payload beats land in the staging buffer, one entry a beat, and
// fragment tokens from the cipher wait in a four-entry fragment queue. For each token
// a scheduler issues one operation per output item (header, payload block,
// trailing block or empty item) and reads a staging entry for each payload
// block. A beat is rotated to the fragment's starting lane as it is read, and
// the item stage joins it with the tail of the beat before and masks the rest.
module txg_stitcher (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         sweep_busy,

  input  wire         pay_tvalid,
  output reg          pay_tready,
  input  wire [127:0] pay_tdata,
  input  wire [15:0]  pay_tkeep,
  input  wire         pay_tlast,
  input  wire         pay_tuser,

  input  wire         fq_valid,
  output reg          fq_ready,
  input  wire [63:0]  fq_data,

  output reg          stg_free,

  output reg          pt_valid,
  input  wire         pt_ready,
  output reg  [127:0] pt_data,
  output reg  [15:0]  pt_mask,
  output reg          pt_aad,
  output reg          pt_last,
  output reg          pt_err
);

  // Operation kinds
  localparam [1:0] OP_BEAT = 2'd0;
  localparam [1:0] OP_TAIL = 2'd1;
  localparam [1:0] OP_AAD  = 2'd2;
  localparam [1:0] OP_ZERO = 2'd3;

  genvar lane;
  genvar row;

  // Payload input and staging writes

  wire pay_accept = pay_tvalid & pay_tready;

  reg         pay_held;
  reg [127:0] pay_beat;
  reg         pay_bad;
  wire        pay_clk;

  txg_clock_gate u_cg_pay (
    .clk         (clk),
    .enable      (pay_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (pay_clk)
  );

  always @(posedge pay_clk) begin
    pay_beat <= pay_tdata;
    pay_bad <= pay_tuser;
  end

  always @(posedge clk) begin
    if (rst)
      pay_held <= 1'b0;
    else
      pay_held <= pay_accept;
  end

  // Byte n of the beat goes to GCM lane n
  wire [127:0] pay_gcm;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_swap
      assign pay_gcm[127-8*lane -: 8] = pay_beat[8*lane +: 8];
    end
  endgenerate

  reg [8:0] write_pointer;

  always @(posedge clk) begin
    if (rst)
      write_pointer <= 9'd0;
    else if (pay_held)
      write_pointer <= write_pointer + 9'd1;
  end

  // Bad flags of the staged beats, in rows of 16 entries. Each row has a clock gate of its own, so
  // a row is clocked only in the cycles that write one of its entries.
  wire [255:0] entry_bad;

  generate
    for (row = 0; row < 16; row = row + 1) begin : g_bad_row
      reg  [15:0] row_bad;
      wire        row_clk;

      txg_clock_gate u_cg_bad (
        .clk         (clk),
        .enable      (pay_held & (write_pointer[7:4] == row)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row_bad[write_pointer[3:0]] <= pay_bad;
      end

      assign entry_bad[16*row +: 16] = row_bad;
    end
  endgenerate

  // Fragment queue

  wire fq_accept = fq_valid & fq_ready;

  reg        fq_held;
  reg [32:0] fq_token;
  wire       fq_clk;

  txg_clock_gate u_cg_fq (
    .clk         (clk),
    .enable      (fq_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (fq_clk)
  );

  always @(posedge fq_clk) begin
    fq_token <= fq_data[32:0];
  end

  reg  [2:0] fq_write_pointer;
  reg  [2:0] fq_read_pointer;
  reg        pop_pending;
  wire       token_done;
  reg        token_valid;

  // The cipher runs at most two fragments ahead of the tag inserter, which
  // is behind this stage, so four entries never hold it back.
  wire [2:0] fq_count = fq_write_pointer - fq_read_pointer;
  wire       fq_room = (fq_count + {2'b0, fq_held}) < 3'd4;

  wire fq_pop = ~fq_held & (fq_count != 3'd0) & ~pop_pending & (~token_valid | token_done);

  always @(posedge clk) begin
    if (rst) begin
      fq_held <= 1'b0;
      fq_ready <= 1'b0;
      fq_write_pointer <= 3'd0;
      fq_read_pointer <= 3'd0;
      pop_pending <= 1'b0;
    end else begin
      fq_held <= fq_accept;
      fq_ready <= ~fq_accept & fq_room;
      if (fq_held)
        fq_write_pointer <= fq_write_pointer + 3'd1;
      if (fq_pop)
        fq_read_pointer <= fq_read_pointer + 3'd1;
      pop_pending <= fq_pop;
    end
  end

  // Queue entries
  reg  [32:0] fq_entry [0:3];

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_fq_slot
      wire slot_clk;

      txg_clock_gate u_cg_slot (
        .clk         (clk),
        .enable      ((fq_held & (fq_write_pointer[1:0] == slot)) | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        fq_entry[slot] <= fq_token;
      end
    end
  endgenerate

  // Popped entry, ready in the cycle after the pop
  reg  [32:0] fq_rdata;
  wire        fq_pop_clk;

  txg_clock_gate u_cg_pop (
    .clk         (clk),
    .enable      (fq_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (fq_pop_clk)
  );

  always @(posedge fq_pop_clk) begin
    fq_rdata <= fq_entry[fq_read_pointer[1:0]];
  end

  // Current fragment

  wire [12:0] new_length = fq_rdata[12:0];
  wire [3:0]  new_lane = fq_rdata[16:13];
  wire        new_first = fq_rdata[17];
  wire [14:0] new_reclen = fq_rdata[32:18];

  wire [8:0]  new_beats = new_length[12:4] + {8'b0, |new_length[3:0]};
  wire [3:0]  last_offset = new_length[3:0] - 4'd1;
  wire [4:0]  last_position = {1'b0, new_lane} + {1'b0, last_offset};
  wire        new_empty = new_length == 13'd0;

  reg        token_header;
  reg        token_zero;
  reg        token_tail;
  reg        token_first_beat;
  reg  [8:0] token_beats;
  reg  [3:0] token_lane;
  reg  [3:0] token_last_lane;
  reg [15:0] token_header_length;
  wire       token_clk;

  txg_clock_gate u_cg_token (
    .clk         (clk),
    .enable      (pop_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always @(posedge token_clk) begin
    token_lane <= new_lane;
    token_last_lane <= last_position[3:0];
    token_header_length <= {1'b0, new_reclen} + 16'd16;
  end

  // Scheduler

  reg  [8:0] read_pointer;
  reg  [1:0] slots_used;
  reg        s1_valid;
  reg        s1_read;
  wire       slot_free;

  wire [8:0] entries_ready = write_pointer + {8'b0, pay_held} - read_pointer;

  // Reads never fall in two cycles running, which leaves the DMA engine every other cycle.
  wire read_ok = (entries_ready != 9'd0) & ~(s1_valid & s1_read);

  wire no_header = ~token_header & ~token_zero;
  wire beats_left = token_beats != 9'd0;

  wire issue_header = token_valid & slot_free & token_header;
  wire issue_zero = token_valid & slot_free & ~token_header & token_zero;
  wire issue_beat = token_valid & slot_free & no_header & beats_left & read_ok;
  wire issue_tail = token_valid & slot_free & no_header & ~beats_left & token_tail;
  wire issue = issue_header | issue_zero | issue_beat | issue_tail;

  wire last_beat = (token_beats == 9'd1) & ~token_tail;
  assign token_done = issue_zero | issue_tail | (issue_header & ~beats_left) | (issue_beat & last_beat);

  reg [1:0] issue_kind;

  always @(*) begin
    if (issue_header)
      issue_kind = OP_AAD;
    else if (issue_zero)
      issue_kind = OP_ZERO;
    else if (issue_tail)
      issue_kind = OP_TAIL;
    else
      issue_kind = OP_BEAT;
  end

  // The header item needs the record length, the others the lanes and the entry.
  wire [15:0] issue_param = issue_header ? token_header_length : {read_pointer[7:0], token_lane, token_last_lane};

  always @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else if (pop_pending) begin
      token_valid <= 1'b1;
      token_header <= new_first;
      token_zero <= new_empty & ~new_first;
      token_tail <= ~new_empty & last_position[4];
      token_first_beat <= 1'b1;
      token_beats <= new_beats;
    end else begin
      if (token_done)
        token_valid <= 1'b0;
      if (issue_header)
        token_header <= 1'b0;
      if (issue_zero)
        token_zero <= 1'b0;
      if (issue_tail)
        token_tail <= 1'b0;
      if (issue_beat) begin
        token_first_beat <= 1'b0;
        token_beats <= token_beats - 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      read_pointer <= 9'd0;
    else if (issue_beat)
      read_pointer <= read_pointer + 9'd1;
  end

  // The read slot is fixed two cycles ahead, so pay_tready can leave it free.
  always @(posedge clk) begin
    if (rst)
      pay_tready <= 1'b0;
    else
      pay_tready <= ~sweep_busy & ~issue_beat;
  end

  // Operation pipeline

  reg        s2_valid;
  reg        s2_read;
  reg        s3_valid;
  reg        s3_read;
  reg        s3_bad;

  reg  [1:0] s1_kind;
  reg        s1_first;
  reg        s1_last;
  reg [15:0] s1_param;
  reg  [1:0] s2_kind;
  reg        s2_first;
  reg        s2_last;
  reg [15:0] s2_param;
  reg  [1:0] s3_kind;
  reg        s3_first;
  reg        s3_last;
  reg [15:0] s3_param;

  wire s1_clk;
  wire s2_clk;
  wire s3_clk;

  txg_clock_gate u_cg_s1 (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  txg_clock_gate u_cg_s2 (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  txg_clock_gate u_cg_s3 (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
      s2_valid <= 1'b0;
      s2_read <= 1'b0;
      s3_valid <= 1'b0;
      s3_read <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_read <= issue_beat;
      s2_valid <= s1_valid;
      s2_read <= s1_valid & s1_read;
      s3_valid <= s2_valid;
      s3_read <= s2_valid & s2_read;
    end
  end

  always @(posedge s1_clk) begin
    s1_kind <= issue_kind;
    s1_first <= issue_beat & token_first_beat;
    s1_last <= token_done;
    s1_param <= issue_param;
  end

  always @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_param <= s1_param;
  end

  always @(posedge s3_clk) begin
    s3_kind <= s2_kind;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_param <= s2_param;
    s3_bad <= entry_bad[s2_param[15:8]];
  end

  // Staging buffer
  wire       stage_read = s2_valid & s2_read;
  wire [7:0] stage_address = stage_read ? s2_param[15:8] : write_pointer[7:0];
  wire [63:0] stage_lo_rdata;
  wire [63:0] stage_hi_rdata;

  txg_sram_256x64 u_stage_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stage_read | pay_held),
    .we      (~stage_read),
    .addr    (stage_address),
    .wdata   (pay_gcm[127:64]),
    .rdata   (stage_lo_rdata)
  );

  txg_sram_256x64 u_stage_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stage_read | pay_held),
    .we      (~stage_read),
    .addr    (stage_address),
    .wdata   (pay_gcm[63:0]),
    .rdata   (stage_hi_rdata)
  );

  always @(posedge clk) begin
    if (rst)
      stg_free <= 1'b0;
    else
      stg_free <= stage_read;
  end

  // Slot buffer

  reg         slot0_valid;
  reg  [1:0]  slot0_kind;
  reg         slot0_first;
  reg         slot0_last;
  reg  [15:0] slot0_param;
  reg         slot0_bad;
  reg [127:0] slot0_data;
  reg         slot1_valid;
  reg  [1:0]  slot1_kind;
  reg         slot1_first;
  reg         slot1_last;
  reg  [15:0] slot1_param;
  reg         slot1_bad;
  reg [127:0] slot1_data;
  reg         slot_write;
  reg         slot_read;
  wire        take;

  // Rotate each beat to start at its fragment's lane
  wire [127:0] stage_rdata = {stage_lo_rdata, stage_hi_rdata};
  wire [3:0]   s3_lane = s3_param[7:4];
  wire [127:0] rotate1 = s3_lane[0] ? {stage_rdata[7:0], stage_rdata[127:8]} : stage_rdata;
  wire [127:0] rotate2 = s3_lane[1] ? {rotate1[15:0], rotate1[127:16]} : rotate1;
  wire [127:0] rotate4 = s3_lane[2] ? {rotate2[31:0], rotate2[127:32]} : rotate2;
  wire [127:0] rotated = s3_lane[3] ? {rotate4[63:0], rotate4[127:64]} : rotate4;

  wire slot0_clk;
  wire slot1_clk;
  wire slot0_data_clk;
  wire slot1_data_clk;

  txg_clock_gate u_cg_slot0 (
    .clk         (clk),
    .enable      ((s3_valid & ~slot_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  txg_clock_gate u_cg_slot1 (
    .clk         (clk),
    .enable      ((s3_valid & slot_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  txg_clock_gate u_cg_slot0_data (
    .clk         (clk),
    .enable      ((s3_read & ~slot_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot0_data_clk)
  );

  txg_clock_gate u_cg_slot1_data (
    .clk         (clk),
    .enable      ((s3_read & slot_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot1_data_clk)
  );

  always @(posedge slot0_clk) begin
    slot0_kind <= s3_kind;
    slot0_first <= s3_first;
    slot0_last <= s3_last;
    slot0_param <= s3_param;
    slot0_bad <= s3_bad;
  end

  always @(posedge slot1_clk) begin
    slot1_kind <= s3_kind;
    slot1_first <= s3_first;
    slot1_last <= s3_last;
    slot1_param <= s3_param;
    slot1_bad <= s3_bad;
  end

  // Capture read data in the cycle after the read, the only cycle the macro holds it.
  always @(posedge slot0_data_clk) begin
    slot0_data <= rotated;
  end

  always @(posedge slot1_data_clk) begin
    slot1_data <= rotated;
  end

  always @(posedge clk) begin
    if (rst) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      if (s3_valid & ~slot_write)
        slot0_valid <= 1'b1;
      else if (take & ~slot_read)
        slot0_valid <= 1'b0;
      if (s3_valid & slot_write)
        slot1_valid <= 1'b1;
      else if (take & slot_read)
        slot1_valid <= 1'b0;
      if (s3_valid)
        slot_write <= ~slot_write;
      if (take)
        slot_read <= ~slot_read;
    end
  end

  wire         head_valid = slot_read ? slot1_valid : slot0_valid;
  wire [1:0]   head_kind = slot_read ? slot1_kind : slot0_kind;
  wire         head_first = slot_read ? slot1_first : slot0_first;
  wire         head_last = slot_read ? slot1_last : slot0_last;
  wire [15:0]  head_param = slot_read ? slot1_param : slot0_param;
  wire         head_bad = slot_read ? slot1_bad : slot0_bad;
  wire [127:0] head_data = slot_read ? slot1_data : slot0_data;

  assign take = head_valid & (~pt_valid | pt_ready);

  // Two slots cover the four-cycle loop from issue to take. An empty output
  // register means the head leaves this cycle, so its slot counts as free.
  assign slot_free = (slots_used != 2'd2) | (head_valid & ~pt_valid);

  always @(posedge clk) begin
    if (rst)
      slots_used <= 2'd0;
    else
      slots_used <= slots_used + {1'b0, issue} - {1'b0, take};
  end

  // Item stage

  wire [3:0] head_lane = head_param[7:4];
  wire [3:0] head_last_lane = head_param[3:0];
  wire       head_is_beat = head_kind == OP_BEAT;
  wire       head_is_tail = head_kind == OP_TAIL;
  wire       head_is_aad = head_kind == OP_AAD;
  wire       head_is_zero = head_kind == OP_ZERO;

  // Mask bit 15 is lane 0
  wire [15:0] from_lane = 16'hffff >> head_lane;
  wire [15:0] to_lane = 16'hffff << (4'd15 - head_last_lane);
  wire [15:0] first_part = head_first ? from_lane : 16'hffff;
  wire [15:0] last_part = head_last ? to_lane : 16'hffff;

  reg [15:0] item_mask;

  always @(*) begin
    if (head_is_aad)
      item_mask = 16'hf800;
    else if (head_is_zero)
      item_mask = 16'h0000;
    else
      item_mask = first_part & last_part;
  end

  reg  [127:0] carry;
  reg          carry_bad;
  wire [127:0] header = {8'h17, 8'h03, 8'h03, head_param, 88'b0};
  wire [127:0] item_data;

  // Lanes below the starting lane come from the beat before
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_item
      wire [7:0] merged = from_lane[15-lane] ? head_data[127-8*lane -: 8] : carry[127-8*lane -: 8];
      wire [7:0] chosen = head_is_aad ? header[127-8*lane -: 8] : merged;
      assign item_data[127-8*lane -: 8] = chosen & {8{item_mask[15-lane]}};
    end
  endgenerate

  wire uses_carry = (head_is_beat & ~head_first & (head_lane != 4'd0)) | head_is_tail;
  wire item_bad = (head_is_beat & head_bad) | (uses_carry & carry_bad);

  wire carry_load = take & head_is_beat;
  wire carry_clk;

  txg_clock_gate u_cg_carry (
    .clk         (clk),
    .enable      (carry_load | rst),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always @(posedge carry_clk) begin
    carry <= head_data;
    carry_bad <= head_bad;
  end

  // Output register
  wire pt_clk;

  txg_clock_gate u_cg_pt (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (pt_clk)
  );

  always @(posedge pt_clk) begin
    pt_data <= item_data;
    pt_mask <= item_mask;
    pt_aad <= head_is_aad;
    pt_last <= head_last;
    pt_err <= item_bad;
  end

  always @(posedge clk) begin
    if (rst)
      pt_valid <= 1'b0;
    else
      pt_valid <= take | (pt_valid & ~pt_ready);
  end

endmodule
