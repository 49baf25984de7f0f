// Register ring node. A frame is received whole into the execute stage, where
// a frame for this node is answered and any other is passed on, and then
// shifted out of the send register with at least one idle cycle before the
// next. Core registers are reached through a toggle handshake with the core
// side (u_regs), and while the core is in reset those accesses are refused.
module txg_ring_node (
  input  wire        rng_clk,
  input  wire        rng_rst_n,
  input  wire        rng_in_valid,
  input  wire [7:0]  rng_in_data,
  output reg         rng_out_valid,
  output wire [7:0]  rng_out_data,

  input  wire        clk,
  input  wire        rst,
  input  wire        core_rst_n_raw,
  input  wire        scan_en,

  output wire        enable,
  output wire        flush_start,
  output wire        flush_invalidate,
  input  wire        flush_busy,
  input  wire        sweep_busy,

  input  wire        err_fill,
  input  wire        err_read,
  input  wire        dsc_count,
  input  wire        record_count
);

  localparam [7:0] ADDR_REFUSED = 8'h04;
  localparam [7:0] ADDR_LAST    = 8'h06;

  localparam [1:0] STATUS_OK          = 2'd0;
  localparam [1:0] STATUS_REFUSED     = 2'd1;
  localparam [1:0] STATUS_BAD_ADDRESS = 2'd2;

  localparam [1:0] EXEC_EMPTY = 2'd0;
  localparam [1:0] EXEC_CHECK = 2'd1;
  localparam [1:0] EXEC_WAIT  = 2'd2;
  localparam [1:0] EXEC_DONE  = 2'd3;

  // Resets and acknowledge on rng_clk
  wire rng_rst;
  wire core_reset_seen;
  wire ack;
  wire ack_seen;

  txg_sync u_sync_ring_reset (
    .clk (rng_clk),
    .d   (~rng_rst_n),
    .q   (rng_rst)
  );

  txg_sync u_sync_core_reset (
    .clk (rng_clk),
    .d   (~core_rst_n_raw),
    .q   (core_reset_seen)
  );

  txg_sync u_sync_ack (
    .clk (rng_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Input register and receive count
  // These run through a ring reset, so that a frame whose first byte comes in
  // the cycle after rng_rst_n rises is still taken. The count clears on the
  // first idle cycle, which also drops a frame whose valid falls early.
  reg        in_valid;
  reg [7:0]  in_data;
  reg [2:0]  receive_count;
  reg [47:0] receive_bytes;
  reg        receive_lost;

  wire frame_end = in_valid & (receive_count == 3'd6);

  always @(posedge rng_clk) begin
    in_valid <= rng_in_valid;
    in_data <= rng_in_data;
  end

  always @(posedge rng_clk) begin
    if (~in_valid | frame_end)
      receive_count <= 3'd0;
    else
      receive_count <= receive_count + 3'd1;
  end

  // Frame lost to a ring reset
  // With byte k in the input register, rng_rst shows the pin as sampled with
  // byte k-1. A frame is lost when the pin was low at the sampling of any of
  // its bytes 0 to 5, and byte 6's sampling is left to the execute stage's
  // reset. The pin before byte 0 is not looked at, because it may still be
  // settling from a release one cycle earlier.
  wire frame_lost = receive_lost | rng_rst;

  always @(posedge rng_clk) begin
    if (in_valid)
      receive_lost <= (receive_count != 3'd0) & frame_lost;
  end

  // Received bytes
  wire receive_clk;

  txg_clock_gate u_cg_receive (
    .clk         (rng_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always @(posedge receive_clk) begin
    receive_bytes <= {receive_bytes[39:0], in_data};
  end

  // Execute stage
  reg [1:0]  exec_state;
  reg [7:0]  exec_hop;
  reg [7:0]  exec_command;
  reg [7:0]  exec_address;
  reg [31:0] exec_data;
  reg [1:0]  exec_status;
  reg        req;
  reg [31:0] refused_count;

  wire [31:0] core_rdata;

  wire send_start = (exec_state == EXEC_DONE) & ~rng_out_valid;

  // A frame that ends while the stage is still busy is lost. An access takes
  // about five ring cycles and frames end at least eight apart, so this only
  // happens with the core clock far below its functional rate.
  wire exec_load = frame_end & ~frame_lost & ((exec_state == EXEC_EMPTY) | send_start);

  wire execute = (exec_hop == 8'd0) & ~exec_command[7];
  wire write = exec_command[0];
  wire address_bad = exec_address > ADDR_LAST;
  wire address_ring = exec_address == ADDR_REFUSED;
  wire address_core = ~address_bad & ~address_ring;

  wire check = exec_state == EXEC_CHECK;
  wire waiting = exec_state == EXEC_WAIT;

  wire finish_local = check & (~execute | ~address_core);
  wire refuse = (check | waiting) & execute & address_core & core_reset_seen;
  wire request = check & execute & address_core & ~core_reset_seen & (req == ack_seen);

  // A core reset clears ack, which can look like an answer. The reset reaches
  // this side no later than the cleared ack does, so refuse wins a tie.
  wire answer = waiting & ~core_reset_seen & (ack_seen == req);

  wire finish = finish_local | refuse | answer;

  always @(posedge rng_clk) begin
    if (rng_rst)
      exec_state <= EXEC_EMPTY;
    else if (exec_load)
      exec_state <= EXEC_CHECK;
    else if (send_start)
      exec_state <= EXEC_EMPTY;
    else if (request)
      exec_state <= EXEC_WAIT;
    else if (finish)
      exec_state <= EXEC_DONE;
  end

  always @(posedge rng_clk) begin
    if (finish) begin
      if (address_bad)
        exec_status <= STATUS_BAD_ADDRESS;
      else if (refuse)
        exec_status <= STATUS_REFUSED;
      else
        exec_status <= STATUS_OK;
    end
  end

  // Frame header
  wire header_clk;

  txg_clock_gate u_cg_header (
    .clk         (rng_clk),
    .enable      (exec_load | rng_rst),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    exec_hop <= receive_bytes[47:40];
    exec_command <= receive_bytes[39:32];
    exec_address <= receive_bytes[31:24];
  end

  // Frame data
  // A write keeps its data, which is what the response returns.
  wire read_done = finish & execute & ~write;
  wire [31:0] read_value = address_ring ? refused_count : (answer ? core_rdata : 32'd0);

  wire data_clk;

  txg_clock_gate u_cg_data (
    .clk         (rng_clk),
    .enable      (exec_load | read_done | rng_rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (exec_load)
      exec_data <= {receive_bytes[23:0], in_data};
    else
      exec_data <= read_value;
  end

  // Request toggle
  always @(posedge rng_clk) begin
    if (rng_rst | core_reset_seen)
      req <= 1'b0;
    else if (request)
      req <= ~req;
  end

  // REFUSED
  wire refused_clk;

  txg_clock_gate u_cg_refused (
    .clk         (rng_clk),
    .enable      (refuse | rng_rst),
    .test_enable (scan_en),
    .gated_clk   (refused_clk)
  );

  always @(posedge refused_clk) begin
    if (rng_rst)
      refused_count <= 32'd0;
    else
      refused_count <= refused_count + 32'd1;
  end

  // Send
  reg [2:0]  send_left;
  reg [55:0] send_bytes;

  wire [7:0] hop_out = ((exec_hop != 8'd0) & ~exec_command[7]) ? exec_hop - 8'd1 : exec_hop;
  wire [7:0] command_out = execute ? {1'b1, exec_status, exec_command[4:0]} : exec_command;

  always @(posedge rng_clk) begin
    if (rng_rst) begin
      rng_out_valid <= 1'b0;
      send_left <= 3'd0;
    end else if (send_start) begin
      rng_out_valid <= 1'b1;
      send_left <= 3'd6;
    end else begin
      if (send_left == 3'd0)
        rng_out_valid <= 1'b0;
      else
        send_left <= send_left - 3'd1;
    end
  end

  wire send_clk;

  txg_clock_gate u_cg_send (
    .clk         (rng_clk),
    .enable      (send_start | rng_out_valid | rng_rst),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always @(posedge send_clk) begin
    if (send_start)
      send_bytes <= {hop_out, command_out, exec_address, exec_data};
    else
      send_bytes <= {send_bytes[47:0], 8'd0};
  end

  assign rng_out_data = send_bytes[55:48];

  // Core side
  txg_ring_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rng_rst_n        (rng_rst_n),
    .req              (req),
    .req_address      (exec_address[2:0]),
    .req_write        (write),
    .req_wdata        (exec_data[2:0]),
    .ack              (ack),
    .rdata            (core_rdata),
    .enable           (enable),
    .flush_start      (flush_start),
    .flush_invalidate (flush_invalidate),
    .flush_busy       (flush_busy),
    .sweep_busy       (sweep_busy),
    .err_fill         (err_fill),
    .err_read         (err_read),
    .dsc_count        (dsc_count),
    .record_count     (record_count)
  );

endmodule
