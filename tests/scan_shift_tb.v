// Scan shift through every chain of the stitched netlist: each scan output must repeat its input's
// sequence, delayed by the chain's length and possibly inverted (the kit's scan flop has only QN).
`timescale 1ns/1ps
module scan_shift_tb;

  localparam CYCLES = 3000;
  localparam MAX_DELAY = 2500;

  reg clk = 1'b0;
  reg rng_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  reg rng_scan_in = 1'b0;
  wire [7:0] scan_out;
  wire rng_scan_out;

  reg [CYCLES-1:0] sent [0:8];
  reg [CYCLES-1:0] seen [0:8];
  integer expected [0:8];
  integer chain;
  integer cycle;
  integer delay;
  integer found;
  integer polarity;
  integer failures = 0;
  reg matches;
  reg [31:0] lfsr [0:8];

  // Both clocks at the shift rate, in phase, so that the two domains are sampled alike
  always #5 clk = ~clk;
  always #5 rng_clk = ~rng_clk;

  orford_txg dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .dsc_valid(1'b0), .dsc_ready(), .dsc_data(128'd0),
    .dma_valid(), .dma_ready(1'b0), .dma_data(),
    .pay_tvalid(1'b0), .pay_tready(), .pay_tdata(128'd0), .pay_tkeep(16'd0), .pay_tlast(1'b0), .pay_tuser(1'b0),
    .out_tvalid(), .out_tready(1'b0), .out_tdata(), .out_tkeep(), .out_tlast(), .out_tuser(),
    .fil_req_valid(), .fil_req_ready(1'b0), .fil_req_data(),
    .fil_rsp_valid(1'b0), .fil_rsp_ready(), .fil_rsp_data(128'd0), .fil_rsp_err(1'b0),
    .rng_clk(rng_clk), .rng_rst_n(1'b1), .rng_in_valid(1'b0), .rng_in_data(8'd0),
    .rng_out_valid(), .rng_out_data(), .rng_scan_in(rng_scan_in), .rng_scan_out(rng_scan_out)
  );

  initial begin
    // Chain lengths from the stitching step: +chain0=N .. +chain7=N, +ring_chain=N
    for (chain = 0; chain < 9; chain = chain + 1) begin
      expected[chain] = -1;
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    if (!$value$plusargs("chain0=%d", expected[0])) expected[0] = -1;
    if (!$value$plusargs("chain1=%d", expected[1])) expected[1] = -1;
    if (!$value$plusargs("chain2=%d", expected[2])) expected[2] = -1;
    if (!$value$plusargs("chain3=%d", expected[3])) expected[3] = -1;
    if (!$value$plusargs("chain4=%d", expected[4])) expected[4] = -1;
    if (!$value$plusargs("chain5=%d", expected[5])) expected[5] = -1;
    if (!$value$plusargs("chain6=%d", expected[6])) expected[6] = -1;
    if (!$value$plusargs("chain7=%d", expected[7])) expected[7] = -1;
    if (!$value$plusargs("ring_chain=%d", expected[8])) expected[8] = -1;

    // Shift a pseudo-random sequence into every chain and record what comes out
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 9; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        if (chain < 8)
          scan_in[chain] = lfsr[chain][0];
        else
          rng_scan_in = lfsr[chain][0];
      end
      @(posedge clk);
      #1;
      for (chain = 0; chain < 8; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
      seen[8][cycle] = rng_scan_out;
    end

    // Find each chain's delay and polarity; a broken chain matches none. The output is sampled just after
    // the edge that loads the first flop, so a chain of N flops shows a delay of N - 1.
    for (chain = 0; chain < 9; chain = chain + 1) begin
      found = -1;
      polarity = 0;
      for (delay = 1; delay <= MAX_DELAY && found < 0; delay = delay + 1) begin
        matches = 1'b1;
        for (cycle = delay; cycle < CYCLES && matches; cycle = cycle + 1)
          if (seen[chain][cycle] !== sent[chain][cycle - delay])
            matches = 1'b0;
        if (matches) begin
          found = delay;
          polarity = 0;
        end else begin
          matches = 1'b1;
          for (cycle = delay; cycle < CYCLES && matches; cycle = cycle + 1)
            if (seen[chain][cycle] !== !sent[chain][cycle - delay])
              matches = 1'b0;
          if (matches) begin
            found = delay;
            polarity = 1;
          end
        end
      end
      if (found < 0) begin
        failures = failures + 1;
        $display("chain %0d: output does not follow its input at any delay up to %0d", chain, MAX_DELAY);
      end else if (expected[chain] >= 0 && found + 1 != expected[chain]) begin
        failures = failures + 1;
        $display("chain %0d: %0d flops shift, %0d expected", chain, found + 1, expected[chain]);
      end else begin
        $display("chain %0d: %0d flops, %s", chain, found + 1, polarity ? "inverted" : "true");
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
