// Iterated AES encryption, one round a cycle, with the key schedule run alongside.
//
// A start loads the counter block XOR round key 0 and copies the key, which
// the sequencer hands over as {round key 0, round key 1} for both key
// lengths. Each cycle then applies one round and computes the next round key.
// The last round skips MixColumns and writes straight into one of two output
// slots while the next block starts, so a block takes 10 (AES-128) or 14
// (AES-256) cycles with no gap.
module txg_aes_unit #(
  parameter SBOX = "composite"
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  output wire         start_ready,
  input  wire         start,
  input  wire         start_aes256,
  input  wire [255:0] start_key,
  input  wire [127:0] start_block,
  input  wire         start_mask,

  output wire         out_valid,
  input  wire         out_ready,
  output wire [127:0] out_data,
  output wire         out_mask
);

  function [7:0] xtime;
    input [7:0] a;
    begin
      xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
  endfunction

  function [31:0] mix_column;
    input [31:0] column;
    reg [7:0] a0;
    reg [7:0] a1;
    reg [7:0] a2;
    reg [7:0] a3;
    reg [7:0] sum;
    begin
      a0 = column[31:24];
      a1 = column[23:16];
      a2 = column[15:8];
      a3 = column[7:0];
      sum = a0 ^ a1 ^ a2 ^ a3;
      mix_column = {a0 ^ sum ^ xtime(a0 ^ a1),
                    a1 ^ sum ^ xtime(a1 ^ a2),
                    a2 ^ sum ^ xtime(a2 ^ a3),
                    a3 ^ sum ^ xtime(a3 ^ a0)};
    end
  endfunction

  // byte n of a block sits in [127-8n -: 8], row n mod 4, column n / 4
  function [127:0] shift_rows;
    input [127:0] a;
    integer row;
    integer column;
    begin
      for (row = 0; row < 4; row = row + 1) begin
        for (column = 0; column < 4; column = column + 1) begin
          shift_rows[127 - 8 * (row + 4 * column) -: 8] = a[127 - 8 * (row + 4 * ((column + row) % 4)) -: 8];
        end
      end
    end
  endfunction

  // Control
  reg       busy;
  reg       final_round;
  reg [3:0] round;
  reg       aes256;
  reg       block_mask;
  reg       rotate;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      final_round <= 1'b0;
      round <= 4'd0;
      aes256 <= 1'b0;
      block_mask <= 1'b0;
      rotate <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      final_round <= 1'b0;
      round <= 4'd1;
      aes256 <= start_aes256;
      block_mask <= start_mask;
      rotate <= 1'b1;
    end else if (final_round) begin
      busy <= 1'b0;
      final_round <= 1'b0;
    end else if (busy) begin
      final_round <= (round == (aes256 ? 4'd13 : 4'd9));
      round <= round + 4'd1;
      rotate <= ~aes256 | ~rotate;
    end
  end

  // State and key registers
  wire state_clk;
  reg  [127:0] state;
  reg  [127:0] key_previous;
  reg  [127:0] key_round;

  txg_clock_gate u_cg_state (
    .clk         (clk),
    .enable      (start | (busy & ~final_round) | rst),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Round datapath
  wire [127:0] substituted;

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : round_sbox
      if (SBOX == "table") begin : form
        txg_aes_sbox_table u_sbox (
          .in  (state[8 * byte_index +: 8]),
          .out (substituted[8 * byte_index +: 8])
        );
      end else begin : form
        txg_aes_sbox u_sbox (
          .in  (state[8 * byte_index +: 8]),
          .out (substituted[8 * byte_index +: 8])
        );
      end
    end
  endgenerate

  wire [127:0] shifted = shift_rows(substituted);
  wire [127:0] mixed = {mix_column(shifted[127:96]), mix_column(shifted[95:64]), mix_column(shifted[63:32]), mix_column(shifted[31:0])};
  wire [127:0] round_result = mixed ^ key_round;
  wire [127:0] final_result = shifted ^ key_round;

  // Key step
  // In round r we make round key r + 1. AES-256 rotates and adds a round
  // constant in odd rounds only, and works from the key two rounds back.
  reg [7:0] round_constant;

  always @(*) begin
    case ({aes256, round})
      5'h01:   round_constant = 8'h02;
      5'h02:   round_constant = 8'h04;
      5'h03:   round_constant = 8'h08;
      5'h04:   round_constant = 8'h10;
      5'h05:   round_constant = 8'h20;
      5'h06:   round_constant = 8'h40;
      5'h07:   round_constant = 8'h80;
      5'h08:   round_constant = 8'h1b;
      5'h09:   round_constant = 8'h36;
      5'h11:   round_constant = 8'h01;
      5'h13:   round_constant = 8'h02;
      5'h15:   round_constant = 8'h04;
      5'h17:   round_constant = 8'h08;
      5'h19:   round_constant = 8'h10;
      5'h1b:   round_constant = 8'h20;
      5'h1d:   round_constant = 8'h40;
      default: round_constant = 8'h00;
    endcase
  end

  wire [31:0] key_substituted;

  genvar key_byte;
  generate
    for (key_byte = 0; key_byte < 4; key_byte = key_byte + 1) begin : key_sbox
      if (SBOX == "table") begin : form
        txg_aes_sbox_table u_sbox (
          .in  (key_round[8 * key_byte +: 8]),
          .out (key_substituted[8 * key_byte +: 8])
        );
      end else begin : form
        txg_aes_sbox u_sbox (
          .in  (key_round[8 * key_byte +: 8]),
          .out (key_substituted[8 * key_byte +: 8])
        );
      end
    end
  endgenerate

  // SubWord works bytewise, so we rotate after the S-boxes and keep the
  // rotate select off the S-box inputs. The running XOR of the old words does
  // not wait for the S-boxes either, so each new word is one XOR behind them.
  wire [31:0]  key_temp = rotate ? {key_substituted[23:0], key_substituted[31:24]} : key_substituted;
  wire [127:0] key_base = aes256 ? key_previous : key_round;
  wire [31:0]  prefix0 = key_base[127:96] ^ {round_constant, 24'h000000};
  wire [31:0]  prefix1 = prefix0 ^ key_base[95:64];
  wire [31:0]  prefix2 = prefix1 ^ key_base[63:32];
  wire [31:0]  prefix3 = prefix2 ^ key_base[31:0];
  wire [127:0] key_next = {prefix0 ^ key_temp, prefix1 ^ key_temp, prefix2 ^ key_temp, prefix3 ^ key_temp};

  always @(posedge state_clk) begin
    if (start) begin
      state <= start_block ^ start_key[255:128];
      key_previous <= start_key[255:128];
      key_round <= start_key[127:0];
    end else begin
      state <= round_result;
      key_previous <= key_round;
      key_round <= key_next;
    end
  end

  // Output slots
  reg       write_slot;
  reg       read_slot;
  reg [1:0] count;
  reg       mask0;
  reg       mask1;
  reg [127:0] slot0;
  reg [127:0] slot1;

  wire write = final_round;
  wire pop = out_valid & out_ready;

  always @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      if (write) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      count <= count + {1'b0, write} - {1'b0, pop};
    end
  end

  wire slot0_clk;
  wire slot1_clk;

  txg_clock_gate u_cg_slot0 (
    .clk         (clk),
    .enable      ((write & ~write_slot) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  txg_clock_gate u_cg_slot1 (
    .clk         (clk),
    .enable      ((write & write_slot) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always @(posedge slot0_clk) begin
    slot0 <= final_result;
    mask0 <= block_mask;
  end

  always @(posedge slot1_clk) begin
    slot1 <= final_result;
    mask1 <= block_mask;
  end

  // A finishing block takes a slot, so a start needs one slot left for itself.
  // A pop in the same cycle is not counted, which keeps the output ready off
  // the start path.
  assign start_ready = (~busy & (count != 2'd2)) | (final_round & (count == 2'd0));

  assign out_valid = (count != 2'd0);
  assign out_data = read_slot ? slot1 : slot0;
  assign out_mask = read_slot ? mask1 : mask0;

endmodule
