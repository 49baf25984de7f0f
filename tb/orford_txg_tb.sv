// Self-checking top-level testbench of orford_txg, one scenario group per +test= run
`timescale 1ns/1ps

`include "txg_tb_ref.svh"
`include "txg_tb_models.svh"

module orford_txg_tb;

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

  // Flow IDs with chosen set indexes
  function automatic logic [31:0] flow_on_set(int set);
    logic [31:0] id;
    id = random_step(board.scenario_random);
    id[5:0] = 6'(set);
    return id;
  endfunction

  task automatic new_flows(int first, int count, bit aes256, int set = -1);
    for (int f = first; f < first + count; f++)
      board.new_flow(f, flow_on_set(set >= 0 ? set : 4 * f + board.random_range(0, 3)), aes256);
  endtask

  task automatic bring_up();
    models.power_on();
    models.ring_expect(REG_ID, ID_VALUE, "ID");
    models.enable_descriptors();
  endtask

  task automatic check_unused_ring();
    bit answered;
    int status;
    logic [31:0] value;
    logic [55:0] reply;

    // bad address
    models.ring_access(0, 8'h2a, 32'h0, answered, status, value);
    if (!answered || status != STATUS_BAD_ADDRESS || value != 0)
      board.fail($sformatf("read of address 0x2a: answered %b, status %0d, data %h", answered, status, value));

    // writes that must change nothing
    models.ring_access(1, 8'h2a, 32'h12345678, answered, status, value);
    if (!answered || !(status == STATUS_OK || status == STATUS_BAD_ADDRESS))
      board.fail($sformatf("write of address 0x2a: answered %b, status %0d", answered, status));
    models.ring_access(1, REG_ID, 32'hffffffff, answered, status, value);
    if (!answered || status != STATUS_OK)
      board.fail($sformatf("write of ID: answered %b, status %0d", answered, status));
    models.ring_expect(REG_ID, ID_VALUE, "ID after a write");

    // frames for other nodes pass with the hop count decremented, responses unchanged
    models.ring_send(56'h03_00_01_deadbeef);
    models.ring_receive(answered, reply);
    if (!answered || reply != 56'h02_00_01_deadbeef)
      board.fail($sformatf("forwarded frame came out as %h (answered %b)", reply, answered));
    models.ring_send(56'h00_a0_05_00c0ffee);
    models.ring_receive(answered, reply);
    if (!answered || reply != 56'h00_a0_05_00c0ffee)
      board.fail($sformatf("response frame came out as %h (answered %b)", reply, answered));

    models.ring_write(REG_CONTROL, 32'h1);
    models.ring_expect(REG_CONTROL, 32'h1, "CONTROL");
    models.ring_expect(REG_STATUS, 32'h0, "STATUS");
  endtask

  task automatic finish_checks(int limit);
    board.traffic_on = 0;
    models.wait_idle(limit, "end of run");
    models.check_counters();
    models.finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload: 16 KB records with AES-256 on four resident flows

  localparam int RECORD_BYTES = 16384;
  localparam real BLOCK_GOAL = 7.0;

  // A window holds at least 8 KB, a fragment on each of the four flows and the end of a record.
  // The 8 KB floor keeps the pipeline's fill and drain at the window's edges to a few hundredths
  // of a cycle a block.
  localparam int WINDOW_BYTES = 8192;
  localparam int SEQUENCES = 20;

  int       record_left [4];
  int       window_sent;
  int       window_records;
  bit [3:0] window_flows;
  bit       workload_stuck;
  real      worst_figure;
  longint   total_payload;
  longint   total_tags;
  longint   total_cycles;

  function automatic bit window_full();
    return window_sent >= WINDOW_BYTES && window_records > 0 && window_flows == 4'b1111;
  endfunction

  // One fragment on flow f inside the window. A record that completes is followed at once by the
  // flow's next 16 KB record.
  function automatic void window_fragment(int f, int length);
    if (record_left[f] == 0) begin
      board.send_fragment(f, length, 1, RECORD_BYTES, 0, 1);
      record_left[f] = RECORD_BYTES - length;
    end else begin
      if (length > record_left[f])
        length = record_left[f];
      board.send_fragment(f, length, 0, 0, 0, 1);
      record_left[f] -= length;
    end
    if (record_left[f] == 0)
      window_records++;
    window_sent += length;
    window_flows[f] = 1;
  endfunction

  function automatic void open_window();
    window_sent = 0;
    window_records = 0;
    window_flows = '0;
    board.window_first = -1;
    board.window_last = -1;
    board.window_payload = 0;
    board.window_tags = 0;
    board.window_fills = 0;
    board.window_open = 1;
  endfunction

  // Figure of the window just sent, once the slice is idle again
  task automatic close_window(string name);
    real blocks;
    real figure;
    longint cycles;
    int limit;

    // up to 24 cycles a block before the wait gives up
    limit = 2 * board.dma_latency + 24 * (window_sent / 16 + 8);
    models.max_cycles = board.cycle + limit + 2000;
    models.wait_idle(limit, name);
    board.window_open = 0;
    workload_stuck = !board.idle();

    if (board.window_fills != 0)
      board.fail($sformatf("%s: %0d context fills inside the measured window", name, board.window_fills));
    blocks = board.window_payload / 16.0 + board.window_tags;
    cycles = board.window_last - board.window_first;
    if (blocks > 0 && board.window_first >= 0) begin
      figure = cycles / blocks;
      $display("%s: %0d payload bytes, %0d tags, %0d cycles, %0.3f cycles a block",
               name, board.window_payload, board.window_tags, cycles, figure);
      if (figure > BLOCK_GOAL)
        board.fail($sformatf("%s: %0.3f cycles a block, over %0.1f", name, figure, BLOCK_GOAL));
      if (figure > worst_figure)
        worst_figure = figure;
      total_payload += board.window_payload;
      total_tags += board.window_tags;
      total_cycles += cycles;
    end else begin
      board.fail($sformatf("%s: no output in the measured window", name));
    end
  endtask

  task automatic run_workload();
    logic [63:0] draw;
    int f;
    int length;

    if (!$value$plusargs("dma_latency=%d", board.dma_latency))
      board.dma_latency = int'($ceil(1000.0 / models.period_ns));
    $display("DMA latency %0d cycles", board.dma_latency);
    new_flows(0, 4, 1);

    // Warm-up fills each context once, outside the windows. Flow f starts f times 4 KB into its
    // first record, so that the four flows' records end in different windows.
    models.max_cycles = 4 * board.dma_latency + 20000;
    for (int i = 0; i < 4; i++) begin
      board.send_fragment(i, 64, 1, RECORD_BYTES);
      record_left[i] = RECORD_BYTES - 64;
      for (int k = 0; k < i; k++) begin
        board.send_fragment(i, 4096, 0, 0);
        record_left[i] -= 4096;
      end
    end
    models.wait_idle(2 * board.dma_latency + 16000, "warm-up");

    worst_figure = 0.0;
    total_payload = 0;
    total_tags = 0;
    total_cycles = 0;
    workload_stuck = 0;

    // Random sequences, each drawn from the run's seed and its own number
    for (int run = 0; run < SEQUENCES && !workload_stuck; run++) begin
      draw = {models.seed, 32'(run)} ^ 64'h9e3779b97f4a7c15;
      open_window();
      while (!window_full()) begin
        f = int'(random_step(draw) % 4);
        length = 64 + int'(random_step(draw) % (4096 - 64 + 1));
        window_fragment(f, length);
      end
      close_window($sformatf("sequence %0d", run));
    end

    // 2,048 bytes and three times 64 on random flows
    if (!workload_stuck) begin
      draw = {models.seed, 32'hffffffff} ^ 64'h9e3779b97f4a7c15;
      open_window();
      for (int fragment = 0; !window_full(); fragment++)
        window_fragment(int'(random_step(draw) % 4), fragment % 4 == 0 ? 2048 : 64);
      close_window("sequence 2048/64/64/64");
    end

    // totals over the windows, for the power breakdown
    $display("window: %0d payload bytes, %0d tags, %0d cycles from first to last beat",
             total_payload, total_tags, total_cycles);
    if (worst_figure > 0.0)
      $display("FIGURE cycles_per_block %0.3f", worst_figure);
    models.max_cycles = board.cycle + 30000;
  endtask

  // ---------------------------------------------------------------------------
  // Fragment patterns and flow switches

  task automatic run_fragments();
    int other;

    board.dma_latency = 40;
    board.dma_ready_percent = 90;
    board.pay_bubble_percent = 10;
    board.out_ready_percent = 85;
    board.dsc_gap_percent = 20;
    new_flows(0, 2, 1);
    new_flows(2, 3, 0);
    board.new_flow(5, flow_on_set(50), 0);

    // one flow in four 4 KB fragments
    board.send_fragment(0, 4096, 1, 16384);
    for (int i = 0; i < 3; i++)
      board.send_fragment(0, 4096, 0, 0);
    models.wait_idle(12000, "4 x 4 KB");

    // A, B, A at 64 bytes
    board.send_fragment(0, 64, 1, 128);
    board.send_fragment(1, 64, 1, 64);
    board.send_fragment(0, 64, 0, 0);
    board.send_fragment(1, 64, 1, 192);
    board.send_fragment(0, 64, 1, 64);
    board.send_fragment(1, 64, 0, 0);
    board.send_fragment(0, 64, 1, 100);
    board.send_fragment(1, 64, 0, 0);
    board.send_fragment(0, 36, 0, 0);
    models.wait_idle(3000, "A B A");

    // three flows with 16 to 64 byte fragments
    board.traffic_flows = '{2, 3, 4};
    board.traffic_min_fragment = 16;
    board.traffic_max_fragment = 64;
    board.traffic_min_record = 40;
    board.traffic_max_record = 300;
    for (int i = 0; i < 60; i++)
      board.traffic_step();
    board.close_records();
    models.wait_idle(8000, "three flows");

    // 64 byte fragments alternating between flows with different key lengths
    for (int r = 0; r < 2; r++) begin
      board.send_fragment(0, 64, 1, 256);
      board.send_fragment(5, 64, 1, 256);
      for (int i = 0; i < 3; i++) begin
        board.send_fragment(0, 64, 0, 0);
        board.send_fragment(5, 64, 0, 0);
      end
    end
    models.wait_idle(4000, "alternating");

    // A, B, A where B differs from A in one bit of the flow ID, for every bit and both of its
    // values. The long DMA latency keeps the first A's state write pending while A is looked up
    // again, so a lookup that is not held back picks up A's stale state from the banks.
    board.dma_latency = 150;
    board.new_flow(6, flow_on_set(board.random_range(0, 63)), 1);
    board.new_flow(7, ~board.flow_id[6], 0);
    for (int position = 0; position < 32; position++)
      for (int f = 6; f <= 7; f++) begin
        other = 8 + 2 * position + f - 6;
        board.new_flow(other, board.flow_id[f] ^ (32'h1 << position), position % 2);
        board.send_fragment(f, 64, 1, 128);
        board.send_fragment(other, 16, 1, 16);
        board.send_fragment(f, 64, 0, 0);
      end
    models.wait_idle(20000, "flow IDs one bit apart");
  endtask

  // ---------------------------------------------------------------------------
  // Record framing at every lane and odd record lengths

  task automatic run_lanes();
    int a;
    int b;
    board.dma_latency = 24;
    board.out_ready_percent = 90;
    board.pay_bubble_percent = 5;
    new_flows(0, 2, 0);
    new_flows(2, 2, 1);

    // split at every lane of the first and of the second block
    for (int split = 1; split <= 16; split++) begin
      board.send_fragment(split % 4, split, 1, 40);
      board.send_fragment(split % 4, 40 - split, 0, 0);
    end
    for (int split = 17; split <= 32; split++) begin
      board.send_fragment(split % 4, split, 1, 64);
      board.send_fragment(split % 4, 64 - split, 0, 0);
    end
    models.wait_idle(4000, "two-way splits");

    for (int i = 0; i < 8; i++) begin
      a = board.random_range(1, 30);
      b = board.random_range(1, 49 - a);
      board.send_fragment(i % 4, a, 1, 50);
      board.send_fragment(i % 4, b, 0, 0);
      board.send_fragment(i % 4, 50 - a - b, 0, 0);
    end

    // records completed by a 3-byte fragment
    board.send_fragment(0, 32, 1, 35);
    board.send_fragment(0, 3, 0, 0);
    board.send_fragment(2, 16, 1, 19);
    board.send_fragment(2, 3, 0, 0);
    board.send_fragment(1, 21, 1, 45);
    board.send_fragment(1, 21, 0, 0);
    board.send_fragment(1, 3, 0, 0);
    board.send_fragment(3, 3, 1, 3);

    // short records in one fragment, both key lengths
    board.send_fragment(0, 1, 1, 1);
    board.send_fragment(2, 1, 1, 1);
    board.send_fragment(1, 15, 1, 15);
    board.send_fragment(3, 15, 1, 15);
    board.send_fragment(0, 16, 1, 16);
    board.send_fragment(2, 16, 1, 16);
    board.send_fragment(1, 17, 1, 17);
    board.send_fragment(3, 17, 1, 17);
    board.send_fragment(0, 27, 1, 27);
    board.send_fragment(2, 27, 1, 27);
    models.wait_idle(4000, "short records");

    // a 16 KB record in fragments of 1 byte to 4 KB
    board.send_record(2, 16384, 1, 4096);
    models.wait_idle(16000, "16 KB record");
  endtask

  // ---------------------------------------------------------------------------
  // Five flows on one set, misses with dirty victims

  task automatic run_victims();
    int set;
    board.fil_latency = 30;
    board.fil_ready_percent = 80;
    board.fil_bubble_percent = 20;
    board.dma_latency = 20;
    board.out_ready_percent = 90;
    set = board.random_range(0, 63);
    new_flows(0, 3, 1, set);
    new_flows(3, 2, 0, set);
    board.new_flow(5, flow_on_set(set ^ 1), 1);

    // round robin, records left open across evictions
    for (int round = 0; round < 8; round++)
      for (int f = 0; f < 5; f++) begin
        if (!board.flow_open[f])
          board.send_fragment(f, board.random_range(20, 100), 1, board.random_range(150, 400));
        else if (board.flow_reclen[f] - board.flow_done[f] <= 100)
          board.send_fragment(f, board.flow_reclen[f] - board.flow_done[f], 0, 0);
        else
          board.send_fragment(f, board.random_range(20, 100), 0, 0);
      end
    models.wait_idle(12000, "round robin on one set");

    // short fragments on the set and on one other flow
    board.fil_ready_percent = 100;
    board.fil_bubble_percent = 0;
    board.traffic_flows = '{0, 1, 2, 3, 4, 5};
    board.traffic_min_fragment = 16;
    board.traffic_max_fragment = 64;
    board.traffic_min_record = 30;
    board.traffic_max_record = 200;
    for (int i = 0; i < 50; i++)
      board.traffic_step();
    board.close_records();
    models.wait_idle(12000, "short fragments on one set");

    // five flows in turn behind a long DMA latency
    board.dma_latency = 300;
    for (int round = 0; round < 3; round++)
      for (int f = 0; f < 5; f++)
        board.send_fragment(f, 32, 1, 32);
    models.wait_idle(6000, "long DMA latency on one set");

    // four flows wait on slow payload with every way held when a new flow misses
    board.dma_latency = 20;
    board.new_flow(6, flow_on_set(set), 0);
    for (int f = 0; f < 4; f++)
      board.send_fragment(f, 16, 1, 48);
    models.wait_idle(3000, "records opened");
    board.dma_latency = 400;
    for (int f = 0; f < 4; f++)
      board.send_fragment(f, 16, 0, 0);
    board.send_fragment(6, 16, 1, 16);
    for (int f = 0; f < 4; f++)
      board.send_fragment(f, 16, 0, 0);
    models.wait_idle(3000, "every way held");

    if (board.writebacks < 5)
      board.fail($sformatf("only %0d write-backs seen", board.writebacks));
  endtask

  // ---------------------------------------------------------------------------
  // AES-128 and AES-256 interleaved

  task automatic run_keys();
    board.dma_latency = 30;
    new_flows(0, 2, 0);
    new_flows(2, 2, 1);

    // short blocks let an AES-128 block overtake an AES-256 one
    for (int i = 0; i < 6; i++) begin
      board.send_fragment(2 + i % 2, 16, 1, 16);
      board.send_fragment(i % 2, 16, 1, 16);
    end
    for (int i = 0; i < 4; i++) begin
      board.send_record(2 + i % 2, board.random_range(100, 700), 16, 300);
      board.send_record(i % 2, board.random_range(100, 700), 16, 300);
    end
    models.wait_idle(8000, "interleaved keys from idle");

    // long out_tready stall with traffic queued behind it
    board.out_stall = 1;
    board.traffic_flows = '{0, 1, 2, 3};
    board.traffic_min_fragment = 16;
    board.traffic_max_fragment = 200;
    board.traffic_min_record = 16;
    board.traffic_max_record = 500;
    board.traffic_depth = 2;
    board.traffic_on = 1;
    models.wait_cycles(3000);
    if (out_tvalid !== 1'b1)
      board.fail("no output beat waiting at the end of the stall");
    board.out_stall = 0;
    board.out_ready_percent = 70;
    models.wait_cycles(2500);
    board.close_records();
    models.wait_idle(8000, "after the stall");
  endtask

  // ---------------------------------------------------------------------------
  // Read errors and zero-length fragments

  task automatic run_errors();
    board.dma_latency = 20;
    board.out_ready_percent = 90;
    new_flows(0, 2, 1);
    new_flows(2, 2, 0);
    board.new_flow(4, flow_on_set(33), 1);

    // payload error in the middle fragment of a record, then the next record of the flow
    board.send_fragment(2, 60, 1, 100);
    board.send_fragment(0, 64, 1, 200);
    board.send_fragment(2, 40, 0, 0);
    board.send_fragment(0, 64, 0, 0, 1);
    board.send_fragment(3, 80, 1, 80);
    board.send_fragment(0, 72, 0, 0);
    board.send_fragment(0, 50, 1, 50);
    models.wait_idle(4000, "payload error");

    // fill error on a flow's first lookup
    board.set_fill_error(1);
    board.send_fragment(1, 30, 1, 80);
    board.send_fragment(2, 30, 1, 30);
    board.send_fragment(1, 50, 0, 0);
    board.send_fragment(1, 20, 1, 20);
    models.wait_idle(4000, "fill error");

    // zero-length fragments
    board.send_fragment(4, 50, 1, 100);
    board.send_fragment(4, 0, 0, 0);
    board.send_fragment(4, 50, 0, 0);
    board.send_fragment(3, 20, 1, 20);
    board.send_fragment(3, 0, 1, 40);
    board.send_fragment(2, 7, 1, 40);
    board.send_fragment(3, 40, 0, 0);
    board.send_fragment(2, 0, 0, 0);
    board.send_fragment(4, 0, 1, 33);
    board.send_fragment(2, 0, 0, 0);
    board.send_fragment(2, 33, 0, 0);
    board.send_fragment(4, 33, 0, 0);
    models.wait_idle(4000, "zero-length fragments");

    // Flow 2 stops 4 bytes into a block, which leaves 12 bytes of keystream in its open block.
    // Flow 4 then issues blocks, and flow 2 goes on with 4 bytes that issue no counter, then 64
    // that do. Once more on flow 3 with an empty fragment in place of the 4 bytes.
    board.send_fragment(2, 20, 1, 200);
    board.send_fragment(4, 64, 1, 64);
    board.send_fragment(2, 4, 0, 0);
    board.send_fragment(2, 64, 0, 0);
    board.send_fragment(2, 112, 0, 0);
    board.send_fragment(3, 20, 1, 100);
    board.send_fragment(4, 64, 1, 64);
    board.send_fragment(3, 0, 0, 0);
    board.send_fragment(3, 64, 0, 0);
    board.send_fragment(3, 16, 0, 0);
    models.wait_idle(4000, "a short fragment after another flow's blocks");

    // the other flows are unaffected
    board.send_record(2, 300, 16, 120);
    board.send_record(3, 300, 16, 120);
    models.wait_idle(4000, "after the errors");
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic wait_for_beat(int kind, int beat);
    int waited;
    waited = 0;
    forever begin
      models.next_negedge();
      if ((kind == 0 && board.fill_beat_now == beat) || (kind == 1 && board.wb_beat_now == beat)
          || (kind == 2 && board.pay_beat_now == beat))
        return;
      waited++;
      if (waited > 5000) begin
        board.fail($sformatf("no beat %0d of kind %0d seen to place a reset on", beat, kind));
        return;
      end
    end
  endtask

  task automatic wait_frame_start(int frames);
    while (models.ring_frames_started == frames)
      @(negedge rng_clk);
  endtask

  // A frame that a ring reset catches is lost, whether it is for this node or to be forwarded
  task automatic lost_frame(logic [55:0] frame, real offset, string what);
    models.ring_reset_in_frame(frame, offset, 40.0);
    repeat (32)
      @(negedge rng_clk);
    if (models.ring_frames.size() != 0)
      board.fail($sformatf("%s caught by a ring reset %0.2f ring cycles after byte 0: frame %h came out",
                           what, offset, models.ring_frames[0]));
    else if (models.ring_rx_bytes.size() != 0)
      board.fail($sformatf("%s caught by a ring reset %0.2f ring cycles after byte 0: a frame is coming out",
                           what, offset));
  endtask

  task automatic start_reset_traffic();
    board.traffic_flows = '{0, 1, 2, 3, 4, 5};
    board.traffic_min_fragment = 1;
    board.traffic_max_fragment = 120;
    board.traffic_min_record = 40;
    board.traffic_max_record = 300;
    board.traffic_on = 1;
  endtask

  task automatic run_resets();
    int set;
    int status;
    bit answered;
    logic [31:0] value;
    logic [31:0] old_control;
    logic [31:0] new_control;
    real start;
    real offset;
    int frames;
    int outcomes [4];

    models.max_cycles = 65000;
    board.dma_latency = 12;
    board.fil_latency = 8;
    set = board.random_range(0, 63);
    new_flows(0, 5, 1, set);
    board.new_flow(5, flow_on_set(set ^ 7), 0);
    check_unused_ring();

    // core reset alone in each beat of a fill, a write-back and a payload answer
    start_reset_traffic();
    for (int kind = 0; kind < 3; kind++) begin
      for (int beat = 0; beat < (kind == 0 ? 7 : (kind == 1 ? 4 : 3)); beat++) begin
        wait_for_beat(kind, beat);
        models.core_reset(40.0, 0, board.random_range(0, 5));
        models.enable_descriptors();
        models.wait_cycles(board.random_range(100, 200));
      end
    end

    // ring reset alone in mid-traffic, then a frame at once
    for (int i = 0; i < 2; i++) begin
      models.ring_reset(40.0);
      models.ring_access(0, REG_ID, 32'h0, answered, status, value);
      if (answered && (status != STATUS_OK || value != ID_VALUE))
        board.fail($sformatf("read of ID right after a ring reset: status %0d, data %h", status, value));
      models.ring_expect(REG_CONTROL, 32'h1, "CONTROL after a ring reset");
      models.wait_cycles(200);
    end
    board.traffic_on = 0;
    board.close_records();
    models.wait_idle(6000, "traffic across the resets");
    models.check_counters();

    // core reset swept over a ring-to-core transfer
    outcomes = '{0, 0, 0, 0};
    for (int step = 0; step < 12; step++) begin
      offset = -10.0 + 6.0 * step;
      frames = models.ring_frames_started;
      fork
        begin
          models.ring_access(1, REG_CONTROL, 32'h1, answered, status, value);
          if (!answered || !(status == STATUS_OK || status == STATUS_REFUSED))
            board.fail($sformatf("CONTROL write with a core reset at %0.1f ns: answered %b, status %0d",
                                  offset, answered, status));
          else
            outcomes[status]++;
        end
        begin
          wait_frame_start(frames);
          start = models.ring_first_byte_time + 60.0 + offset;
          if (start > $realtime)
            #(start - $realtime);
          models.core_reset(40.0);
        end
      join
      models.wait_cycles(80);
      models.ring_expect(REG_CONTROL, 32'h0, "CONTROL after a core reset");
    end
    $display("core reset sweep: %0d writes done, %0d refused", outcomes[STATUS_OK], outcomes[STATUS_REFUSED]);
    models.ring_expect(REG_REFUSED, board.exp_refused, "REFUSED after the sweep");
    models.enable_descriptors();

    // ring reset swept over a ring-to-core transfer
    outcomes = '{0, 0, 0, 0};
    old_control = 32'h1;
    for (int step = 0; step < 12; step++) begin
      offset = -10.0 + 8.0 * step;
      new_control = (old_control == 32'h1) ? 32'h5 : 32'h1;
      frames = models.ring_frames_started;
      fork
        begin
          models.ring_access(1, REG_CONTROL, new_control, answered, status, value);
          if (answered && status != STATUS_OK)
            board.fail($sformatf("CONTROL write with a ring reset at %0.1f ns: status %0d", offset, status));
          outcomes[answered ? 0 : 1]++;
        end
        begin
          wait_frame_start(frames);
          start = models.ring_first_byte_time + 60.0 + offset;
          if (start > $realtime)
            #(start - $realtime);
          models.ring_reset(40.0);
        end
      join
      models.ring_access(0, REG_CONTROL, 32'h0, answered, status, value);
      if (answered && status != STATUS_OK)
        board.fail($sformatf("CONTROL read right after a ring reset: status %0d", status));
      if (!answered)
        models.ring_read(REG_CONTROL, value);
      if (!(value == old_control || value == new_control))
        board.fail($sformatf("CONTROL reads %h after a write of %h cut by a ring reset", value, new_control));
      outcomes[value == new_control ? 2 : 3]++;
      old_control = value;
    end
    $display("ring reset sweep: %0d writes answered, %0d lost, %0d took effect, %0d did not",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    models.ring_write(REG_CONTROL, 32'h1);

    // Ring reset inside a frame that the previous node sends on, falling 0.25 to 1.6 ring cycles
    // after byte 0 is sampled in 12 steps, then once in each of bytes 2 to 5
    for (int step = 0; step < 16; step++) begin
      offset = (step < 12) ? 0.25 + 1.35 * step / 11.0 : step - 9.7;
      lost_frame(56'h00_01_01_00000005, offset, "write of CONTROL");
      models.ring_read(REG_CONTROL, value);
      if (value != 32'h1) begin
        board.fail($sformatf("CONTROL reads %h after its write was caught by a ring reset %0.2f ring cycles after byte 0",
                             value, offset));
        models.ring_write(REG_CONTROL, 32'h1);
      end
      lost_frame(56'h03_00_01_deadbeef, offset, "frame to forward");
    end

    // A frame whose byte 0 is sampled at the first edge one ring cycle or more after a ring reset
    // ends, with the release at four phases of rng_clk. While rng_clk is high at the release, one
    // idle cycle goes first, or byte 0 would be sampled half a cycle after it.
    for (int step = 0; step < 4; step++) begin
      @(posedge rng_clk);
      #(2.0 + 2.5 * step);
      models.ring_reset(40.0);
      new_control = (step % 2 == 0) ? 32'h5 : 32'h1;
      models.ring_access(1, REG_CONTROL, new_control, answered, status, value, rng_clk ? 1 : 0);
      if (!answered || status != STATUS_OK)
        board.fail($sformatf("CONTROL write one ring cycle after a ring reset: answered %b, status %0d",
                             answered, status));
      models.ring_expect(REG_CONTROL, new_control, "CONTROL after a write one ring cycle after a ring reset");
    end

    // both resets together in mid-traffic
    start_reset_traffic();
    models.wait_cycles(400);
    fork
      models.core_reset(40.0, 0, 2);
      models.ring_reset(40.0);
    join
    models.enable_descriptors();
    models.wait_cycles(400);

    // a ring access that falls wholly inside a longer core reset is refused
    fork
      models.core_reset(150.0);
      begin
        #20.0;
        models.ring_access(0, REG_ID, 32'h0, answered, status, value);
        if (!answered || status != STATUS_REFUSED)
          board.fail($sformatf("read of ID inside a core reset: answered %b, status %0d", answered, status));
        models.ring_expect(REG_REFUSED, board.exp_refused, "REFUSED inside a core reset");
      end
    join
    models.enable_descriptors();
    models.wait_cycles(300);
    board.traffic_on = 0;
    board.close_records();
  endtask

  // ---------------------------------------------------------------------------
  // Flushes, a core reset and a rekey, and the flows go on from the committed contexts

  task automatic flush(logic [31:0] control);
    logic [31:0] status;
    board.wb_strict = 1;
    models.ring_write(REG_CONTROL, control);
    for (int poll = 0; poll < 40; poll++) begin
      models.ring_read(REG_STATUS, status);
      if (!status[0])
        break;
      if (poll == 39)
        board.fail("STATUS[0] still set after 40 polls");
    end
    board.wb_strict = 0;
  endtask

  task automatic flush_traffic(int fragments);
    for (int i = 0; i < fragments; i++)
      board.traffic_step();
    models.wait_idle(8000, "traffic between flushes");
  endtask

  task automatic run_flush();
    int set;
    int count_before;
    bit answered;
    int status;
    logic [31:0] value;

    board.dma_latency = 16;
    board.fil_latency = 12;
    set = board.random_range(0, 63);
    new_flows(0, 5, 1, set);
    board.new_flow(5, flow_on_set(set ^ 3), 0);
    board.new_flow(6, flow_on_set(set ^ 5), 1);
    board.traffic_flows = '{0, 1, 2, 3, 4, 5, 6};
    board.traffic_min_fragment = 1;
    board.traffic_max_fragment = 150;
    board.traffic_min_record = 60;
    board.traffic_max_record = 600;

    flush_traffic(40);
    count_before = board.writebacks;
    flush(32'h3);
    if (board.writebacks == count_before)
      board.fail("flush wrote back no context");

    flush_traffic(30);
    flush(32'h7);
    count_before = board.fills;
    flush_traffic(30);
    if (board.fills == count_before)
      board.fail("no fill after a flush with invalidate");

    // records stay open across the flush and the reset
    flush(32'h3);
    fork
      models.core_reset(150.0, 1);
      begin
        #30.0;
        models.ring_access(0, REG_READ_ERRORS, 32'h0, answered, status, value);
        if (!answered || status != STATUS_REFUSED)
          board.fail($sformatf("read inside a core reset: answered %b, status %0d", answered, status));
      end
    join
    models.enable_descriptors();
    flush_traffic(40);
    board.close_records();
    models.wait_idle(4000, "records closed");

    // Rekey of flow 7 between two of its records. Its last fragment before the flush and its
    // first after it are neighbours in descriptor order, so only the flush keeps the cipher
    // from carrying the old sequence number over. Flow 8 keeps a record open across it.
    board.new_flow(7, flow_on_set(set ^ 9), 1);
    board.new_flow(8, flow_on_set(set ^ 10), 0);
    board.send_fragment(7, 70, 1, 300);
    board.send_record(8, 150, 20, 80);
    board.send_fragment(7, 90, 0, 0);
    board.send_fragment(8, 45, 1, 200);
    board.send_fragment(7, 100, 0, 0);
    board.send_fragment(7, 40, 0, 0);
    models.wait_idle(4000, "records before the rekey");
    flush(32'h7);
    board.rekey_flow(7);

    // new key on flow 7, committed state on flow 8
    board.send_fragment(7, 33, 1, 120);
    board.send_fragment(7, 50, 0, 0);
    board.send_fragment(8, 155, 0, 0);
    board.send_fragment(8, 60, 1, 60);
    board.send_fragment(7, 37, 0, 0);
    board.send_record(7, 80, 16, 48);
    models.wait_idle(4000, "records after the rekey");

    // the next write-back of flow 7 must hold the new context's state
    count_before = board.writebacks;
    flush(32'h3);
    if (board.writebacks == count_before)
      board.fail("no write-back after the rekey");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence number limit: records up to 2^64 - 1, exhausted records after them, and a rekey

  localparam logic [63:0] LAST_SEQUENCE = 64'hffffffffffffffff;

  // Flows 2 to 5 share flow 0's set, and a record on each of them pushes flow 0 out of the cache
  // unless its way is busy. The caller checks that flow 0 was filled again.
  task automatic crowd_set();
    for (int f = 2; f < 6; f++)
      board.send_fragment(f, 24, 1, 24);
  endtask

  task automatic expect_refill(int f, int fills_before, string where);
    if (board.fills_of(f) <= fills_before)
      board.fail($sformatf("%s: flow %0d was not filled again", where, f));
  endtask

  // The store's copy of a flow after a flush
  task automatic expect_stored(int f, bit exhausted, string where);
    logic [895:0] entry;
    entry = board.store_entry[board.flow_id[f]];
    if (exhausted && (entry[64 * 9 + 33 +: 2] !== 2'b11 || entry[64 * 10 +: 256] !== '0))
      board.fail($sformatf("%s: exhausted flow %0d stored with bank 9 %h and banks 10 to 13 %h",
                           where, f, entry[64 * 9 +: 64], entry[64 * 10 +: 256]));
    if (!exhausted && entry[64 * 9 + 34] !== 1'b0)
      board.fail($sformatf("%s: flow %0d stored with bank 9 %h", where, f, entry[64 * 9 +: 64]));
    if (entry[64 * 8 +: 64] !== board.flow_seq[f])
      board.fail($sformatf("%s: flow %0d stored with sequence number %h, expected %h",
                           where, f, entry[64 * 8 +: 64], board.flow_seq[f]));
  endtask

  task automatic run_limit();
    int set;
    int fills_before;

    board.dma_latency = 20;
    board.fil_latency = 12;
    board.out_ready_percent = 90;
    set = board.random_range(0, 63);
    board.new_flow_at(0, flow_on_set(set), 1, LAST_SEQUENCE - 2);
    board.new_flow(1, flow_on_set(set ^ 1), 0);
    for (int f = 2; f < 6; f++)
      board.new_flow(f, flow_on_set(set), f % 2);
    board.new_flow_at(6, flow_on_set(set ^ 2), 0, LAST_SEQUENCE - 1);
    board.new_flow_at(7, flow_on_set(set ^ 3), 1, LAST_SEQUENCE);

    // flow 1 runs through the whole test on its own records
    board.traffic_flows = '{1};
    board.traffic_min_fragment = 16;
    board.traffic_max_fragment = 120;
    board.traffic_min_record = 40;
    board.traffic_max_record = 400;

    // records at 2^64 - 3 and 2^64 - 2
    board.traffic_step();
    board.send_fragment(0, 100, 1, 100);
    board.traffic_step();
    board.send_fragment(0, 60, 1, 100);
    board.traffic_step();
    board.send_fragment(0, 40, 0, 0);

    // The record at 2^64 - 1 in four fragments: back to back, after an eviction by the flows on
    // its set, and after a flush with invalidate. Every one is sent normally.
    board.send_fragment(0, 50, 1, 300);
    board.send_fragment(0, 70, 0, 0);
    fills_before = board.fills_of(0);
    crowd_set();
    board.traffic_step();
    board.send_fragment(0, 80, 0, 0);
    models.wait_idle(4000, "record at 2^64 - 1");
    expect_refill(0, fills_before, "record at 2^64 - 1");
    flush(32'h7);
    board.traffic_step();
    board.send_fragment(0, 100, 0, 0);

    // The next record opens right behind it, so the cipher takes the exhausted state from the
    // bypass. It is evicted and filled again between its second and third fragments.
    board.send_fragment(0, 40, 1, 200);
    board.traffic_step();
    board.send_fragment(0, 0, 0, 0);
    fills_before = board.fills_of(0);
    crowd_set();
    board.send_fragment(0, 64, 0, 0);
    models.wait_idle(4000, "first exhausted record");
    expect_refill(0, fills_before, "first exhausted record");
    board.traffic_step();
    board.send_fragment(0, 96, 0, 0);

    // an exhausted record in one fragment, then the write-back as the store holds it
    board.traffic_step();
    board.send_fragment(0, 33, 1, 33);
    models.wait_idle(4000, "second exhausted record");
    flush(32'h3);
    expect_stored(0, 1, "flush after the second exhausted record");

    // a record opened on a header-only fragment while the flow stays in the cache
    board.send_fragment(0, 0, 1, 50);
    board.traffic_step();
    board.send_fragment(0, 50, 0, 0);

    // Flow 6 fails by a read error in its record at 2^64 - 1, whose tag is then inverted, and
    // is exhausted after it. A fill error and a read error come later on the exhausted flow.
    board.send_fragment(6, 30, 1, 30);
    board.send_fragment(6, 40, 1, 120);
    board.traffic_step();
    board.send_fragment(6, 40, 0, 0, 1);
    board.send_fragment(6, 40, 0, 0);
    board.send_fragment(6, 50, 1, 90);
    board.traffic_step();
    board.send_fragment(6, 40, 0, 0);

    // flow 7 is exhausted by a fill error before its record at 2^64 - 1, which is then zeroed
    board.set_fill_error(7);
    board.send_fragment(7, 45, 1, 45);
    board.send_fragment(7, 20, 1, 60);
    models.wait_idle(4000, "failed flows at the limit");
    flush(32'h7);
    expect_stored(6, 1, "flush after flow 6's records");
    expect_stored(7, 1, "flush after flow 7's records");

    board.set_fill_error(6);
    board.send_fragment(6, 70, 1, 70);
    board.traffic_step();
    board.send_fragment(6, 30, 1, 60);
    board.send_fragment(6, 30, 0, 0, 1);
    board.send_fragment(7, 40, 0, 0);
    board.traffic_step();

    // new contexts at sequence number 0 send normally again
    models.wait_idle(4000, "exhausted flows before the rekey");
    flush(32'h7);
    expect_stored(0, 1, "flush before the rekey");
    board.rekey_flow(0);
    board.rekey_flow(6);
    board.rekey_flow(7);
    board.send_fragment(0, 48, 1, 48);
    board.traffic_step();
    board.send_fragment(6, 16, 1, 16);
    board.send_record(0, 300, 16, 120);
    board.send_record(7, 100, 30, 60);
    board.traffic_step();
    board.send_fragment(6, 40, 1, 40);
    board.close_records();
    models.wait_idle(4000, "records after the rekey");
    flush(32'h3);
    expect_stored(0, 0, "flush after the rekey");
    expect_stored(6, 0, "flush after the rekey");
    expect_stored(7, 0, "flush after the rekey");
  endtask

  // ---------------------------------------------------------------------------
  // Failed fills: an error on any beat of a fill leaves the flow exhausted

  // An exhausted flow is refilled with an error on the beat of banks 8 and 9, which carries zeros.
  // It must stay exhausted rather than come back failed at sequence number 0.
  task automatic run_refill();
    int set;
    int fills_before;

    board.dma_latency = 20;
    board.fil_latency = 12;
    board.out_ready_percent = 90;
    set = board.random_range(0, 63);
    board.new_flow_at(0, flow_on_set(set), 1, LAST_SEQUENCE);
    board.new_flow(1, flow_on_set(set), 0);
    board.new_flow(2, flow_on_set(set ^ 1), 1);
    board.traffic_flows = '{1, 2};
    board.traffic_min_fragment = 16;
    board.traffic_max_fragment = 120;
    board.traffic_min_record = 40;
    board.traffic_max_record = 300;

    // the record at 2^64 - 1, committed exhausted by a flush with invalidate
    board.send_fragment(0, 60, 1, 100);
    board.traffic_step();
    board.send_fragment(0, 40, 0, 0);
    board.traffic_step();
    models.wait_idle(4000, "record at 2^64 - 1");
    flush(32'h7);
    expect_stored(0, 1, "flush after the record at 2^64 - 1");

    // the failed refill, then a record in two fragments and one in one
    fills_before = board.fills_of(0);
    board.set_fill_error(0, 4, 1);
    board.send_fragment(0, 50, 1, 90);
    board.traffic_step();
    board.send_fragment(0, 40, 0, 0);
    board.send_fragment(0, 33, 1, 33);
    board.traffic_step();
    models.wait_idle(4000, "records after the failed refill");
    expect_refill(0, fills_before, "records after the failed refill");
    flush(32'h7);
    expect_stored(0, 1, "flush after the failed refill");

    // a clean fill of that state keeps the flow exhausted
    board.send_fragment(0, 70, 1, 70);
    board.traffic_step();
    models.wait_idle(4000, "record after a clean refill");
    flush(32'h7);
    expect_stored(0, 1, "flush after a clean refill");

    // a new context sends normally again
    board.rekey_flow(0);
    board.send_record(0, 200, 16, 90);
    board.traffic_step();
    board.close_records();
    models.wait_idle(4000, "records after the rekey");
    flush(32'h3);
    expect_stored(0, 0, "flush after the rekey");
  endtask

  // Flow b takes a fill error on beat b. On even beats the flow is between records and the beat
  // carries zeros; on odd beats a record is open across the fill and the beat carries the store's
  // data. Flow 10 then takes errors on two beats of one fill, which count once in READ_ERRORS, and
  // flow 15's fill waits behind an errored write-back answer, which fails nothing. Flows 7 and 8 run
  // beside them, and flow 9's payload read error leaves it failed only.
  task automatic run_fill_errors();
    int set;

    board.dma_latency = 20;
    board.fil_latency = 12;
    board.out_ready_percent = 90;
    for (int f = 0; f < 7; f++)
      board.new_flow(f, flow_on_set(board.random_range(0, 63)), f % 2);
    new_flows(7, 3, 1);
    board.traffic_flows = '{7, 8};
    board.traffic_min_fragment = 16;
    board.traffic_max_fragment = 200;
    board.traffic_min_record = 40;
    board.traffic_max_record = 400;

    for (int beat = 0; beat < 7; beat++) begin
      // a record sent normally, then a flush with invalidate so that the next lookup fills
      board.send_fragment(beat, 40, 1, 40);
      board.traffic_step();
      if (beat % 2 == 1)
        board.send_fragment(beat, 30, 1, 100);
      models.wait_idle(4000, $sformatf("flow %0d before its failed fill", beat));
      flush(32'h7);

      board.set_fill_error(beat, beat, beat % 2 == 0);
      if (beat % 2 == 1) begin
        board.send_fragment(beat, 40, 0, 0);
        board.traffic_step();
        board.send_fragment(beat, 30, 0, 0);
      end else begin
        board.send_fragment(beat, 50, 1, 80);
        board.traffic_step();
        board.send_fragment(beat, 30, 0, 0);
      end
      board.send_fragment(beat, 20, 1, 20);
      board.traffic_step();
      models.wait_idle(4000, $sformatf("flow %0d after a fill error on beat %0d", beat, beat));
      flush(32'h3);
      expect_stored(beat, 1, $sformatf("flush after a fill error on beat %0d", beat));
      $display("fill error on beat %0d: %0d failed checks so far", beat, board.errors);
    end

    // errors on the first and last beats of one fill, with a record open across it
    board.new_flow(10, flow_on_set(board.random_range(0, 63)), 1);
    board.send_fragment(10, 40, 1, 40);
    board.send_fragment(10, 30, 1, 90);
    models.wait_idle(4000, "flow 10 before its failed fill");
    flush(32'h7);
    board.set_fill_error(10, 0, 0, 6);
    board.send_fragment(10, 60, 0, 0);
    board.traffic_step();
    board.send_fragment(10, 25, 1, 25);
    models.wait_idle(4000, "flow 10 after fill errors on beats 0 and 6");
    models.ring_expect(REG_READ_ERRORS, board.exp_read_errors, "READ_ERRORS after a fill with two errored beats");
    flush(32'h3);
    expect_stored(10, 1, "flush after fill errors on beats 0 and 6");
    $display("fill error on beats 0 and 6: %0d failed checks so far", board.errors);

    // an errored write-back answer while the next fill waits, on a set full of dirty flows
    set = board.random_range(0, 63);
    for (int f = 11; f < 16; f++)
      board.new_flow(f, flow_on_set(set), f % 2);
    flush(32'h7);
    for (int f = 11; f < 15; f++) begin
      board.send_fragment(f, 50, 1, 50);
      board.set_answer_error(f);
    end
    models.wait_idle(4000, "flows 11 to 14 on one set");
    board.send_fragment(15, 70, 1, 70);
    board.traffic_step();
    models.wait_idle(4000, "flow 15 after an errored write-back answer");
    models.ring_expect(REG_READ_ERRORS, board.exp_read_errors, "READ_ERRORS after an errored write-back answer");
    flush(32'h3);
    expect_stored(15, 0, "flush after an errored write-back answer");
    $display("errored write-back answer: %0d failed checks so far", board.errors);

    // a payload read error still leaves the flow failed and encrypting
    board.send_fragment(9, 40, 1, 100);
    board.traffic_step();
    board.send_fragment(9, 60, 0, 0, 1);
    board.send_fragment(9, 48, 1, 48);
    board.traffic_step();
    board.close_records();
    models.wait_idle(4000, "payload read error");
    flush(32'h3);
    expect_stored(9, 0, "flush after the payload read error");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    models.setup();
    board = models.board;
    bring_up();
    case (models.test_name)
      "workload": run_workload();
      "fragments": run_fragments();
      "lanes": run_lanes();
      "victims": run_victims();
      "keys": run_keys();
      "errors": run_errors();
      "resets": run_resets();
      "flush": run_flush();
      "limit": run_limit();
      "refill": run_refill();
      "fill_errors": run_fill_errors();
      default: board.fail($sformatf("unknown test %s", models.test_name));
    endcase
    finish_checks(20000);
  end

endmodule
