// Clocks, resets, the port models and the register ring master around the slice
`timescale 1ns/1ps

module txg_tb_models (
  output logic         clk,
  output logic         rst_n,
  output logic         rng_clk,
  output logic         rng_rst_n,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [127:0] dsc_data,
  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic [95:0]  dma_data,
  output logic         pay_tvalid,
  input  logic         pay_tready,
  output logic [127:0] pay_tdata,
  output logic [15:0]  pay_tkeep,
  output logic         pay_tlast,
  output logic         pay_tuser,
  input  logic         out_tvalid,
  output logic         out_tready,
  input  logic [127:0] out_tdata,
  input  logic [15:0]  out_tkeep,
  input  logic         out_tlast,
  input  logic         out_tuser,
  input  logic         fil_req_valid,
  output logic         fil_req_ready,
  input  logic [127:0] fil_req_data,
  output logic         fil_rsp_valid,
  input  logic         fil_rsp_ready,
  output logic [127:0] fil_rsp_data,
  output logic         fil_rsp_err,
  output logic         rng_in_valid,
  output logic [7:0]   rng_in_data,
  input  logic         rng_out_valid,
  input  logic [7:0]   rng_out_data
);

  import txg_tb_ref::*;

  txg_tb_board board;
  real         period_ns;
  string       test_name;
  int unsigned seed;
  longint      max_cycles;
  int          core_low_cycles;
  int          core_high_cycles;

  // Register ring master state
  logic [8:0]  ring_tx [$];
  logic [7:0]  ring_rx_bytes [$];
  logic [55:0] ring_frames [$];
  logic [63:0] ring_random;
  realtime     ring_first_byte_time;
  int          ring_frames_started;
  int          ring_low_cycles;
  bit          ring_keep_sending;

  task automatic finish_run();
    $display("checks failed: %0d, fragments received: %0d, fills: %0d, write-backs: %0d, core cycles: %0d",
             board.errors, board.fragments_received, board.fills, board.writebacks, board.cycle);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Both resets low and the clocks started
  task automatic setup();
    txg_tb_crypto::init();
    if (txg_tb_crypto::self_test() != 0) begin
      $display("reference AES-GCM disagrees with the published vectors");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    board = new(seed);
    max_cycles = 40000;
    core_low_cycles = 0;
    core_high_cycles = 0;
    ring_random = board.scenario_random ^ 64'h5555;
    ring_first_byte_time = 0.0;
    ring_frames_started = 0;
    ring_low_cycles = 0;
    ring_keep_sending = 0;

    rst_n = 0;
    rng_rst_n = 0;
    dsc_valid = 0;
    dsc_data = '0;
    dma_ready = 0;
    pay_tvalid = 0;
    pay_tdata = '0;
    pay_tkeep = '0;
    pay_tlast = 0;
    pay_tuser = 0;
    out_tready = 0;
    fil_req_ready = 0;
    fil_rsp_valid = 0;
    fil_rsp_data = '0;
    fil_rsp_err = 0;
    rng_in_valid = 0;
    rng_in_data = '0;
    clk = 0;
    rng_clk = 0;

    fork
      forever begin
        #(period_ns / 2.0) clk = 1;
        #(period_ns - period_ns / 2.0) clk = 0;
      end
      begin
        // the ring clock's phase is unrelated to the core clock's
        #(1.0 + (random_step(ring_random) % 4000) / 1000.0);
        forever begin
          #5.0 rng_clk = 1;
          #5.0 rng_clk = 0;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    board.cycle++;
    if (board.cycle > max_cycles) begin
      board.fail($sformatf("watchdog: run exceeded %0d core cycles", max_cycles));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Models, each acting at the falling edge on outputs that are stable there

  always @(negedge clk)
    board.descriptor_cycle(!rst_n, dsc_ready, dsc_valid, dsc_data);

  always @(negedge clk) begin
    if (!rst_n) begin
      board.dma_reset();
      board.pay_beat_now = -1;
      dma_ready = 0;
      pay_tvalid = 0;
    end else begin
      dma_ready = chance(board.dma_random, board.dma_ready_percent);
      if (dma_valid === 1'b1 && dma_ready)
        board.take_dma_request(dma_data);
      board.payload_cycle(pay_tready, core_high_cycles > 70);
      pay_tvalid = board.pay_presenting;
      pay_tdata = board.pay_data;
      pay_tkeep = board.pay_keep;
      pay_tlast = board.pay_last;
      pay_tuser = board.pay_user;
      if (board.pay_beat_now >= 0)
        board.pay_presenting = 0;
    end
  end

  always @(negedge clk) begin
    board.wb_beat_now = -1;
    if (!rst_n) begin
      board.store_reset();
      board.fill_beat_now = -1;
      fil_req_ready = 0;
      fil_rsp_valid = 0;
      fil_rsp_err = 0;
    end else begin
      fil_req_ready = chance(board.store_random, board.fil_ready_percent);
      if (fil_req_valid === 1'b1 && fil_req_ready)
        board.take_store_beat(fil_req_data);
      board.store_cycle(fil_rsp_ready);
      fil_rsp_valid = board.fil_presenting;
      fil_rsp_data = board.fil_data;
      fil_rsp_err = board.fil_error;
      if (board.fil_fire_now)
        board.fil_presenting = 0;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      board.receiver_reset();
      out_tready = 0;
    end else begin
      out_tready = board.receiver_ready();
      if (out_tvalid === 1'b1 && out_tready)
        board.take_output_beat(out_tdata, out_tkeep, out_tlast, out_tuser);
    end
  end

  always @(negedge clk) begin
    if (board.traffic_on && rst_n && board.traffic_flows.size() > 0
        && board.pend_desc.size() < board.traffic_depth)
      board.traffic_step();
  end

  // Reset rules at the ports
  always @(negedge clk) begin
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
      if (core_low_cycles > 4) begin
        if (out_tvalid !== 1'b0 || dma_valid !== 1'b0 || fil_req_valid !== 1'b0)
          board.fail("out_tvalid, dma_valid or fil_req_valid not low during the core reset");
        if (dsc_ready !== 1'b0 || pay_tready !== 1'b0 || fil_rsp_ready !== 1'b0)
          board.fail("dsc_ready, pay_tready or fil_rsp_ready not low during the core reset");
      end
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
      if (core_high_cycles <= 64 && (dsc_ready !== 1'b0 || pay_tready !== 1'b0 || fil_rsp_ready !== 1'b0))
        board.fail($sformatf("ready high %0d cycles after the core reset, inside the tag sweep", core_high_cycles));
      if (core_high_cycles > 4
          && $isunknown({out_tvalid, dma_valid, fil_req_valid, dsc_ready, pay_tready, fil_rsp_ready}))
        board.fail("unknown value on a valid or ready output after reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A falling edge, after the models have acted on it
  task automatic next_negedge();
    @(negedge clk);
    #0.01;
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!board.idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        board.fail($sformatf("%s: no progress after %0d cycles, %0d descriptors waiting, %0d outputs outstanding",
                             what, limit, board.pend_desc.size(), board.exp_count.size()));
        return;
      end
    end
    wait_cycles(16);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // A hold flow gets a descriptor presented through the reset and into the tag sweep
  task automatic core_reset(real length_ns, bit keep_contexts = 0, int hold_flow = -1);
    rst_n = 0;
    board.clear_pending();
    board.exp_descriptors = 0;
    board.exp_records = 0;
    board.exp_read_errors = 0;
    board.enable_pending = 1;
    if (!keep_contexts)
      board.rewrite_flows();
    if (hold_flow >= 0) begin
      board.send_fragment(hold_flow, board.random_range(1, 200), 1, board.random_range(200, 400));
      board.dsc_hold_in_reset = 1;
    end
    #(length_ns);
    rst_n = 1;
    board.dsc_hold_in_reset = 0;
  endtask

  task automatic ring_reset(real length_ns);
    rng_rst_n = 0;
    ring_tx.delete();
    board.exp_refused = 0;
    #(length_ns);
    rng_rst_n = 1;
  endtask

  // The previous node sends a whole frame, and this node's ring reset falls offset ring cycles
  // after the edge that samples byte 0. The previous node is not reset, so it sends on.
  task automatic ring_reset_in_frame(input logic [55:0] frame, input real offset, input real length_ns);
    int started;
    started = ring_frames_started;
    ring_frames.delete();
    ring_keep_sending = 1;
    for (int i = 0; i < 7; i++)
      ring_tx.push_back({1'b1, frame[55 - 8 * i -: 8]});
    ring_tx.push_back(9'h000);
    wait (ring_frames_started != started);
    #(ring_first_byte_time + 10.0 * offset - $realtime);
    rng_rst_n = 0;
    board.exp_refused = 0;
    #(length_ns);
    rng_rst_n = 1;
    while (ring_tx.size() > 0)
      @(negedge rng_clk);
    ring_keep_sending = 0;
  endtask

  // Both resets have been low since time zero
  task automatic power_on();
    #(40.0 + (random_step(ring_random) % 5000) / 1000.0);
    rst_n = 1;
    #((random_step(ring_random) % 20000) / 1000.0);
    rng_rst_n = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Register ring master

  always @(negedge rng_clk) begin
    if (!rng_rst_n && !ring_keep_sending) begin
      ring_tx.delete();
      rng_in_valid = 0;
      rng_in_data = 0;
    end else if (ring_tx.size() > 0) begin
      if (ring_tx[0][8] && !rng_in_valid) begin
        ring_first_byte_time = $realtime + 5.0;
        ring_frames_started++;
      end
      {rng_in_valid, rng_in_data} = ring_tx.pop_front();
    end else begin
      rng_in_valid = 0;
      rng_in_data = 8'(random_step(ring_random));
    end
  end

  always @(negedge rng_clk) begin
    if (!rng_rst_n) begin
      ring_rx_bytes.delete();
      ring_low_cycles++;
      if (ring_low_cycles > 3 && rng_out_valid !== 1'b0)
        board.fail("rng_out_valid not low during the ring reset");
    end else begin
      ring_low_cycles = 0;
      if (rng_out_valid === 1'b1) begin
        ring_rx_bytes.push_back(rng_out_data);
      end else if (rng_out_valid === 1'b0) begin
        if (ring_rx_bytes.size() == 7)
          ring_frames.push_back({ring_rx_bytes[0], ring_rx_bytes[1], ring_rx_bytes[2], ring_rx_bytes[3],
                                 ring_rx_bytes[4], ring_rx_bytes[5], ring_rx_bytes[6]});
        else if (ring_rx_bytes.size() != 0)
          board.fail($sformatf("ring frame of %0d bytes on rng_out", ring_rx_bytes.size()));
        ring_rx_bytes.delete();
      end else begin
        board.fail("rng_out_valid unknown");
      end
    end
  end

  // lead idle cycles go before byte 0
  task automatic ring_send(input logic [55:0] frame, input int lead = 0);
    ring_frames.delete();
    repeat (lead)
      ring_tx.push_back(9'h000);
    for (int i = 0; i < 7; i++)
      ring_tx.push_back({1'b1, frame[55 - 8 * i -: 8]});
    ring_tx.push_back(9'h000);
    while (ring_tx.size() > 0 && rng_rst_n)
      @(negedge rng_clk);
  endtask

  // The next frame on rng_out; answered is 0 after a time-out or a ring reset
  task automatic ring_receive(output bit answered, output logic [55:0] reply);
    int waited;
    answered = 0;
    reply = '0;
    waited = 0;
    while (ring_frames.size() == 0 && waited < 30 && rng_rst_n) begin
      @(negedge rng_clk);
      waited++;
    end
    if (ring_frames.size() > 0) begin
      answered = 1;
      reply = ring_frames.pop_front();
    end
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output bit answered, output int status, output logic [31:0] read_data,
                             input int lead = 0);
    logic [55:0] reply;
    longint accepted_before;
    bit enables;
    enables = write && address == REG_CONTROL && data[0];
    ring_send({8'h00, 7'h00, write, address, data}, lead);
    // the write can take effect as soon as its last byte is in
    if (enables) begin
      board.enable_pending = 0;
      board.accepted_since_enable = 0;
    end
    accepted_before = board.accepted_since_enable;
    ring_receive(answered, reply);
    status = -1;
    read_data = reply[31:0];
    if (!answered)
      return;
    status = int'(reply[46:45]);
    if (reply[55:48] != 8'h00 || reply[47] != 1'b1 || reply[44:41] != 4'h0 || reply[40] != write
        || reply[39:32] != address || status == 3)
      board.fail($sformatf("ring response %h to %s of register %0d", reply, write ? "a write" : "a read", address));
    if (status == STATUS_REFUSED) begin
      board.exp_refused++;
      if (enables && board.accepted_since_enable == accepted_before)
        board.enable_pending = 1;
    end
    if (write && status == STATUS_OK && read_data != data)
      board.fail($sformatf("ring write of %h to register %0d returned %h", data, address, read_data));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    bit answered;
    int status;
    ring_access(0, address, 32'h0, answered, status, value);
    if (!answered || status != STATUS_OK)
      board.fail($sformatf("ring read of register %0d: answered %b, status %0d", address, answered, status));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    bit answered;
    int status;
    logic [31:0] echo;
    ring_access(1, address, value, answered, status, echo);
    if (!answered || status != STATUS_OK)
      board.fail($sformatf("ring write of register %0d: answered %b, status %0d", address, answered, status));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] read_value;
    ring_read(address, read_value);
    if (read_value !== value)
      board.fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, read_value, read_value, value, value));
  endtask

  // Set CONTROL[0], repeating the write while the core side still refuses it
  task automatic enable_descriptors();
    bit answered;
    int status;
    logic [31:0] echo;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(1, REG_CONTROL, 32'h1, answered, status, echo);
      if (answered && status == STATUS_OK)
        return;
    end
    board.fail("CONTROL write refused twenty times after a core reset");
  endtask

  task automatic check_counters();
    ring_expect(REG_DESCRIPTORS, board.exp_descriptors, "DESCRIPTORS");
    ring_expect(REG_RECORDS, board.exp_records, "RECORDS");
    ring_expect(REG_READ_ERRORS, board.exp_read_errors, "READ_ERRORS");
    ring_expect(REG_REFUSED, board.exp_refused, "REFUSED");
  endtask

endmodule
