// GHASH multiplier for the tag (NIST SP 800-38D, Section 6.4).
// A start latches acc XOR block into the digit register, and four steps
// multiply it by H with Horner's rule, highest-degree digit first, so each
// step is acc * x^32 + digit * H with a single reduction pass. The next block
// can start in the last step of the one before, which gives one block every
// four cycles.
module txg_ghash (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire [127:0] h,

  input  wire         load,
  input  wire [127:0] acc_in,

  input  wire         start,
  input  wire [127:0] block,
  output wire         ready,

  output wire         busy,
  output wire [127:0] acc
);

  // Vectors are in GCM bit order: bit 127 holds the x^0 coefficient.

  reg         active;
  reg  [1:0]  step;
  reg [127:0] digits;
  reg [127:0] acc_reg;

  wire last_step = active & (step == 2'd3);
  wire accept = start & ready;

  assign ready = !active | last_step;
  assign busy = active;
  assign acc = acc_reg;

  // Polynomial views
  wire [127:0] h_poly;
  wire [127:0] acc_poly;
  wire  [31:0] digit_poly;

  genvar k;
  genvar j;

  generate
    for (k = 0; k < 128; k = k + 1) begin : g_view
      assign h_poly[k] = h[127-k];
      assign acc_poly[k] = acc_reg[127-k];
    end

    for (j = 0; j < 32; j = j + 1) begin : g_digit
      assign digit_poly[j] = digits[31-j];
    end
  endgenerate

  // Digit times H, plus acc shifted up by 32
  wire [159:0] sum;

  generate
    for (k = 0; k < 160; k = k + 1) begin : g_sum
      wire [32:0] terms;

      for (j = 0; j < 32; j = j + 1) begin : g_term
        if (k - j >= 0 && k - j < 128) begin : g_and
          assign terms[j] = digit_poly[j] & h_poly[k-j];
        end else begin : g_zero
          assign terms[j] = 1'b0;
        end
      end

      if (k >= 32) begin : g_shift
        assign terms[32] = acc_poly[k-32];
      end else begin : g_low
        assign terms[32] = 1'b0;
      end

      assign sum[k] = ^terms;
    end
  endgenerate

  // Fold x^128 .. x^159 back with x^128 = x^7 + x^2 + x + 1
  wire [127:0] step_poly;

  generate
    for (k = 0; k < 128; k = k + 1) begin : g_fold
      wire [4:0] terms;

      assign terms[0] = sum[k];

      if (k < 32) begin : g_x0
        assign terms[1] = sum[128+k];
      end else begin : g_x0_none
        assign terms[1] = 1'b0;
      end

      if (k >= 1 && k < 33) begin : g_x1
        assign terms[2] = sum[127+k];
      end else begin : g_x1_none
        assign terms[2] = 1'b0;
      end

      if (k >= 2 && k < 34) begin : g_x2
        assign terms[3] = sum[126+k];
      end else begin : g_x2_none
        assign terms[3] = 1'b0;
      end

      if (k >= 7 && k < 39) begin : g_x7
        assign terms[4] = sum[121+k];
      end else begin : g_x7_none
        assign terms[4] = 1'b0;
      end

      assign step_poly[k] = ^terms;
    end
  endgenerate

  wire [127:0] step_result;

  generate
    for (k = 0; k < 128; k = k + 1) begin : g_result
      assign step_result[127-k] = step_poly[k];
    end
  endgenerate

  // A chained start takes the product that completes in this cycle
  wire [127:0] chain_acc = last_step ? step_result : acc_reg;

  // Digit register
  wire digits_clk;

  txg_clock_gate u_cg_digits (
    .clk         (clk),
    .enable      (accept | active | rst),
    .test_enable (scan_en),
    .gated_clk   (digits_clk)
  );

  always @(posedge digits_clk) begin
    if (accept)
      digits <= chain_acc ^ block;
    else
      digits <= {32'd0, digits[127:32]};
  end

  // Accumulator
  wire acc_clk;

  txg_clock_gate u_cg_acc (
    .clk         (clk),
    .enable      (accept | load | active | rst),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always @(posedge acc_clk) begin
    if (accept)
      acc_reg <= 128'd0;
    else if (load)
      acc_reg <= acc_in;
    else
      acc_reg <= step_result;
  end

  // Step counter
  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= 2'd0;
    end else if (accept) begin
      active <= 1'b1;
      step <= 2'd0;
    end else if (active) begin
      active <= !last_step;
      step <= step + 2'd1;
    end
  end

endmodule
