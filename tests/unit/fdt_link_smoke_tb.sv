// Short unit test of the link unit's pairing cases.
module fdt_link_smoke_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS
  // The dividers are modelled as at the top: clk_half and clk_qtr rise together every fourth edge.
  logic       clk_core = 1'b0;
  logic       half = 1'b0;
  logic [1:0] count = 2'd0;
  logic       qtr = 1'b0;
  logic       core_reset = 1'b1;

  always #444 clk_core = ~clk_core;

  always_ff @(posedge clk_core) begin
    half  <= ~half;
    count <= count + 2'd1;
    qtr   <= ~count[1];
  end

  // DUT
  logic [3:0]   down_valid = '0;
  logic [511:0] down_data = '0;
  logic [3:0]   up_valid = '0;
  logic [511:0] up_data = '0;
  logic         trig_enable = 1'b1;
  logic [15:0]  trig_thresh = 16'd40;
  logic         trig_clear = 1'b0;
  logic         trig_out;
  logic [31:0]  event_time;
  logic [31:0]  event_count;
  logic [31:0]  count_pairs;
  logic [31:0]  count_unmatched;
  logic [31:0]  count_displaced;
  logic [31:0]  count_lost;
  logic [31:0]  count_rec_drop;
  logic [31:0]  count_other;
  logic         rec_valid;
  logic [511:0] rec_data;

  fdt_link dut (
    .clk_core        (clk_core),
    .clk_half        (half),
    .clk_qtr         (qtr),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .qtr_count       (count),
    .half_state      (half),
    .down_valid      (down_valid),
    .down_data       (down_data),
    .up_valid        (up_valid),
    .up_data         (up_data),
    .trig_enable     (trig_enable),
    .trig_thresh     (trig_thresh),
    .trig_clear      (trig_clear),
    .trig_out        (trig_out),
    .event_time      (event_time),
    .event_count     (event_count),
    .count_pairs     (count_pairs),
    .count_unmatched (count_unmatched),
    .count_displaced (count_displaced),
    .count_lost      (count_lost),
    .count_rec_drop  (count_rec_drop),
    .count_other     (count_other),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (1'b1)
  );

  // STIMULUS
  // One half-rate cycle of messages is staged per direction, then driven for one clk_half period.
  // Lanes without a message carry their direction's bound in the timestamp field, as a
  // partition does.
  logic [3:0]   stage_down_valid = '0;
  logic [511:0] stage_down_data = '0;
  logic [3:0]   stage_up_valid = '0;
  logic [511:0] stage_up_data = '0;
  logic [31:0]  down_bound = 32'd0;
  logic [31:0]  up_bound = 32'd0;
  bit           staged = 1'b0;
  int           errors = 0;

  task automatic message(input bit upstream, input int lane, input bit [2:0] channel,
                         input bit [3:0] opcode, input bit [15:0] tag, input bit [31:0] stamp);
    logic [127:0] record;
    record        = '0;
    record[2:0]   = channel;
    record[6:3]   = opcode;
    record[22:7]  = tag;
    record[127:96] = stamp;
    if (upstream) begin
      stage_up_valid[lane]          = 1'b1;
      stage_up_data[128*lane +: 128] = record;
    end else begin
      stage_down_valid[lane]          = 1'b1;
      stage_down_data[128*lane +: 128] = record;
    end
  endtask

  function automatic logic [511:0] with_bound(input logic [3:0] valid, input logic [511:0] data,
                                              input logic [31:0] bound);
    for (int l = 0; l < 4; l++) begin
      if (!valid[l]) begin
        data[128*l +: 128] = {bound, 96'd0};
      end
    end
    return data;
  endfunction

  always @(posedge half) begin
    down_valid <= staged ? stage_down_valid : 4'b0000;
    up_valid   <= staged ? stage_up_valid : 4'b0000;
    down_data  <= with_bound(staged ? stage_down_valid : 4'b0000, stage_down_data, down_bound);
    up_data    <= with_bound(staged ? stage_up_valid : 4'b0000, stage_up_data, up_bound);
    if (staged) begin
      staged           = 1'b0;
      stage_down_valid = '0;
      stage_down_data  = '0;
      stage_up_valid   = '0;
      stage_up_data    = '0;
    end
  end

  task automatic send();
    staged = 1'b1;
    @(posedge half);
    @(posedge half);
  endtask

  task automatic bounds(input logic [31:0] down, input logic [31:0] up);
    down_bound = down;
    up_bound   = up;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // RECORD MONITOR
  logic [63:0] seen[$];

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_reset && dut.in_valid[p]) begin
        seen.push_back(dut.in_record[64*p +: 64]);
      end
    end
  end

  function automatic logic [63:0] pair_record(bit [1:0] cls, bit upstream, bit [3:0] opcode,
                                              bit [15:0] tag, bit [15:0] latency, bit [31:0] stamp);
    return {stamp[22:0], latency, tag, opcode, upstream, cls, 2'b00};
  endfunction

  logic [63:0] expected[$];

  // Bank of a pair record: location bits 2:0 from its class and tag.
  function automatic int bank_of(logic [63:0] record);
    logic [15:0] tag;
    logic [1:0]  cls;
    tag = record[24:9];
    cls = record[3:2];
    return int'(tag[2:0] ^ {tag[10], cls});
  endfunction

  task automatic expect_count(input string name, input logic [31:0] value, input int wanted);
    if (value !== 32'(wanted)) begin
      $display("FAIL %s is %0d, expected %0d", name, value, wanted);
      errors++;
    end
  endtask

  // CASES
  // Downstream channel 3 is an M2S request and upstream channel 3 an S2M completion (class 0).
  // Upstream channel 0 is a D2H request (class 1), answered by downstream channel 1.
  initial begin
    idle(6);
    core_reset <= 1'b0;
    idle(4);

    // A request, then its completion 50 cycles later: the trigger fires at threshold 40.
    bounds(32'd100, 32'd100);
    idle(4);
    message(0, 0, 3'd3, 4'h5, 16'h0011, 32'd100);
    send();
    bounds(32'd150, 32'd150);
    idle(4);
    message(1, 0, 3'd3, 4'h0, 16'h0011, 32'd150);
    send();
    bounds(32'd200, 32'd200);
    expected.push_back(pair_record(2'd0, 1'b1, 4'h5, 16'h0011, 16'd50, 32'd150));
    idle(12);
    if (trig_out !== 1'b1 || event_time !== 32'd150 || event_count !== 32'd0) begin
      $display("FAIL trigger: trig_out %b time %0d count %0d", trig_out, event_time, event_count);
      errors++;
    end

    // A completion one core cycle behind its request, and one in the same core cycle with an
    // equal timestamp, which is taken after the request.
    trig_clear <= 1'b1;
    @(posedge clk_core);
    trig_clear <= 1'b0;
    message(0, 0, 3'd3, 4'h6, 16'h0222, 32'd200);
    message(1, 2, 3'd3, 4'h0, 16'h0222, 32'd205);
    message(0, 1, 3'd4, 4'h7, 16'h0333, 32'd300);
    message(1, 1, 3'd3, 4'h0, 16'h0333, 32'd300);
    send();
    bounds(32'd400, 32'd400);
    expected.push_back(pair_record(2'd0, 1'b1, 4'h7, 16'h0333, 16'd0, 32'd300));
    expected.push_back(pair_record(2'd0, 1'b1, 4'h6, 16'h0222, 16'd5, 32'd205));
    idle(12);
    if (trig_out !== 1'b0) begin
      $display("FAIL trigger not cleared");
      errors++;
    end

    // A tag reused one core cycle after its completion: no displacement, and the new request
    // pairs with the next completion.
    message(0, 0, 3'd3, 4'h1, 16'h4444, 32'd400);
    send();
    idle(4);
    message(1, 0, 3'd3, 4'h0, 16'h4444, 32'd410);
    message(0, 2, 3'd3, 4'h2, 16'h4444, 32'd411);
    send();
    idle(4);
    message(1, 0, 3'd3, 4'h0, 16'h4444, 32'd430);
    bounds(32'd500, 32'd500);
    send();
    expected.push_back(pair_record(2'd0, 1'b1, 4'h1, 16'h4444, 16'd10, 32'd410));
    expected.push_back(pair_record(2'd0, 1'b1, 4'h2, 16'h4444, 16'd19, 32'd430));
    idle(12);

    // Two requests to one bank in one core cycle (locations 0x009 and 0x011, bank 1), then
    // their completions, also to one bank in one cycle.
    message(0, 0, 3'd3, 4'h3, 16'h0009, 32'd500);
    message(1, 0, 3'd0, 4'h4, 16'h0010, 32'd500);
    send();
    idle(4);
    message(1, 0, 3'd3, 4'h0, 16'h0009, 32'd520);
    message(0, 0, 3'd1, 4'h0, 16'h0010, 32'd521);
    bounds(32'd600, 32'd600);
    send();
    expected.push_back(pair_record(2'd0, 1'b1, 4'h3, 16'h0009, 16'd20, 32'd520));
    expected.push_back(pair_record(2'd1, 1'b0, 4'h4, 16'h0010, 16'd21, 32'd521));
    idle(12);

    // A stale completion, stamped before the open request, is unmatched and leaves the entry.
    // Only a lost lookup leads to it, so the upstream bound here runs ahead of the message.
    bounds(32'd600, 32'd700);
    message(0, 0, 3'd3, 4'h8, 16'h0555, 32'd600);
    send();
    idle(4);
    message(1, 0, 3'd3, 4'h0, 16'h0555, 32'd590);
    send();
    idle(4);
    message(1, 0, 3'd3, 4'h0, 16'h0555, 32'd620);
    send();
    bounds(32'd1000, 32'd1000);
    expected.push_back(pair_record(2'd0, 1'b1, 4'h8, 16'h0555, 16'd20, 32'd620));
    idle(12);

    // A saturated latency fires the trigger again, and a data header is only counted.
    message(0, 0, 3'd3, 4'h9, 16'h0666, 32'd1000);
    message(0, 1, 3'd2, 4'h0, 16'h0666, 32'd1000);
    send();
    idle(4);
    bounds(32'd71000, 32'd71000);
    message(1, 0, 3'd3, 4'h0, 16'h0666, 32'd71000);
    send();
    bounds(32'd71100, 32'd71100);
    expected.push_back(pair_record(2'd0, 1'b1, 4'h9, 16'h0666, 16'hFFFF, 32'd71000));
    idle(12);
    if (trig_out !== 1'b1 || event_time !== 32'd71000 || event_count !== 32'd8) begin
      $display("FAIL second trigger: trig_out %b time %0d count %0d", trig_out, event_time, event_count);
      errors++;
    end

    // The threshold itself: a latency of 39 leaves the trigger low, one of 40 raises it.
    trig_clear <= 1'b1;
    @(posedge clk_core);
    trig_clear <= 1'b0;
    bounds(32'd80000, 32'd80000);
    message(0, 0, 3'd3, 4'hA, 16'h0777, 32'd80000);
    message(0, 1, 3'd3, 4'hB, 16'h0778, 32'd80001);
    send();
    idle(4);
    bounds(32'd80039, 32'd80039);
    message(1, 0, 3'd3, 4'h0, 16'h0777, 32'd80039);
    send();
    bounds(32'd80041, 32'd80041);
    idle(12);
    if (trig_out !== 1'b0) begin
      $display("FAIL trigger raised by a latency below the threshold");
      errors++;
    end
    message(1, 0, 3'd3, 4'h0, 16'h0778, 32'd80041);
    send();
    bounds(32'd80100, 32'd80100);
    expected.push_back(pair_record(2'd0, 1'b1, 4'hA, 16'h0777, 16'd39, 32'd80039));
    expected.push_back(pair_record(2'd0, 1'b1, 4'hB, 16'h0778, 16'd40, 32'd80041));
    idle(12);

    // A reused tag's request finds its location open and waits in its hold list while the
    // upstream bound is older than it, longer than the hold list's delay, so the previous
    // completion, held back in its partition, pairs first.
    trig_thresh <= 16'hFFFF;
    bounds(32'd80200, 32'd80200);
    message(0, 0, 3'd3, 4'hC, 16'h0888, 32'd80200);
    send();
    bounds(32'd80230, 32'd80224);
    idle(8);
    message(0, 0, 3'd3, 4'hD, 16'h0888, 32'd80226);
    send();
    idle(30);
    if (count_pairs !== 32'd11 || count_displaced !== 32'd0) begin
      $display("FAIL reused tag's request taken ahead of the upstream bound");
      errors++;
    end
    message(1, 0, 3'd3, 4'h0, 16'h0888, 32'd80225);
    send();
    bounds(32'd80300, 32'd80300);
    idle(8);
    message(1, 0, 3'd3, 4'h0, 16'h0888, 32'd80300);
    send();
    bounds(32'd80400, 32'd80400);
    expected.push_back(pair_record(2'd0, 1'b1, 4'hC, 16'h0888, 16'd25, 32'd80225));
    expected.push_back(pair_record(2'd0, 1'b1, 4'hD, 16'h0888, 16'd74, 32'd80300));
    idle(12);

    // A completion that reaches the link before its request keeps its hold list entry and
    // pairs at its retry once the downstream bound has passed it.
    bounds(32'd80500, 32'd80520);
    idle(4);
    message(1, 0, 3'd3, 4'h0, 16'h0999, 32'd80510);
    send();
    idle(8);
    message(0, 0, 3'd3, 4'hE, 16'h0999, 32'd80501);
    bounds(32'd80600, 32'd80600);
    send();
    expected.push_back(pair_record(2'd0, 1'b1, 4'hE, 16'h0999, 16'd9, 32'd80510));
    idle(40);

    // CHECKS
    // Records of one bank keep their order, and those of different banks may interleave.
    if (seen.size() != expected.size()) begin
      $display("FAIL %0d records seen, %0d expected", seen.size(), expected.size());
      errors++;
    end
    for (int b = 0; b < 8; b++) begin
      logic [63:0] seen_bank[$];
      logic [63:0] expected_bank[$];
      seen_bank.delete();
      expected_bank.delete();
      foreach (seen[i])
        if (bank_of(seen[i]) == b)
          seen_bank.push_back(seen[i]);
      foreach (expected[i])
        if (bank_of(expected[i]) == b)
          expected_bank.push_back(expected[i]);
      if (seen_bank.size() != expected_bank.size()) begin
        $display("FAIL bank %0d: %0d records seen, %0d expected", b, seen_bank.size(),
                 expected_bank.size());
        errors++;
      end
      for (int i = 0; i < seen_bank.size() && i < expected_bank.size(); i++) begin
        if (seen_bank[i] !== expected_bank[i]) begin
          $display("FAIL bank %0d record %0d is %h, expected %h", b, i, seen_bank[i],
                   expected_bank[i]);
          errors++;
        end
      end
    end
    expect_count("pairs", count_pairs, expected.size());
    expect_count("unmatched", count_unmatched, 1);
    expect_count("displaced", count_displaced, 0);
    expect_count("lost", count_lost, 0);
    expect_count("other", count_other, 1);
    if (trig_out !== 1'b1 || event_time !== 32'd80041 || event_count !== 32'd10) begin
      $display("FAIL third trigger: trig_out %b time %0d count %0d", trig_out, event_time, event_count);
      errors++;
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
