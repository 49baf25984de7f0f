// Descriptor walker. It sends each descriptor's context lookup and cuts its
// payload into DMA reads of at most 256 bytes, both in parallel. A read goes
// out only when the staging buffer has an entry free for every beat of its
// answer. Lookups wait in order in a 128-entry queue until the cache takes
// them, so the walker takes the next descriptor once the last read of the one
// before has been handed to the DMA request register.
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

  // Lookup queue
  // Lookups wait in the queue macro while the cache holds them back, so that
  // descriptors and their reads run ahead as far as the staging credit allows.
  // Each descriptor is registered first, so that the descriptor inputs load
  // only registers. The head and lookup registers in front of the macro
  // give it a cycle to read, and the lookup goes straight to them while the
  // macro holds nothing.
  reg         entry_valid;
  reg  [31:0] entry_flow;
  reg  [28:0] entry_frag;
  reg  [63:0] entry_address;
  wire        entry_clk;

  txg_clock_gate u_cg_entry (
    .clk         (clk),
    .enable      (dsc_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_flow <= dsc_data[31:0];
    entry_frag <= dsc_data[124:96];
    entry_address <= dsc_data[95:32];
  end

  reg  [7:0] queue_write_pointer;
  reg  [7:0] queue_read_pointer;
  reg        queue_read_pending;
  wire [7:0] queue_count = queue_write_pointer - queue_read_pointer;
  wire       queue_empty = (queue_count == 8'd0) & ~queue_read_pending;
  wire       queue_room = (queue_count + {7'b0, entry_valid}) < 8'd128;

  reg         head_valid;
  reg  [31:0] head_flow;
  reg  [28:0] head_frag;
  wire [63:0] queue_rdata;

  // The macro's pins see only local registers, and lkp_ready from the cache
  // reaches no further than the head and lookup registers. A read starts
  // while the head is empty, and a write takes the macro first.
  wire lookup_free = ~lkp_valid | lkp_ready;
  wire bypass = entry_valid & queue_empty & ~head_valid;
  wire queue_write = entry_valid & ~bypass;
  wire queue_read = (queue_count != 8'd0) & ~queue_read_pending & ~head_valid & ~queue_write;

  wire        enter = bypass | queue_read_pending;
  wire [31:0] enter_flow = queue_read_pending ? queue_rdata[31:0] : entry_flow;
  wire [28:0] enter_frag = queue_read_pending ? queue_rdata[60:32] : entry_frag;

  wire lookup_load = lookup_free & (head_valid | enter);
  wire head_load = enter & (head_valid == lookup_free);

  // dsc_ready follows enable and cache_busy one cycle late, so one more
  // descriptor can be taken in the cycle in which either changes.
  always @(posedge clk) begin
    if (rst) begin
      dsc_ready <= 1'b0;
      held <= 1'b0;
      dsc_count <= 1'b0;
    end else begin
      dsc_ready <= enable & ~cache_busy & ~dsc_accept & ~entry_valid & (~held | done) & queue_room;
      held <= entry_valid | (held & ~done);
      dsc_count <= dsc_accept;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      queue_write_pointer <= 8'd0;
      queue_read_pointer <= 8'd0;
      queue_read_pending <= 1'b0;
    end else begin
      entry_valid <= dsc_accept;
      if (queue_write)
        queue_write_pointer <= queue_write_pointer + 8'd1;
      if (queue_read)
        queue_read_pointer <= queue_read_pointer + 8'd1;
      queue_read_pending <= queue_read;
    end
  end

  txg_sram_128x64 u_lookup_queue (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (queue_write | queue_read),
    .we      (queue_write),
    .addr    (queue_write ? queue_write_pointer[6:0] : queue_read_pointer[6:0]),
    .wdata   ({3'b0, entry_frag, entry_flow}),
    .rdata   (queue_rdata)
  );

  // Head register
  wire head_clk;

  txg_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_flow <= enter_flow;
    head_frag <= enter_frag;
  end

  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else
      head_valid <= head_load | (head_valid & ~lookup_free);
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
    lkp_flow <= head_valid ? head_flow : enter_flow;
    lkp_frag <= head_valid ? head_frag : enter_frag;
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
    .enable      (entry_valid | dma_load | rst),
    .test_enable (scan_en),
    .gated_clk   (cursor_clk)
  );

  always @(posedge cursor_clk) begin
    if (rst)
      bytes_left <= 13'd0;
    else if (entry_valid)
      bytes_left <= entry_frag[12:0];
    else
      bytes_left <= bytes_left - {4'b0, chunk_length};
  end

  always @(posedge cursor_clk) begin
    if (entry_valid)
      next_address <= entry_address;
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
