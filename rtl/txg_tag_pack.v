// Wire-order packer for the record stream.
// Chunks of up to 16 bytes (header, ciphertext lanes of one item, tag) are
// rotated to the next free wire lane and gathered into 16-byte beats. A
// chunk marked last closes the fragment's output with out_tlast, which may
// take one extra beat when its bytes spill past a beat boundary. The output
// register pair is a skid buffer, so out_tready only steers the port flops.
module txg_tag_pack (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         chunk_valid,
  output wire         chunk_ready,
  input  wire [127:0] chunk_data,
  input  wire   [3:0] chunk_first,
  input  wire   [4:0] chunk_count,
  input  wire         chunk_last,
  input  wire         chunk_user,

  output reg          out_tvalid,
  input  wire         out_tready,
  output wire [127:0] out_tdata,
  output reg   [15:0] out_tkeep,
  output reg          out_tlast,
  output reg          out_tuser
);

  // Byte lane n of a beat sits in bits [127-8n:120-8n] until the port swap.

  // Input register
  reg         chunk_held;
  reg [127:0] chunk_bytes;
  reg   [3:0] chunk_lane;
  reg   [4:0] chunk_size;
  reg         chunk_closes;
  reg         chunk_failed;

  // Beat under assembly
  reg [127:0] partial;
  reg   [3:0] fill;
  reg         flush_pending;
  reg         flush_user;

  // Skid register behind the port flops
  reg         skid_held;
  reg [127:0] skid_bytes;
  reg  [15:0] skid_keep;
  reg         skid_last;
  reg         skid_user;

  reg [127:0] beat_bytes;

  // Rotate the chunk so that its first lane lands on the fill position
  wire [3:0] shift = chunk_lane - fill;

  wire [127:0] rotate_1 = shift[0] ? {chunk_bytes[119:0], chunk_bytes[127:120]} : chunk_bytes;
  wire [127:0] rotate_2 = shift[1] ? {rotate_1[111:0], rotate_1[127:112]} : rotate_1;
  wire [127:0] rotate_4 = shift[2] ? {rotate_2[95:0], rotate_2[127:96]} : rotate_2;
  wire [127:0] rotated = shift[3] ? {rotate_4[63:0], rotate_4[127:64]} : rotate_4;

  // Merge below the fill position
  reg [127:0] fill_bits;
  reg [127:0] merged;

  integer lane;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      fill_bits[127-8*lane -: 8] = (lane < fill) ? 8'hff : 8'h00;
    end
    merged = (partial & fill_bits) | (rotated & ~fill_bits);
  end

  wire [4:0] total = {1'b0, fill} + chunk_size;
  wire reaches_full = total[4];
  wire spills = total[4] & (total[3:0] != 4'd0);

  // Beat selection
  wire advance = !skid_held;
  wire use_chunk = advance & !flush_pending & chunk_held;
  wire beat_valid = advance & (flush_pending | (chunk_held & (reaches_full | chunk_closes)));

  reg [127:0] beat_source;
  reg   [4:0] beat_count;
  reg         beat_last;
  reg         beat_user;

  always @* begin
    if (flush_pending) begin
      beat_source = partial;
      beat_count = {1'b0, fill};
      beat_last = 1'b1;
      beat_user = flush_user;
    end else if (reaches_full) begin
      beat_source = merged;
      beat_count = 5'd16;
      beat_last = chunk_closes & !spills;
      beat_user = chunk_failed;
    end else begin
      beat_source = merged;
      beat_count = total;
      beat_last = 1'b1;
      beat_user = chunk_failed;
    end
  end

  // Lanes past the count are zero so that a short beat carries no stale bytes
  reg [15:0] beat_keep;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      beat_keep[lane] = (lane < beat_count);
      beat_bytes[127-8*lane -: 8] = beat_keep[lane] ? beat_source[127-8*lane -: 8] : 8'h00;
    end
  end

  // Input register
  assign chunk_ready = !chunk_held | use_chunk;

  wire chunk_load = chunk_valid & chunk_ready;
  wire chunk_clk;

  txg_clock_gate u_cg_chunk (
    .clk         (clk),
    .enable      (chunk_load | rst),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always @(posedge chunk_clk) begin
    chunk_bytes <= chunk_data;
    chunk_lane <= chunk_first;
    chunk_size <= chunk_count;
    chunk_closes <= chunk_last;
    chunk_failed <= chunk_user;
  end

  always @(posedge clk) begin
    if (rst)
      chunk_held <= 1'b0;
    else if (chunk_ready)
      chunk_held <= chunk_valid;
  end

  // Assembly
  wire partial_load = use_chunk & (reaches_full | !chunk_closes);
  wire partial_clk;

  txg_clock_gate u_cg_partial (
    .clk         (clk),
    .enable      (partial_load | rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge partial_clk) begin
    if (reaches_full)
      partial <= rotated;
    else
      partial <= merged;
  end

  always @(posedge clk) begin
    if (rst) begin
      fill <= 4'd0;
      flush_pending <= 1'b0;
      flush_user <= 1'b0;
    end else if (advance) begin
      if (flush_pending) begin
        fill <= 4'd0;
        flush_pending <= 1'b0;
      end else if (chunk_held) begin
        if (chunk_closes & !reaches_full)
          fill <= 4'd0;
        else
          fill <= total[3:0];
        flush_pending <= chunk_closes & spills;
        flush_user <= chunk_failed;
      end
    end
  end

  // Port flops and skid register
  wire port_free = !out_tvalid | out_tready;
  wire port_load = port_free & (skid_held | beat_valid);
  wire skid_load = !port_free & beat_valid;

  reg [127:0] port_bytes;
  wire port_clk;
  wire skid_clk;

  txg_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (port_load | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  txg_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge port_clk) begin
    if (skid_held)
      port_bytes <= skid_bytes;
    else
      port_bytes <= beat_bytes;
  end

  always @(posedge port_clk) begin
    if (rst) begin
      out_tkeep <= 16'd0;
      out_tlast <= 1'b0;
      out_tuser <= 1'b0;
    end else if (skid_held) begin
      out_tkeep <= skid_keep;
      out_tlast <= skid_last;
      out_tuser <= skid_user;
    end else begin
      out_tkeep <= beat_keep;
      out_tlast <= beat_last;
      out_tuser <= beat_user;
    end
  end

  always @(posedge skid_clk) begin
    skid_bytes <= beat_bytes;
    skid_keep <= beat_keep;
    skid_last <= beat_last;
    skid_user <= beat_user;
  end

  always @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      skid_held <= 1'b0;
    end else if (port_free) begin
      out_tvalid <= skid_held | beat_valid;
      skid_held <= 1'b0;
    end else begin
      skid_held <= skid_held | beat_valid;
    end
  end

  // Byte n of the port is lane n
  genvar n;

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_port_order
      assign out_tdata[8*n+7:8*n] = port_bytes[127-8*n -: 8];
    end
  endgenerate

endmodule
