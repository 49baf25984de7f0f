// Four-state reset check: after both resets, no control output of the slice is unknown
`timescale 1ns/1ps
module reset_xcheck_tb;

  reg clk = 1'b0;
  reg rng_clk = 1'b0;
  reg rst_n = 1'b0;
  reg rng_rst_n = 1'b0;
  reg scan_en = 1'b0;
  integer cycle;
  integer failures = 0;

  always #0.4545 clk = ~clk;
  always #5 rng_clk = ~rng_clk;

  wire        dsc_ready;
  wire        dma_valid;
  wire [95:0] dma_data;
  wire        pay_tready;
  wire        out_tvalid;
  wire [127:0] out_tdata;
  wire [15:0] out_tkeep;
  wire        out_tlast;
  wire        out_tuser;
  wire        fil_req_valid;
  wire [127:0] fil_req_data;
  wire        fil_rsp_ready;
  wire        rng_out_valid;
  wire [7:0]  rng_out_data;
  wire [7:0]  scan_out;
  wire        rng_scan_out;

  // Idle inputs; every input is known, so any unknown output comes from state the resets missed
  orford_txg dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(8'd0), .scan_out(scan_out),
    .dsc_valid(1'b0), .dsc_ready(dsc_ready), .dsc_data(128'd0),
    .dma_valid(dma_valid), .dma_ready(1'b1), .dma_data(dma_data),
    .pay_tvalid(1'b0), .pay_tready(pay_tready), .pay_tdata(128'd0), .pay_tkeep(16'd0), .pay_tlast(1'b0), .pay_tuser(1'b0),
    .out_tvalid(out_tvalid), .out_tready(1'b1), .out_tdata(out_tdata), .out_tkeep(out_tkeep), .out_tlast(out_tlast), .out_tuser(out_tuser),
    .fil_req_valid(fil_req_valid), .fil_req_ready(1'b1), .fil_req_data(fil_req_data),
    .fil_rsp_valid(1'b0), .fil_rsp_ready(fil_rsp_ready), .fil_rsp_data(128'd0), .fil_rsp_err(1'b0),
    .rng_clk(rng_clk), .rng_rst_n(rng_rst_n), .rng_in_valid(1'b0), .rng_in_data(8'd0),
    .rng_out_valid(rng_out_valid), .rng_out_data(rng_out_data), .rng_scan_in(1'b0), .rng_scan_out(rng_scan_out)
  );

  wire [9:0] control = {dsc_ready, dma_valid, pay_tready, out_tvalid, out_tlast, out_tuser,
                        fil_req_valid, fil_rsp_ready, rng_out_valid, rng_scan_out};

  // Minimum-length resets, then 200 core cycles of checks
  // +skip_core_reset leaves rst_n high, to see the check fail on state that no reset reached
  initial begin
    if ($test$plusargs("skip_core_reset"))
      rst_n = 1'b1;
    #40;
    rst_n = 1'b1;
    rng_rst_n = 1'b1;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("unknown control output %b at cycle %0d after reset", control, cycle);
      end
      if (^scan_out === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("unknown scan output at cycle %0d after reset", cycle);
      end
    end
    if (failures == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL: %0d unknown samples", failures);
    $finish;
  end

endmodule
