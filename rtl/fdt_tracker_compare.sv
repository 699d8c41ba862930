// Tag compare and latency of the completion in one read slot.
module fdt_tracker_compare (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // T2
  input  logic        lookup,
  input  logic        high,             // bank r+4 rather than r
  input  logic [6:0]  index,
  input  logic [63:0] entry_low,
  input  logic [63:0] entry_high,
  input  logic        found,            // valid bit of the location
  input  logic [1:0]  cls,
  input  logic [15:0] tag,
  input  logic [31:0] stamp,
  input  logic        direction,

  // T3
  output logic        pair,
  output logic        unmatched,
  output logic        pair_high,
  output logic [6:0]  pair_index,
  output logic [63:0] record,
  output logic [8:0]  time_high
);

  // COMPARE
  // Entry word: class 1:0, tag 17:2, opcode 21:18, request timestamp 53:22, request index 63:54.
  logic [63:0] entry;
  logic        same;
  logic [31:0] difference;
  logic        pair_next;

  assign entry      = high ? entry_high : entry_low;
  assign same       = found & (entry[1:0] == cls) & (entry[17:2] == tag);
  assign difference = stamp - entry[53:22];

  // A completion stamped before the open request is stale and leaves the entry alone.
  assign pair_next = lookup & same & ~difference[31];

  always_ff @(posedge clk) begin
    if (reset) begin
      pair      <= 1'b0;
      unmatched <= 1'b0;
    end else begin
      pair      <= pair_next;
      unmatched <= lookup & ~pair_next;
    end
  end

  logic        stage_clk;
  logic [30:0] difference_q;
  logic [3:0]  opcode_q;
  logic [1:0]  cls_q;
  logic [15:0] tag_q;
  logic        direction_q;
  logic [31:0] stamp_q;

  fdt_clk_gate u_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    pair_high    <= high;
    pair_index   <= index;
    difference_q <= difference[30:0];
    opcode_q     <= entry[21:18];
    cls_q        <= cls;
    tag_q        <= tag;
    direction_q  <= direction;
    stamp_q      <= stamp;
  end

  // RECORD
  logic [15:0] latency;

  assign latency   = (|difference_q[30:16]) ? 16'hFFFF : difference_q[15:0];
  assign record    = {stamp_q[22:0], latency, tag_q, opcode_q, direction_q, cls_q, 2'b00};
  assign time_high = stamp_q[31:23];

endmodule
