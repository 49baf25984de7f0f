// Flow context cache, 4 ways by 64 sets. A tag word {valid, dirty, flow[31:6]}
// sits in one 64x28 macro per way, and the 896-bit entry in fourteen 256x64
// banks at address {way, set}. A lookup reads the tags in the cycle it is
// accepted, compares and reads the banks in the next, registers the banks in
// the third and offers the context in the fourth. A miss writes back a dirty
// victim, fills over the north port and replays, and state writes from the tag
// inserter take cycles in which no lookup or fill uses the macros.
module txg_ctx_cache (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  output wire         fil_req_valid,
  input  wire         fil_req_ready,
  output wire [127:0] fil_req_data,
  input  wire         fil_rsp_valid,
  output wire         fil_rsp_ready,
  input  wire [127:0] fil_rsp_data,
  input  wire         fil_rsp_err,

  input  wire         lkp_valid,
  output wire         lkp_ready,
  input  wire [31:0]  lkp_flow,
  input  wire [28:0]  lkp_frag,

  output wire         ctx_valid,
  input  wire         ctx_ready,
  output wire [31:0]  ctx_flow,
  output wire [28:0]  ctx_frag,
  output wire [1:0]   ctx_way,
  output wire [895:0] ctx_data,

  input  wire         st_valid,
  output wire         st_ready,
  input  wire [1:0]   st_way,
  input  wire [5:0]   st_set,
  input  wire [31:0]  st_flow,
  input  wire [383:0] st_data,

  input  wire         flush_start,
  input  wire         flush_invalidate,
  output wire         flush_busy,
  output wire         sweep_busy,
  output wire         err_count
);

  // Bank map of the context entry
  localparam BANK_KEY = 0;
  localparam BANK_HASH = 4;
  localparam BANK_IV = 6;
  localparam BANK_SEQ = 8;
  localparam BANK_COUNTS = 9;
  localparam BANK_GHASH = 10;
  localparam BANK_OPEN = 12;
  localparam BANKS = 14;

  localparam COUNTS_FAILED = 33;
  localparam COUNTS_EXHAUSTED = 34;

  localparam [1:0] OPCODE_FILL = 2'd1;
  localparam [1:0] OPCODE_WRITEBACK = 2'd2;

  localparam [3:0] SWEEP = 4'd0;
  localparam [3:0] IDLE = 4'd1;
  localparam [3:0] COMPARE = 4'd2;
  localparam [3:0] CAPTURE = 4'd3;
  localparam [3:0] DELIVER = 4'd4;
  localparam [3:0] HELD = 4'd5;
  localparam [3:0] REPLAY = 4'd6;
  localparam [3:0] WB_READ = 4'd7;
  localparam [3:0] WB_LOAD = 4'd8;
  localparam [3:0] WB_SEND = 4'd9;
  localparam [3:0] FILL_SEND = 4'd10;
  localparam [3:0] FILL_WAIT = 4'd11;
  localparam [3:0] FLUSH_READ = 4'd12;
  localparam [3:0] FLUSH_CHECK = 4'd13;
  localparam [3:0] FLUSH_WRITE = 4'd14;
  localparam [3:0] FLUSH_DRAIN = 4'd15;

  reg [3:0]   state;
  reg [5:0]   work_set;
  reg [1:0]   work_way;
  reg [1:0]   hit_way_q;
  reg [1:0]   round_robin;
  reg [2:0]   beat;
  reg         fill_error;
  reg [8:0]   wb_outstanding;
  reg         ctx_valid_q;
  reg         flush_busy_q;
  reg         flush_walk;
  reg         flush_clear;
  reg         err_count_q;

  reg         compare_north;
  reg         compare_south;
  reg [5:0]   request_set_north;
  reg [5:0]   request_set_south;
  reg [31:0]  request_flow;
  reg [28:0]  request_frag;
  reg [25:0]  victim_tag;
  reg [63:0]  counts_hold;
  reg [64*BANK_SEQ-1:0]         ctx_static;
  reg [64*(BANKS-BANK_SEQ)-1:0] ctx_mutable;

  reg         req_valid_q;
  reg [127:0] req_data_q;
  reg         rsp_ready_q;
  reg         rsp_valid_q;
  reg         rsp_err_q;
  reg [127:0] rsp_data_q;

  wire        request_clk;
  wire        victim_clk;
  wire        counts_clk;
  wire        static_clk;
  wire        mutable_clk;
  wire        req_beat_clk;
  wire        response_clk;

  // Tag macros
  wire [27:0] tag_rdata [0:3];
  wire [3:0]  tag_ce;
  wire [3:0]  tag_we;
  wire [5:0]  tag_addr;
  wire [27:0] tag_wdata;
  wire [3:0]  work_way_select;
  wire [3:0]  st_way_select;
  wire [3:0]  tag_own_write;

  wire [3:0]  tag_valid;
  wire [3:0]  tag_dirty;
  wire [3:0]  hit;
  wire        any_hit;
  wire [1:0]  hit_way;

  // Bank macros
  wire [63:0]      bank_rdata [0:BANKS-1];
  wire [63:0]      bank_wdata [0:BANKS-1];
  wire [BANKS-1:0] bank_ce;
  wire [BANKS-1:0] bank_we;
  wire [BANKS-1:0] bank_fill;
  wire [7:0]       north_addr;
  wire [7:0]       south_addr;
  wire [1:0]       south_other_way;
  wire [5:0]       south_other_set;
  wire [6:0]       beat_select;
  wire [63:0]      counts_fill;

  // In-flight list
  wire        list_room;
  wire        list_empty;
  wire        flow_hold;
  wire [3:0]  held;
  wire        push;

  // Handshakes and slots
  wire        accept;
  wire        state_write;
  wire        macros_busy;
  wire        fill_write;
  wire        fill_last;
  wire        fill_error_any;
  wire        wb_answer;
  wire        req_load;
  wire        writeback_header;
  wire [127:0] req_next;
  wire [127:0] writeback_beat;
  wire        sweep_write;
  wire        flush_last;

  // Victim choice
  wire [3:0]  way_free;
  wire [3:0]  way_open;
  wire [5:0]  open_twice;
  wire [2:0]  open_rotated;
  wire [1:0]  open_offset;
  wire [1:0]  round_robin_way;
  wire [1:0]  victim;
  wire        victim_found;
  wire [1:0]  tag_select;
  wire [27:0] tag_chosen;

  // Lowest set bit of a way mask, 3 when the low three are clear
  function [1:0] lowest_way;
    input [2:0] mask;
    begin
      if (mask[0])
        lowest_way = 2'd0;
      else if (mask[1])
        lowest_way = 2'd1;
      else if (mask[2])
        lowest_way = 2'd2;
      else
        lowest_way = 2'd3;
    end
  endfunction

  // Slot arbitration
  // The fill, write-back read, replay and flush own the macros in their
  // cycles. A state write goes before a new lookup, which then waits a cycle.
  assign fill_write = rsp_valid_q & (wb_outstanding == 9'd0) & (state == FILL_WAIT);
  assign fill_last = fill_write & (beat == 3'd6);
  assign fill_error_any = fill_error | rsp_err_q;
  assign wb_answer = rsp_valid_q & (wb_outstanding != 9'd0);
  assign sweep_write = (state == SWEEP) & ~rst;

  assign macros_busy = (state == SWEEP)
                     | (state == COMPARE)
                     | (state == REPLAY)
                     | (state == WB_READ)
                     | (state == FLUSH_READ)
                     | (state == FLUSH_WRITE)
                     | fill_write;

  assign st_ready = ~macros_busy;
  assign state_write = st_valid & ~macros_busy;

  assign lkp_ready = (state == IDLE)
                   & ~flush_busy_q
                   & ctx_ready
                   & list_room
                   & ~flow_hold
                   & ~state_write;

  assign accept = lkp_valid & lkp_ready;

  // Request register
  txg_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Each bank row gets its own copy of the set so that the bank address
  // fan-out splits between the rows.
  always @(posedge request_clk) begin
    request_flow <= lkp_flow;
    request_frag <= lkp_frag;
    request_set_north <= lkp_flow[5:0];
    request_set_south <= lkp_flow[5:0];
  end

  // Tag compare
  assign tag_valid = {tag_rdata[3][27], tag_rdata[2][27], tag_rdata[1][27], tag_rdata[0][27]};
  assign tag_dirty = {tag_rdata[3][26], tag_rdata[2][26], tag_rdata[1][26], tag_rdata[0][26]};

  assign hit[0] = tag_valid[0] & (tag_rdata[0][25:0] == request_flow[31:6]);
  assign hit[1] = tag_valid[1] & (tag_rdata[1][25:0] == request_flow[31:6]);
  assign hit[2] = tag_valid[2] & (tag_rdata[2][25:0] == request_flow[31:6]);
  assign hit[3] = tag_valid[3] & (tag_rdata[3][25:0] == request_flow[31:6]);

  assign any_hit = |hit;
  assign hit_way = {hit[3] | hit[2], hit[3] | hit[1]};

  // Victim choice
  // An invalid way goes first, then the round-robin order, and a held way never.
  assign way_free = ~tag_valid & ~held;
  assign way_open = ~held;
  assign open_twice = {way_open[1:0], way_open};
  assign open_rotated = open_twice[{1'b0, round_robin} +: 3];
  assign open_offset = lowest_way(open_rotated);
  assign round_robin_way = round_robin + open_offset;
  assign victim = (|way_free) ? lowest_way(way_free[2:0]) : round_robin_way;
  assign victim_found = |way_open;

  assign tag_select = (state == FLUSH_CHECK) ? work_way : victim;
  assign tag_chosen = tag_rdata[tag_select];

  txg_clock_gate u_cg_victim (
    .clk         (clk),
    .enable      ((state == COMPARE) | (state == FLUSH_CHECK) | rst),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always @(posedge victim_clk) begin
    victim_tag <= tag_chosen[25:0];
  end

  // In-flight list
  assign push = (state == COMPARE) & any_hit;

  txg_ctx_inflight u_inflight (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_flow  (request_flow),
    .push_way   (hit_way),
    .push_set   (work_set),
    .pop        (state_write),
    .check_flow (lkp_flow),
    .check_set  (work_set),
    .room       (list_room),
    .empty      (list_empty),
    .flow_hold  (flow_hold),
    .held       (held)
  );

  // Tag macro control
  // Only one kind of tag write happens in a cycle, so the ways share the data.
  assign tag_addr = state_write ? st_set
                  : (state == IDLE) ? lkp_flow[5:0]
                  : work_set;

  assign tag_wdata = state_write ? {2'b11, st_flow[31:6]}
                   : fill_last ? {2'b10, request_flow[31:6]}
                   : ((state == FLUSH_WRITE) & ~flush_clear) ? {2'b10, victim_tag}
                   : 28'd0;

  assign work_way_select = 4'd1 << work_way;
  assign st_way_select = 4'd1 << st_way;

  assign tag_own_write = ({4{(state == FLUSH_WRITE) | fill_last}} & work_way_select)
                       | ({4{state_write}} & st_way_select);

  assign tag_ce = {4{accept | (state == REPLAY) | sweep_write}}
                | ({4{state == FLUSH_READ}} & work_way_select)
                | tag_own_write;
  assign tag_we = {4{sweep_write}} | tag_own_write;

  txg_sram_64x28 u_tag0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[0]),
    .we      (tag_we[0]),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[0])
  );

  txg_sram_64x28 u_tag1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[1]),
    .we      (tag_we[1]),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[1])
  );

  txg_sram_64x28 u_tag2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[2]),
    .we      (tag_we[2]),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[2])
  );

  txg_sram_64x28 u_tag3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[3]),
    .we      (tag_we[3]),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[3])
  );

  // Bank addresses
  // The hit way drives only the top two address bits, through one mux whose
  // select and other inputs all come from registers.
  assign north_addr = compare_north ? {hit_way, request_set_north} : {work_way, work_set};

  assign south_other_way = state_write ? st_way : work_way;
  assign south_other_set = state_write ? st_set : work_set;
  assign south_addr = compare_south ? {hit_way, request_set_south} : {south_other_way, south_other_set};

  // Bank control
  assign beat_select = 7'd1 << beat;

  // The fill holds bank 9 back and writes it with the last beat, because an
  // error on any beat must still set its failed and exhausted bits. An errored
  // beat may carry a stale sequence number, so the flow sends no ciphertext
  // again until software writes a new context.
  assign counts_fill = counts_hold
                     | (fill_error_any ? ((64'd1 << COUNTS_FAILED) | (64'd1 << COUNTS_EXHAUSTED)) : 64'd0);

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank_control
      if (b == BANK_COUNTS) begin : g_counts
        assign bank_fill[b] = fill_last;
      end else begin : g_beat
        assign bank_fill[b] = fill_write & beat_select[b / 2];
      end

      if (b < BANK_SEQ) begin : g_static
        assign bank_wdata[b] = rsp_data_q[64 * (b % 2) +: 64];
      end else if (b == BANK_COUNTS) begin : g_counts_data
        assign bank_wdata[b] = state_write ? st_data[64 * (b - BANK_SEQ) +: 64] : counts_fill;
      end else begin : g_mutable
        assign bank_wdata[b] = state_write ? st_data[64 * (b - BANK_SEQ) +: 64] : rsp_data_q[64 * (b % 2) +: 64];
      end
    end
  endgenerate

  assign bank_ce[BANK_SEQ-1:0] = {BANK_SEQ{compare_north}} | bank_fill[BANK_SEQ-1:0];
  assign bank_we[BANK_SEQ-1:0] = {BANK_SEQ{fill_write}};

  assign bank_ce[BANKS-1:BANK_SEQ] = {(BANKS-BANK_SEQ){compare_south | state_write | (state == WB_READ)}}
                                   | bank_fill[BANKS-1:BANK_SEQ];
  assign bank_we[BANKS-1:BANK_SEQ] = {(BANKS-BANK_SEQ){fill_write | state_write}};

  // Static banks
  txg_sram_256x64 u_bank00 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_KEY]),
    .we      (bank_we[BANK_KEY]),
    .addr    (north_addr),
    .wdata   (bank_wdata[BANK_KEY]),
    .rdata   (bank_rdata[BANK_KEY])
  );

  txg_sram_256x64 u_bank01 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_KEY + 1]),
    .we      (bank_we[BANK_KEY + 1]),
    .addr    (north_addr),
    .wdata   (bank_wdata[BANK_KEY + 1]),
    .rdata   (bank_rdata[BANK_KEY + 1])
  );

  txg_sram_256x64 u_bank02 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_KEY + 2]),
    .we      (bank_we[BANK_KEY + 2]),
    .addr    (north_addr),
    .wdata   (bank_wdata[BANK_KEY + 2]),
    .rdata   (bank_rdata[BANK_KEY + 2])
  );

  txg_sram_256x64 u_bank03 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_KEY + 3]),
    .we      (bank_we[BANK_KEY + 3]),
    .addr    (north_addr),
    .wdata   (bank_wdata[BANK_KEY + 3]),
    .rdata   (bank_rdata[BANK_KEY + 3])
  );

  txg_sram_256x64 u_bank04 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_HASH]),
    .we      (bank_we[BANK_HASH]),
    .addr    (north_addr),
    .wdata   (bank_wdata[BANK_HASH]),
    .rdata   (bank_rdata[BANK_HASH])
  );

  txg_sram_256x64 u_bank05 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_HASH + 1]),
    .we      (bank_we[BANK_HASH + 1]),
    .addr    (north_addr),
    .wdata   (bank_wdata[BANK_HASH + 1]),
    .rdata   (bank_rdata[BANK_HASH + 1])
  );

  txg_sram_256x64 u_bank06 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_IV]),
    .we      (bank_we[BANK_IV]),
    .addr    (north_addr),
    .wdata   (bank_wdata[BANK_IV]),
    .rdata   (bank_rdata[BANK_IV])
  );

  txg_sram_256x64 u_bank07 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_IV + 1]),
    .we      (bank_we[BANK_IV + 1]),
    .addr    (north_addr),
    .wdata   (bank_wdata[BANK_IV + 1]),
    .rdata   (bank_rdata[BANK_IV + 1])
  );

  // Mutable banks
  txg_sram_256x64 u_bank08 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_SEQ]),
    .we      (bank_we[BANK_SEQ]),
    .addr    (south_addr),
    .wdata   (bank_wdata[BANK_SEQ]),
    .rdata   (bank_rdata[BANK_SEQ])
  );

  txg_sram_256x64 u_bank09 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_COUNTS]),
    .we      (bank_we[BANK_COUNTS]),
    .addr    (south_addr),
    .wdata   (bank_wdata[BANK_COUNTS]),
    .rdata   (bank_rdata[BANK_COUNTS])
  );

  txg_sram_256x64 u_bank10 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_GHASH]),
    .we      (bank_we[BANK_GHASH]),
    .addr    (south_addr),
    .wdata   (bank_wdata[BANK_GHASH]),
    .rdata   (bank_rdata[BANK_GHASH])
  );

  txg_sram_256x64 u_bank11 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_GHASH + 1]),
    .we      (bank_we[BANK_GHASH + 1]),
    .addr    (south_addr),
    .wdata   (bank_wdata[BANK_GHASH + 1]),
    .rdata   (bank_rdata[BANK_GHASH + 1])
  );

  txg_sram_256x64 u_bank12 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_OPEN]),
    .we      (bank_we[BANK_OPEN]),
    .addr    (south_addr),
    .wdata   (bank_wdata[BANK_OPEN]),
    .rdata   (bank_rdata[BANK_OPEN])
  );

  txg_sram_256x64 u_bank13 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[BANK_OPEN + 1]),
    .we      (bank_we[BANK_OPEN + 1]),
    .addr    (south_addr),
    .wdata   (bank_wdata[BANK_OPEN + 1]),
    .rdata   (bank_rdata[BANK_OPEN + 1])
  );

  // Output register
  // The mutable half also holds a victim's banks while its write-back is sent.
  txg_clock_gate u_cg_static (
    .clk         (clk),
    .enable      ((state == CAPTURE) | rst),
    .test_enable (scan_en),
    .gated_clk   (static_clk)
  );

  txg_clock_gate u_cg_mutable (
    .clk         (clk),
    .enable      ((state == CAPTURE) | (state == WB_LOAD) | rst),
    .test_enable (scan_en),
    .gated_clk   (mutable_clk)
  );

  always @(posedge static_clk) begin
    ctx_static <= {bank_rdata[7], bank_rdata[6], bank_rdata[5], bank_rdata[4],
                   bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
  end

  always @(posedge mutable_clk) begin
    ctx_mutable <= {bank_rdata[13], bank_rdata[12], bank_rdata[11],
                    bank_rdata[10], bank_rdata[9], bank_rdata[8]};
  end

  assign ctx_data = {ctx_mutable, ctx_static};
  assign ctx_valid = ctx_valid_q;
  assign ctx_flow = request_flow;
  assign ctx_frag = request_frag;
  assign ctx_way = hit_way_q;

  // Fill counts word
  txg_clock_gate u_cg_counts (
    .clk         (clk),
    .enable      ((fill_write & beat_select[BANK_COUNTS / 2]) | rst),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  always @(posedge counts_clk) begin
    counts_hold <= rsp_data_q[64 * (BANK_COUNTS % 2) +: 64];
  end

  // Request channel
  // A beat is loaded only into an empty register, so fil_req_ready reaches
  // nothing but the valid flop. The channel then carries a beat every other
  // cycle at most, which only the rare write-back and fill use.
  assign req_load = ~req_valid_q & ((state == WB_SEND) | (state == FILL_SEND));
  assign writeback_header = (state == WB_SEND) & (beat == 3'd0);

  assign writeback_beat = (beat == 3'd1) ? {ctx_data[64 * BANK_COUNTS +: 64], ctx_data[64 * BANK_SEQ +: 64]}
                        : (beat == 3'd2) ? ctx_data[64 * BANK_GHASH +: 128]
                        : ctx_data[64 * BANK_OPEN +: 128];

  assign req_next = (state == FILL_SEND) ? {94'd0, OPCODE_FILL, request_flow}
                  : (beat == 3'd0) ? {94'd0, OPCODE_WRITEBACK, victim_tag, work_set}
                  : writeback_beat;

  always @(posedge clk) begin
    if (rst)
      req_valid_q <= 1'b0;
    else if (req_load)
      req_valid_q <= 1'b1;
    else if (fil_req_ready)
      req_valid_q <= 1'b0;
  end

  txg_clock_gate u_cg_req_beat (
    .clk         (clk),
    .enable      (req_load | rst),
    .test_enable (scan_en),
    .gated_clk   (req_beat_clk)
  );

  always @(posedge req_beat_clk) begin
    req_data_q <= req_next;
  end

  assign fil_req_valid = req_valid_q;
  assign fil_req_data = req_data_q;

  // Response channel
  // Every beat is taken once the sweep is over, since a fill beat is written
  // in the next cycle and a write-back answer is only counted.
  always @(posedge clk) begin
    if (rst) begin
      rsp_ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_ready_q <= (state != SWEEP);
      rsp_valid_q <= fil_rsp_valid & rsp_ready_q;
    end
  end

  // The beat register loads whenever the channel is ready, and only
  // rsp_valid_q marks a beat. A gate enable from fil_rsp_valid would time a
  // north input against the gate's early clock, which missed 800 ps.
  txg_clock_gate u_cg_response (
    .clk         (clk),
    .enable      (rsp_ready_q | rst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    rsp_data_q <= fil_rsp_data;
    rsp_err_q <= fil_rsp_err;
  end

  assign fil_rsp_ready = rsp_ready_q;

  // Outstanding write-backs
  always @(posedge clk) begin
    if (rst)
      wb_outstanding <= 9'd0;
    else if ((req_load & writeback_header) & ~wb_answer)
      wb_outstanding <= wb_outstanding + 9'd1;
    else if (wb_answer & ~(req_load & writeback_header))
      wb_outstanding <= wb_outstanding - 9'd1;
  end

  // Stage 2 copies
  always @(posedge clk) begin
    if (rst) begin
      compare_north <= 1'b0;
      compare_south <= 1'b0;
    end else begin
      compare_north <= accept | (state == REPLAY);
      compare_south <= accept | (state == REPLAY);
    end
  end

  // Flush request
  always @(posedge clk) begin
    if (rst) begin
      flush_busy_q <= 1'b0;
      flush_clear <= 1'b0;
    end else if (flush_start & ~flush_busy_q) begin
      flush_busy_q <= 1'b1;
      flush_clear <= flush_invalidate;
    end else if ((state == FLUSH_DRAIN) & (wb_outstanding == 9'd0)) begin
      flush_busy_q <= 1'b0;
    end
  end

  assign flush_last = (work_set == 6'd63) & (work_way == 2'd3);

  // Control
  always @(posedge clk) begin
    if (rst) begin
      state <= SWEEP;
      work_set <= 6'd0;
      work_way <= 2'd0;
      hit_way_q <= 2'd0;
      round_robin <= 2'd0;
      beat <= 3'd0;
      fill_error <= 1'b0;
      ctx_valid_q <= 1'b0;
      flush_walk <= 1'b0;
      err_count_q <= 1'b0;
    end else begin
      err_count_q <= fill_last & fill_error_any;

      case (state)
        SWEEP: begin
          work_set <= work_set + 6'd1;
          if (work_set == 6'd63)
            state <= IDLE;
        end

        IDLE: begin
          if (accept) begin
            work_set <= lkp_flow[5:0];
            state <= COMPARE;
          end else if (flush_busy_q & list_empty) begin
            work_set <= 6'd0;
            work_way <= 2'd0;
            flush_walk <= 1'b1;
            state <= FLUSH_READ;
          end
        end

        COMPARE: begin
          if (any_hit) begin
            hit_way_q <= hit_way;
            state <= CAPTURE;
          end else if (victim_found) begin
            work_way <= victim;
            if (~(|way_free))
              round_robin <= victim + 2'd1;
            if (tag_valid[victim] & tag_dirty[victim])
              state <= WB_READ;
            else
              state <= FILL_SEND;
          end else begin
            state <= HELD;
          end
        end

        CAPTURE: begin
          ctx_valid_q <= 1'b1;
          state <= DELIVER;
        end

        DELIVER: begin
          if (ctx_ready) begin
            ctx_valid_q <= 1'b0;
            state <= IDLE;
          end
        end

        // Every way of the set is held, so we wait for a state write to land
        // and free one, then read the tags again.
        HELD: begin
          if (state_write)
            state <= REPLAY;
        end

        REPLAY: begin
          state <= COMPARE;
        end

        WB_READ: begin
          state <= WB_LOAD;
        end

        WB_LOAD: begin
          beat <= 3'd0;
          state <= WB_SEND;
        end

        WB_SEND: begin
          if (req_load) begin
            beat <= beat + 3'd1;
            if (beat == 3'd3)
              state <= flush_walk ? FLUSH_WRITE : FILL_SEND;
          end
        end

        FILL_SEND: begin
          if (req_load) begin
            beat <= 3'd0;
            fill_error <= 1'b0;
            state <= FILL_WAIT;
          end
        end

        FILL_WAIT: begin
          if (fill_write) begin
            beat <= beat + 3'd1;
            fill_error <= fill_error_any;
            if (beat == 3'd6)
              state <= REPLAY;
          end
        end

        FLUSH_READ: begin
          state <= FLUSH_CHECK;
        end

        FLUSH_CHECK: begin
          if (tag_chosen[27] & tag_chosen[26]) begin
            state <= WB_READ;
          end else if (tag_chosen[27] & flush_clear) begin
            state <= FLUSH_WRITE;
          end else begin
            {work_set, work_way} <= {work_set, work_way} + 8'd1;
            state <= flush_last ? FLUSH_DRAIN : FLUSH_READ;
          end
        end

        FLUSH_WRITE: begin
          {work_set, work_way} <= {work_set, work_way} + 8'd1;
          state <= flush_last ? FLUSH_DRAIN : FLUSH_READ;
        end

        FLUSH_DRAIN: begin
          if (wb_outstanding == 9'd0) begin
            flush_walk <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign flush_busy = flush_busy_q;
  assign sweep_busy = (state == SWEEP);
  assign err_count = err_count_q;

endmodule
