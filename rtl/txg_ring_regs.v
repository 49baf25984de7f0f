// Core side of the register crossing. A request toggle from the ring node is
// seen through a synchronizer, and the access is done in the next core cycle:
// a write lands in CONTROL, a read loads the held read data, and the
// acknowledge toggle follows. The counters and CONTROL live here, on clk.
module txg_ring_regs (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        rng_rst_n,

  input  wire        req,
  input  wire [2:0]  req_address,
  input  wire        req_write,
  input  wire [2:0]  req_wdata,
  output reg         ack,
  output reg  [31:0] rdata,

  output reg         enable,
  output reg         flush_start,
  output reg         flush_invalidate,
  input  wire        flush_busy,
  input  wire        sweep_busy,

  input  wire        err_fill,
  input  wire        err_read,
  input  wire        dsc_count,
  input  wire        record_count
);

  localparam [31:0] ID_VALUE = 32'h4f540002;

  localparam [2:0] ADDR_ID          = 3'd0;
  localparam [2:0] ADDR_CONTROL     = 3'd1;
  localparam [2:0] ADDR_STATUS      = 3'd2;
  localparam [2:0] ADDR_READ_ERRORS = 3'd3;
  localparam [2:0] ADDR_DESCRIPTORS = 3'd5;
  localparam [2:0] ADDR_RECORDS     = 3'd6;

  // Ring handshake and reset
  wire req_seen;
  wire ring_reset_seen;

  txg_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  txg_sync u_sync_ring_reset (
    .clk (clk),
    .d   (~rng_rst_n),
    .q   (ring_reset_seen)
  );

  // Either reset clears ack. The ring side has cleared req by the time either
  // reset ends, so no access is left open.
  wire access = (req_seen != ack) & ~ring_reset_seen & ~rst;
  wire control_write = access & req_write & (req_address == ADDR_CONTROL);

  always @(posedge clk) begin
    if (rst | ring_reset_seen)
      ack <= 1'b0;
    else if (access)
      ack <= req_seen;
  end

  // CONTROL
  always @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      flush_invalidate <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      if (control_write) begin
        enable <= req_wdata[0];
        flush_invalidate <= req_wdata[2];
      end
      flush_start <= control_write & req_wdata[1];
    end
  end

  // Event counters
  wire read_errors_clk;
  wire descriptors_clk;
  wire records_clk;

  reg [31:0] read_errors;
  reg [31:0] descriptors;
  reg [31:0] records;

  txg_clock_gate u_cg_read_errors (
    .clk         (clk),
    .enable      (err_fill | err_read | rst),
    .test_enable (scan_en),
    .gated_clk   (read_errors_clk)
  );

  txg_clock_gate u_cg_descriptors (
    .clk         (clk),
    .enable      (dsc_count | rst),
    .test_enable (scan_en),
    .gated_clk   (descriptors_clk)
  );

  txg_clock_gate u_cg_records (
    .clk         (clk),
    .enable      (record_count | rst),
    .test_enable (scan_en),
    .gated_clk   (records_clk)
  );

  // A fill error and a payload error can come in the same cycle, so READ_ERRORS adds both.
  wire [1:0] read_error_step = {err_fill & err_read, err_fill ^ err_read};

  always @(posedge read_errors_clk) begin
    if (rst)
      read_errors <= 32'd0;
    else
      read_errors <= read_errors + {30'd0, read_error_step};
  end

  always @(posedge descriptors_clk) begin
    if (rst)
      descriptors <= 32'd0;
    else
      descriptors <= descriptors + 32'd1;
  end

  always @(posedge records_clk) begin
    if (rst)
      records <= 32'd0;
    else
      records <= records + 32'd1;
  end

  // Read data
  // REFUSED and the unused addresses never reach this side, so they read zero here.
  reg [31:0] read_value;

  always @(*) begin
    case (req_address)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONTROL:     read_value = {29'd0, flush_invalidate, 1'b0, enable};
      ADDR_STATUS:      read_value = {30'd0, sweep_busy, flush_busy};
      ADDR_READ_ERRORS: read_value = read_errors;
      ADDR_DESCRIPTORS: read_value = descriptors;
      ADDR_RECORDS:     read_value = records;
      default:          read_value = 32'd0;
    endcase
  end

  // The ring side may take the read data a few ring cycles after the access,
  // so it must survive a core reset that comes in between. Its clock gate
  // therefore stays closed during reset.
  wire rdata_clk;

  txg_clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata <= read_value;
  end

endmodule
