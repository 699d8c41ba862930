// Tag compare and latency of the completion read from one bank.
module fdt_tracker_compare (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // T2
  input  logic        lookup,
  input  logic        last_try,         // no hold entry waits on the outcome
  input  logic        unplaced,         // read without a hold entry
  input  logic [6:0]  index,
  input  logic [63:0] entry,
  input  logic        found,            // valid bit of the location
  input  logic [1:0]  cls,
  input  logic [15:0] tag,
  input  logic [31:0] stamp,
  input  logic        direction,
  input  logic [15:0] threshold,        // trigger threshold

  output logic        settled,          // paired, or older than the open request of its identity

  // T3
  output logic        pair,
  output logic        close,            // copy of pair for the valid bits
  output logic        unmatched,
  output logic        lost,             // read without a hold entry and no request of its identity
  output logic [6:0]  pair_index,
  output logic        reached,          // latency at or above the threshold
  output logic [31:0] pair_stamp,       // completion timestamp
  output logic [39:0] pair_fields       // saturation, request time 15:0, tag, opcode, direction, class
);

  // COMPARE
  // Entry word: class 1:0, tag 17:2, opcode 21:18, request timestamp 53:22, request index 63:54.
  logic [31:0] request_stamp;
  logic        same;
  logic        stale;
  logic        pair_next;

  assign request_stamp = entry[53:22];
  assign same          = found & (entry[1:0] == cls) & (entry[17:2] == tag);

  // Timestamps wrap, so the completion is older when the difference is negative. Only the
  // borrow into bit 31 is needed, which keeps the full subtraction off the SRAM read path.
  assign stale     = stamp[31] ^ request_stamp[31] ^ (stamp[30:0] < request_stamp[30:0]);
  assign pair_next = lookup & same & ~stale;
  assign settled   = same;

  // THRESHOLD
  // The latency reaches the threshold when the completion time less the threshold and the
  // request time is not negative. The three terms are first reduced to two by a carry-save
  // step, so that the threshold, which settles early, adds no carry chain ahead of the same
  // borrow test as the order test above.
  logic [31:0] term_threshold;
  logic [31:0] term_request;
  logic [31:0] partial_sum;
  logic [30:0] partial_carry;
  logic [31:0] carry_word;
  logic        reached_next;

  assign term_threshold = ~{16'd0, threshold};
  assign term_request   = ~request_stamp;
  assign partial_sum    = stamp ^ term_threshold ^ term_request;
  assign partial_carry  = (stamp[30:0] & term_threshold[30:0]) | (stamp[30:0] & term_request[30:0]) |
                          (term_threshold[30:0] & term_request[30:0]);

  // Both two's complement ones are folded in: one fills bit 0 of the shifted carries, the
  // other turns the sum into a difference against the inverted carry word.
  assign carry_word   = ~{partial_carry, 1'b1};
  assign reached_next = ~(partial_sum[31] ^ carry_word[31] ^ (partial_sum[30:0] < carry_word[30:0]));

  // SATURATION
  // The latency is saturated when the difference reaches 2^16: the upper halves differ by more
  // than the borrow out of the lower half. The upper half of the completion is checked against
  // the request's plus one by a sum-is-zero test, which needs no carry chain.
  logic        low_borrow;
  logic        high_same;
  logic [15:0] high_sum_a;
  logic [15:0] high_sum_b;
  logic [15:0] high_zero;
  logic        high_next;
  logic        saturated;

  assign low_borrow = stamp[15:0] < request_stamp[15:0];
  assign high_same  = stamp[31:16] == request_stamp[31:16];
  assign high_sum_a = stamp[31:16];
  assign high_sum_b = ~request_stamp[31:16];

  always_comb begin
    high_zero[0] = ~(high_sum_a[0] ^ high_sum_b[0]);
    for (int i = 1; i < 16; i++) begin
      high_zero[i] = (high_sum_a[i] ^ high_sum_b[i]) == (high_sum_a[i-1] | high_sum_b[i-1]);
    end
  end

  assign high_next = &high_zero;
  assign saturated = low_borrow ? ~high_next : ~high_same;

  // T3 REGISTERS
  // The valid bits take their own copy of the pair flag, which stays beside them while the
  // pair flag itself runs to the trigger and the counters. The copy is held inverted, since
  // synthesis merges equal registers.
  logic close_inverted;
  logic lookup_q;
  logic same_q;
  logic last_try_q;
  logic unplaced_q;

  assign close = ~close_inverted;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair           <= 1'b0;
      close_inverted <= 1'b1;
      lookup_q       <= 1'b0;
    end else begin
      pair           <= pair_next;
      close_inverted <= ~pair_next;
      lookup_q       <= lookup;
    end
  end

  // The unmatched flag is formed after the registers, which keeps the stale compare off
  // its SRAM read path.
  always_ff @(posedge clk) begin
    same_q     <= same;
    last_try_q <= last_try;
    unplaced_q <= unplaced;
  end

  // A completion read without a hold entry may come before its own request, so when it
  // finds no request of its identity it is counted as lost and not as unmatched.
  assign unmatched = lookup_q & ~pair & ((last_try_q & ~unplaced_q) | same_q);
  assign lost      = lookup_q & ~pair & ~same_q & unplaced_q;

  logic        stage_clk;
  logic        saturated_q;
  logic [15:0] request_low_q;
  logic [3:0]  opcode_q;
  logic [1:0]  cls_q;
  logic [15:0] tag_q;
  logic        direction_q;

  fdt_clk_gate u_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    pair_index    <= index;
    reached       <= reached_next;
    saturated_q   <= saturated;
    request_low_q <= request_stamp[15:0];
    opcode_q      <= entry[21:18];
    cls_q         <= cls;
    tag_q         <= tag;
    direction_q   <= direction;
    pair_stamp    <= stamp;
  end

  // Only the saturation flags are formed on the SRAM read path. The 16-bit difference is taken
  // as each record leaves for the record buffer.
  assign pair_fields = {saturated_q, request_low_q, tag_q, opcode_q, direction_q, cls_q};

endmodule
