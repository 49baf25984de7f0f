// orford_txg: inline AES-GCM transmit gather slice
module orford_txg #(
  parameter UNITS = 2,
  parameter SBOX  = "composite"
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  // The chains are stitched in the layout, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out,

  input  wire         dsc_valid,
  output wire         dsc_ready,
  input  wire [127:0] dsc_data,

  output wire         dma_valid,
  input  wire         dma_ready,
  output wire [95:0]  dma_data,

  input  wire         pay_tvalid,
  output wire         pay_tready,
  input  wire [127:0] pay_tdata,
  input  wire [15:0]  pay_tkeep,
  input  wire         pay_tlast,
  input  wire         pay_tuser,

  output wire         out_tvalid,
  input  wire         out_tready,
  output wire [127:0] out_tdata,
  output wire [15:0]  out_tkeep,
  output wire         out_tlast,
  output wire         out_tuser,

  output wire         fil_req_valid,
  input  wire         fil_req_ready,
  output wire [127:0] fil_req_data,
  input  wire         fil_rsp_valid,
  output wire         fil_rsp_ready,
  input  wire [127:0] fil_rsp_data,
  input  wire         fil_rsp_err,

  input  wire         rng_clk,
  input  wire         rng_rst_n,
  input  wire         rng_in_valid,
  input  wire [7:0]   rng_in_data,
  output wire         rng_out_valid,
  output wire [7:0]   rng_out_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         rng_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rng_scan_out
);

  // Scan outputs
  assign scan_out = 8'd0;
  assign rng_scan_out = 1'b0;

  // Core reset
  wire rst;

  txg_sync u_core_reset (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst)
  );

  // Control from the register ring
  wire enable;
  wire flush_start;
  wire flush_invalidate;
  wire flush_busy;
  wire sweep_busy;
  wire dsc_count;
  wire record_count;
  wire fill_error;
  wire read_error;

  // Lookup requests
  wire        lkp_valid;
  wire        lkp_ready;
  wire [31:0] lkp_flow;
  wire [28:0] lkp_frag;

  // Contexts
  wire         ctx_valid;
  wire         ctx_ready;
  wire [31:0]  ctx_flow;
  wire [28:0]  ctx_frag;
  wire [1:0]   ctx_way;
  wire [895:0] ctx_data;

  // State writes
  wire         st_valid;
  wire         st_ready;
  wire [1:0]   st_way;
  wire [5:0]   st_set;
  wire [31:0]  st_flow;
  wire [383:0] st_data;

  // Stitcher tokens and items
  wire         fq_valid;
  wire         fq_ready;
  wire [63:0]  fq_data;
  wire         stg_free;
  wire         pt_valid;
  wire         pt_ready;
  wire [127:0] pt_data;
  wire [15:0]  pt_mask;
  wire         pt_aad;
  wire         pt_last;
  wire         pt_err;

  // Completion tokens and keystream
  wire         ct_valid;
  wire         ct_ready;
  wire [767:0] ct_data;
  wire         ks_valid;
  wire         ks_ready;
  wire [127:0] ks_data;
  wire         ks_mask;

  txg_walker u_walker (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .dsc_valid  (dsc_valid),
    .dsc_ready  (dsc_ready),
    .dsc_data   (dsc_data),
    .dma_valid  (dma_valid),
    .dma_ready  (dma_ready),
    .dma_data   (dma_data),
    .enable     (enable),
    .cache_busy (sweep_busy | flush_busy),
    .lkp_valid  (lkp_valid),
    .lkp_ready  (lkp_ready),
    .lkp_flow   (lkp_flow),
    .lkp_frag   (lkp_frag),
    .stg_free   (stg_free),
    .dsc_count  (dsc_count)
  );

  txg_ctx_cache u_cache (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fil_req_valid    (fil_req_valid),
    .fil_req_ready    (fil_req_ready),
    .fil_req_data     (fil_req_data),
    .fil_rsp_valid    (fil_rsp_valid),
    .fil_rsp_ready    (fil_rsp_ready),
    .fil_rsp_data     (fil_rsp_data),
    .fil_rsp_err      (fil_rsp_err),
    .lkp_valid        (lkp_valid),
    .lkp_ready        (lkp_ready),
    .lkp_flow         (lkp_flow),
    .lkp_frag         (lkp_frag),
    .ctx_valid        (ctx_valid),
    .ctx_ready        (ctx_ready),
    .ctx_flow         (ctx_flow),
    .ctx_frag         (ctx_frag),
    .ctx_way          (ctx_way),
    .ctx_data         (ctx_data),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_way           (st_way),
    .st_set           (st_set),
    .st_flow          (st_flow),
    .st_data          (st_data),
    .flush_start      (flush_start),
    .flush_invalidate (flush_invalidate),
    .flush_busy       (flush_busy),
    .sweep_busy       (sweep_busy),
    .err_count        (fill_error)
  );

  txg_cipher #(
    .UNITS (UNITS),
    .SBOX  (SBOX)
  ) u_cipher (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .flush_start (flush_start),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (ctx_ready),
    .ctx_flow    (ctx_flow),
    .ctx_frag    (ctx_frag),
    .ctx_way     (ctx_way),
    .ctx_data    (ctx_data),
    .fq_valid    (fq_valid),
    .fq_ready    (fq_ready),
    .fq_data     (fq_data),
    .ct_valid    (ct_valid),
    .ct_ready    (ct_ready),
    .ct_data     (ct_data),
    .ks_valid    (ks_valid),
    .ks_ready    (ks_ready),
    .ks_data     (ks_data),
    .ks_mask     (ks_mask)
  );

  txg_stitcher u_stitcher (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .sweep_busy (sweep_busy),
    .pay_tvalid (pay_tvalid),
    .pay_tready (pay_tready),
    .pay_tdata  (pay_tdata),
    .pay_tkeep  (pay_tkeep),
    .pay_tlast  (pay_tlast),
    .pay_tuser  (pay_tuser),
    .fq_valid   (fq_valid),
    .fq_ready   (fq_ready),
    .fq_data    (fq_data),
    .stg_free   (stg_free),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_data    (pt_data),
    .pt_mask    (pt_mask),
    .pt_aad     (pt_aad),
    .pt_last    (pt_last),
    .pt_err     (pt_err)
  );

  txg_tag_insert u_tag (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .ct_valid     (ct_valid),
    .ct_ready     (ct_ready),
    .ct_data      (ct_data),
    .pt_valid     (pt_valid),
    .pt_ready     (pt_ready),
    .pt_data      (pt_data),
    .pt_mask      (pt_mask),
    .pt_aad       (pt_aad),
    .pt_last      (pt_last),
    .pt_err       (pt_err),
    .ks_valid     (ks_valid),
    .ks_ready     (ks_ready),
    .ks_data      (ks_data),
    .ks_mask      (ks_mask),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_way       (st_way),
    .st_set       (st_set),
    .st_flow      (st_flow),
    .st_data      (st_data),
    .record_count (record_count),
    .err_count    (read_error)
  );

  txg_ring_node u_ring (
    .rng_clk          (rng_clk),
    .rng_rst_n        (rng_rst_n),
    .rng_in_valid     (rng_in_valid),
    .rng_in_data      (rng_in_data),
    .rng_out_valid    (rng_out_valid),
    .rng_out_data     (rng_out_data),
    .clk              (clk),
    .rst              (rst),
    .core_rst_n_raw   (rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .flush_start      (flush_start),
    .flush_invalidate (flush_invalidate),
    .flush_busy       (flush_busy),
    .sweep_busy       (sweep_busy),
    .err_fill         (fill_error),
    .err_read         (read_error),
    .dsc_count        (dsc_count),
    .record_count     (record_count)
  );

endmodule
