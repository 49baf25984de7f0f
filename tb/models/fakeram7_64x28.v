// Simulation model of the kit's 64 x 28 SRAM macro
module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [27:0] mem [0:63];

  // The read returns the word held before the edge, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

  // Clock edges only with ce_in
  // In func mode the wrapper's clock gate passes an edge only in a cycle with ce_in high. The
  // check starts once ce_in has been low for 20 ns, as every reset holds it, so the random state
  // that a gate-level run starts from can't trip it.
  realtime ce_low_since = 0.0;
  bit      clock_check_on = 1'b0;

  always @(negedge ce_in)
    ce_low_since = $realtime;

  always @(posedge ce_in)
    if ($realtime - ce_low_since >= 20.0)
      clock_check_on = 1'b1;

  always @(posedge clk)
    if (ce_in !== 1'b1 && (clock_check_on || $realtime - ce_low_since >= 20.0))
      $error("clock edge at %0.3f ns with ce_in low", $realtime);

endmodule
