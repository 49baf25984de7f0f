// Context lookup latency under the sustained workload, watched inside the slice
`timescale 1ns/1ps

`include "txg_tb_ref.svh"
`include "txg_tb_models.svh"

module lookup_trace_tb;

  logic         clk;
  logic         rst_n;
  logic         rng_clk;
  logic         rng_rst_n;
  logic         dsc_valid;
  logic         dsc_ready;
  logic [127:0] dsc_data;
  logic         dma_valid;
  logic         dma_ready;
  logic [95:0]  dma_data;
  logic         pay_tvalid;
  logic         pay_tready;
  logic [127:0] pay_tdata;
  logic [15:0]  pay_tkeep;
  logic         pay_tlast;
  logic         pay_tuser;
  logic         out_tvalid;
  logic         out_tready;
  logic [127:0] out_tdata;
  logic [15:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tuser;
  logic         fil_req_valid;
  logic         fil_req_ready;
  logic [127:0] fil_req_data;
  logic         fil_rsp_valid;
  logic         fil_rsp_ready;
  logic [127:0] fil_rsp_data;
  logic         fil_rsp_err;
  logic         rng_in_valid;
  logic [7:0]   rng_in_data;
  logic         rng_out_valid;
  logic [7:0]   rng_out_data;
  logic [7:0]   scan_out;
  logic         rng_scan_out;

  txg_tb_models models (
    .clk           (clk),
    .rst_n         (rst_n),
    .rng_clk       (rng_clk),
    .rng_rst_n     (rng_rst_n),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_data      (dsc_data),
    .dma_valid     (dma_valid),
    .dma_ready     (dma_ready),
    .dma_data      (dma_data),
    .pay_tvalid    (pay_tvalid),
    .pay_tready    (pay_tready),
    .pay_tdata     (pay_tdata),
    .pay_tkeep     (pay_tkeep),
    .pay_tlast     (pay_tlast),
    .pay_tuser     (pay_tuser),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tlast     (out_tlast),
    .out_tuser     (out_tuser),
    .fil_req_valid (fil_req_valid),
    .fil_req_ready (fil_req_ready),
    .fil_req_data  (fil_req_data),
    .fil_rsp_valid (fil_rsp_valid),
    .fil_rsp_ready (fil_rsp_ready),
    .fil_rsp_data  (fil_rsp_data),
    .fil_rsp_err   (fil_rsp_err),
    .rng_in_valid  (rng_in_valid),
    .rng_in_data   (rng_in_data),
    .rng_out_valid (rng_out_valid),
    .rng_out_data  (rng_out_data)
  );

  orford_txg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_data      (dsc_data),
    .dma_valid     (dma_valid),
    .dma_ready     (dma_ready),
    .dma_data      (dma_data),
    .pay_tvalid    (pay_tvalid),
    .pay_tready    (pay_tready),
    .pay_tdata     (pay_tdata),
    .pay_tkeep     (pay_tkeep),
    .pay_tlast     (pay_tlast),
    .pay_tuser     (pay_tuser),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tlast     (out_tlast),
    .out_tuser     (out_tuser),
    .fil_req_valid (fil_req_valid),
    .fil_req_ready (fil_req_ready),
    .fil_req_data  (fil_req_data),
    .fil_rsp_valid (fil_rsp_valid),
    .fil_rsp_ready (fil_rsp_ready),
    .fil_rsp_data  (fil_rsp_data),
    .fil_rsp_err   (fil_rsp_err),
    .rng_clk       (rng_clk),
    .rng_rst_n     (rng_rst_n),
    .rng_in_valid  (rng_in_valid),
    .rng_in_data   (rng_in_data),
    .rng_out_valid (rng_out_valid),
    .rng_out_data  (rng_out_data),
    .rng_scan_in   (1'b0),
    .rng_scan_out  (rng_scan_out)
  );

  import txg_tb_ref::*;

  txg_tb_board board;

  // Lookup accepted by the cache, context taken by the cipher's transport register
  longint accepted_cycle [$];
  logic [31:0] accepted_flow [$];
  bit accepted_traced [$];
  bit tracing;
  int traced;
  int worst;
  int over_bound;
  int bound;
  int histogram [16];

  initial begin
    tracing = 0;
    traced = 0;
    worst = 0;
    over_bound = 0;
    // +bound=N tightens the limit, to see the trace fail
    if (!$value$plusargs("bound=%d", bound))
      bound = 5;
    foreach (histogram[i])
      histogram[i] = 0;
  end

  always @(negedge clk) begin
    if (rst_n && dut.u_cache.lkp_valid === 1'b1 && dut.u_cache.lkp_ready === 1'b1) begin
      accepted_cycle.push_back(board.cycle);
      accepted_flow.push_back(dut.u_cache.lkp_flow);
      accepted_traced.push_back(tracing);
    end
    if (rst_n && dut.u_cipher.ctx_valid === 1'b1 && dut.u_cipher.ctx_ready === 1'b1) begin
      int latency;
      if (accepted_cycle.size() == 0) begin
        board.fail("context delivered with no lookup accepted");
      end else begin
        // cycle 1 is the acceptance, and the context is at the cipher in the cycle after ctx_valid
        latency = int'(board.cycle - accepted_cycle[0]) + 2;
        if (accepted_traced[0]) begin
          $display("lookup cycle %0d flow %08h latency %0d", accepted_cycle[0], accepted_flow[0], latency);
          traced++;
          histogram[latency < 15 ? latency : 15]++;
          if (latency > worst)
            worst = latency;
          if (latency > bound)
            over_bound++;
        end
        void'(accepted_cycle.pop_front());
        void'(accepted_flow.pop_front());
        void'(accepted_traced.pop_front());
      end
    end
  end

  initial begin
    int left [4];
    int f;
    int length;

    models.setup();
    board = models.board;
    models.max_cycles = 80000;
    models.power_on();
    models.ring_expect(REG_ID, ID_VALUE, "ID");
    models.enable_descriptors();

    board.dma_latency = int'($ceil(1000.0 / models.period_ns));
    for (int i = 0; i < 4; i++)
      board.new_flow(i, random_step(board.scenario_random), 1);
    for (int i = 0; i < 4; i++)
      board.send_fragment(i, 64, 1, 16384);
    models.wait_idle(6000, "warm-up");

    // the workload's mix: a random flow for every fragment, two back-to-back records each
    tracing = 1;
    for (int i = 0; i < 4; i++)
      left[i] = 16320 + 16384;
    while (left[0] + left[1] + left[2] + left[3] > 0) begin
      f = board.random_range(0, 3);
      if (left[f] > 0) begin
        length = board.random_range(64, 4096);
        if (left[f] > 16384 && length > left[f] - 16384)
          length = left[f] - 16384;
        else if (length > left[f])
          length = left[f];
        board.send_fragment(f, length, left[f] == 16384, 16384);
        left[f] -= length;
      end
    end
    models.wait_idle(70000, "trace");
    tracing = 0;

    $display("lookups traced: %0d, worst latency %0d cycles, over %0d cycles: %0d", traced, worst, bound, over_bound);
    for (int i = 1; i < 16; i++)
      if (histogram[i] != 0)
        $display("  %0d cycles: %0d lookups", i, histogram[i]);
    if (board.errors == 0 && traced > 0 && over_bound == 0)
      $display("TRACE PASS");
    else
      $display("TRACE FAIL");
    $finish;
  end

endmodule
