// Descriptor walker. It sends each descriptor's context lookup and cuts its
// payload into DMA reads of at most 256 bytes, both in parallel. A read goes
// out only when the staging buffer has an entry free for every beat of its
// answer. A lookup that the cache holds back waits in the lookup register,
// and the next descriptor's lookup waits behind it in the queued register, so
// the walker can take that descriptor and start its reads once the last read
// of the one before has been handed to the DMA request register.
module txg_walker (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         dsc_valid,
  output reg          dsc_ready,
  input  wire [127:0] dsc_data,

  output reg          dma_valid,
  input  wire         dma_ready,
  output wire [95:0]  dma_data,

  input  wire         enable,
  input  wire         cache_busy,

  output reg          lkp_valid,
  input  wire         lkp_ready,
  output reg  [31:0]  lkp_flow,
  output reg  [28:0]  lkp_frag,

  input  wire         stg_free,
  output reg          dsc_count
);

  // Descriptor handshake
  wire dsc_accept = dsc_valid & dsc_ready;

  reg         held;
  reg  [12:0] bytes_left;
  reg  [63:0] next_address;

  // Next read
  wire chunk_full = |bytes_left[12:8];
  wire [8:0] chunk_length = chunk_full ? 9'd256 : {1'b0, bytes_left[7:0]};
  wire [4:0] chunk_entries = chunk_full ? 5'd16 : {1'b0, bytes_left[7:4]} + {4'b0, |bytes_left[3:0]};

  reg  [8:0] credit;
  wire credit_ok = credit >= {4'b0, chunk_entries};

  // The request register only loads while empty, so dma_ready feeds nothing but dma_valid.
  wire dma_load = (bytes_left != 13'd0) & ~dma_valid & credit_ok;

  wire done = held & (bytes_left == 13'd0);

  // Lookup queue. A descriptor is taken only while the queued register will be
  // empty, so it goes to the lookup register if that is free in the same cycle
  // and to the queued register otherwise.
  reg  queued_valid;
  wire lookup_free = ~lkp_valid | lkp_ready;
  wire lookup_load = (dsc_accept | queued_valid) & lookup_free;
  wire queue_load = dsc_accept & ~lookup_free;
  wire queued_next = queue_load | (queued_valid & ~lkp_ready);

  // dsc_ready follows enable and cache_busy one cycle late, so one more
  // descriptor can be taken in the cycle in which either changes.
  always @(posedge clk) begin
    if (rst) begin
      dsc_ready <= 1'b0;
      held <= 1'b0;
      dsc_count <= 1'b0;
    end else begin
      dsc_ready <= enable & ~cache_busy & ~dsc_accept & (~held | done) & ~queued_next;
      held <= dsc_accept | (held & ~done);
      dsc_count <= dsc_accept;
    end
  end

  // Queued lookup, loaded at every accepted descriptor and used only while
  // queued_valid is set
  wire        queued_clk;
  reg  [31:0] queued_flow;
  reg  [28:0] queued_frag;

  txg_clock_gate u_cg_queued (
    .clk         (clk),
    .enable      (dsc_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (queued_clk)
  );

  always @(posedge queued_clk) begin
    queued_flow <= dsc_data[31:0];
    queued_frag <= dsc_data[124:96];
  end

  always @(posedge clk) begin
    if (rst)
      queued_valid <= 1'b0;
    else if (queue_load)
      queued_valid <= 1'b1;
    else if (lkp_ready)
      queued_valid <= 1'b0;
  end

  // Lookup request
  wire lookup_clk;

  txg_clock_gate u_cg_lookup (
    .clk         (clk),
    .enable      (lookup_load | rst),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always @(posedge lookup_clk) begin
    lkp_flow <= queued_valid ? queued_flow : dsc_data[31:0];
    lkp_frag <= queued_valid ? queued_frag : dsc_data[124:96];
  end

  always @(posedge clk) begin
    if (rst)
      lkp_valid <= 1'b0;
    else if (lookup_load)
      lkp_valid <= 1'b1;
    else if (lkp_ready)
      lkp_valid <= 1'b0;
  end

  // Read cursor
  wire cursor_clk;

  txg_clock_gate u_cg_cursor (
    .clk         (clk),
    .enable      (dsc_accept | dma_load | rst),
    .test_enable (scan_en),
    .gated_clk   (cursor_clk)
  );

  always @(posedge cursor_clk) begin
    if (rst)
      bytes_left <= 13'd0;
    else if (dsc_accept)
      bytes_left <= dsc_data[108:96];
    else
      bytes_left <= bytes_left - {4'b0, chunk_length};
  end

  always @(posedge cursor_clk) begin
    if (dsc_accept)
      next_address <= dsc_data[95:32];
    else
      next_address <= next_address + {55'b0, chunk_length};
  end

  // Staging credit
  wire [4:0] credit_taken = dma_load ? chunk_entries : 5'd0;

  always @(posedge clk) begin
    if (rst)
      credit <= 9'd256;
    else
      credit <= credit + {8'b0, stg_free} - {4'b0, credit_taken};
  end

  // DMA request register
  wire request_clk;
  reg [63:0] dma_address;
  reg [8:0]  dma_length;

  txg_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (dma_load | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    dma_address <= next_address;
    dma_length <= chunk_length;
  end

  always @(posedge clk) begin
    if (rst)
      dma_valid <= 1'b0;
    else
      dma_valid <= dma_load | (dma_valid & ~dma_ready);
  end

  assign dma_data = {23'b0, dma_length, dma_address};

endmodule
