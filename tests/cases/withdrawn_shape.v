// Netlist that uses the withdrawn 256x128 shape; the release check must reject it
module withdrawn_shape (
  input  wire         clk,
  input  wire [7:0]   addr,
  output wire [127:0] data
);

  fakeram_256x64 u_kept (
    .clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(64'd0), .rd_out(data[63:0])
  );

  fakeram_256x128 u_withdrawn (
    .clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(128'd0), .rd_out()
  );

endmodule
