// 128 x 64 single-port SRAM
module txg_sram_128x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [6:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  wire ram_clk;

  // The macro draws its clock energy on every edge, ce or not, so its clock runs only in the
  // cycles that access it
  txg_clock_gate u_cg_ram (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
