// In-flight list of the context cache: one entry per looked-up fragment, in
// order, from its lookup hit until its state write lands. We use it for the
// flow rule (a flow waits while an older fragment of it still has a write
// pending) and to keep those ways from being chosen as victims.
module txg_ctx_inflight (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        push,
  input  wire [31:0] push_flow,
  input  wire [1:0]  push_way,
  input  wire [5:0]  push_set,
  input  wire        pop,

  input  wire [31:0] check_flow,
  input  wire [5:0]  check_set,

  output wire        room,
  output wire        empty,
  output wire        flow_hold,
  output reg  [3:0]  held
);

  localparam ENTRIES = 8;

  reg [ENTRIES-1:0] entry_valid;
  reg [2:0]         head;
  reg [2:0]         tail;
  reg [31:0]        youngest_flow;

  wire [ENTRIES-1:0] push_select;
  wire [ENTRIES-1:0] pop_select;
  wire [ENTRIES-1:0] flow_match;
  wire [ENTRIES-1:0] set_match;
  wire [1:0]         entry_way [0:ENTRIES-1];
  wire               youngest_clk;

  assign push_select = push ? (8'd1 << tail) : 8'd0;
  assign pop_select = pop ? (8'd1 << head) : 8'd0;

  // Pointers
  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= {ENTRIES{1'b0}};
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      entry_valid <= (entry_valid & ~pop_select) | push_select;
      if (push)
        tail <= tail + 3'd1;
      if (pop)
        head <= head + 3'd1;
    end
  end

  // Entries
  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      wire       entry_clk;
      reg [31:0] flow;
      reg [1:0]  way;
      reg [5:0]  set;

      txg_clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (push_select[i] | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        flow <= push_flow;
        way <= push_way;
        set <= push_set;
      end

      assign flow_match[i] = entry_valid[i] & (flow == check_flow);
      assign set_match[i] = entry_valid[i] & (set == check_set);
      assign entry_way[i] = way;
    end
  endgenerate

  // Youngest flow
  txg_clock_gate u_cg_youngest (
    .clk         (clk),
    .enable      (push | rst),
    .test_enable (scan_en),
    .gated_clk   (youngest_clk)
  );

  always @(posedge youngest_clk) begin
    youngest_flow <= push_flow;
  end

  // The youngest entry only leaves when the list empties, so a register
  // loaded at each push always holds its flow while the list is not empty.
  assign flow_hold = (|flow_match) & (youngest_flow != check_flow);

  assign room = ~(&entry_valid);
  assign empty = ~(|entry_valid);

  // Ways held in the checked set
  integer k;
  always @* begin
    held = 4'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      if (set_match[k])
        held[entry_way[k]] = 1'b1;
    end
  end

endmodule
