`timescale 1ps / 1ps
// Smoke test of the capture path: record order, time records, drops, flush and port rate.
module fdt_capture_smoke_tb;

  // CLOCKS AND RESET
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic div_sync = 1'b0;
  logic core_reset;
  logic clk_half;
  logic clk_qtr;
  logic half_state;
  logic half_phase;
  logic qtr_phase;
  logic [1:0] qtr_count;

  always #444 clk_core = ~clk_core;

  fdt_reset_sync u_reset (
    .clk      (clk_core),
    .rst_n_in (core_rst_n),
    .reset    (core_reset)
  );

  fdt_half_div u_half_div (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .strobe_in       (div_sync),
    .test_mode       (1'b0),
    .clk_half        (clk_half),
    .half_phase      (half_phase),
    .half_state      (half_state),
    .strobe_honoured ()
  );

  fdt_qtr_div u_qtr_div (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .strobe_in  (div_sync),
    .test_mode  (1'b0),
    .clk_qtr    (clk_qtr),
    .qtr_phase  (qtr_phase),
    .count      (qtr_count)
  );

  // DEVICE UNDER TEST
  logic [3:0]   in_valid = '0;
  logic [255:0] in_record = '0;
  logic [35:0]  in_time_high = '0;
  logic         rec_valid;
  logic [511:0] rec_data;
  logic         rec_ready = 1'b0;
  logic [31:0]  count_drop;

  fdt_capture u_dut (
    .clk_core     (clk_core),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .core_reset   (core_reset),
    .scan_en      (1'b0),
    .qtr_count    (qtr_count),
    .half_state   (half_state),
    .in_valid     (in_valid),
    .in_record    (in_record),
    .in_time_high (in_time_high),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .count_drop   (count_drop)
  );

  // REFERENCE
  // Every pair record carries a sequence number in its tag and latency fields, so the
  // received records must be an increasing subsequence of those sent.
  logic [63:0] sent_record [int];
  logic [8:0]  sent_high [int];
  int          sent = 0;
  int          received = 0;
  int          words = 0;
  int          errors = 0;
  int          last_seq = -1;
  logic [8:0]  current_high;
  logic        have_time = 1'b0;
  logic        after_time = 1'b0;     // the last record other than a fill was a time record
  logic [8:0]  stream_high = 9'd0;
  int          qtr_cycles = 0;
  int          valid_cycles = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [63:0] make_record(input int seq);
    logic [63:0] value;
    value        = {$urandom, $urandom};
    value[1:0]   = 2'd0;
    value[40:9]  = seq;
    return value;
  endfunction

  // Inputs change on falling edges, away from the edges that sample them
  task automatic send_cycle(input int count);
    @(negedge clk_core);
    for (int r = 0; r < 4; r++) begin
      in_valid[r] <= r < count;
      if (r < count) begin
        logic [63:0] value;
        value = make_record(sent);
        if ($urandom_range(0, 40) == 0) begin
          stream_high = stream_high + 9'd1;
        end
        sent_record[sent]      = value;
        sent_high[sent]        = stream_high;
        in_record[64*r +: 64]  <= value;
        in_time_high[9*r +: 9] <= stream_high;
        sent++;
      end
    end
  endtask

  task automatic idle(input int cycles);
    @(negedge clk_core);
    in_valid <= '0;
    repeat (cycles - 1) @(negedge clk_core);
  endtask

  // RECORD PORT MONITOR
  always @(posedge clk_qtr) begin
    if (!core_reset) begin
      qtr_cycles++;
      if (rec_valid) begin
        valid_cycles++;
      end
    end
    if (rec_valid && rec_ready && !core_reset) begin
      words++;
      for (int r = 0; r < 8; r++) begin
        logic [63:0] value;
        value = rec_data[64*r +: 64];
        case (value[1:0])
          2'd1: begin
            if (value[31:2] != '0) begin
              fail("time record with bits set below bit 32");
            end
            current_high = value[63:55];
            have_time    = 1'b1;
            after_time   = 1'b1;
          end
          2'd3: begin
            if (value[63:2] != '0) begin
              fail("fill record with bits set");
            end
          end
          2'd0: begin
            int seq;
            seq = int'(value[40:9]);
            received++;
            if (seq <= last_seq) begin
              fail($sformatf("record %0d after %0d", seq, last_seq));
            end else if (seq != last_seq + 1 && !after_time) begin
              fail($sformatf("record %0d follows a drop without a time record", seq));
            end else if (!sent_record.exists(seq) || sent_record[seq] != value) begin
              fail($sformatf("record %0d differs from the one sent", seq));
            end else if (!have_time || current_high != sent_high[seq]) begin
              fail($sformatf("record %0d has upper time bits %0h, sent %0h", seq, current_high, sent_high[seq]));
            end
            last_seq   = seq;
            after_time = 1'b0;
          end
          default: fail("unused record type");
        endcase
      end
    end
  end

  task automatic check_accounts(input string phase);
    if (received + int'(count_drop) != sent) begin
      fail($sformatf("%s: sent %0d, received %0d, dropped %0d", phase, sent, received, count_drop));
    end else begin
      $display("%s: sent %0d, received %0d, dropped %0d, words %0d", phase, sent, received, count_drop, words);
    end
  endtask

  task automatic drain;
    @(negedge clk_core);
    in_valid <= '0;
    @(negedge clk_qtr);
    rec_ready <= 1'b1;
    repeat (2000) @(posedge clk_core);
  endtask

  // SEQUENCE
  int run;
  int burst_words;

  initial begin
    repeat (4) @(posedge clk_core);
    div_sync <= 1'b1;
    @(posedge clk_core);
    div_sync <= 1'b0;
    repeat (8) @(posedge clk_core);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge clk_core);

    // Moderate traffic with ready held high
    @(negedge clk_qtr);
    rec_ready <= 1'b1;
    repeat (1500) begin
      send_cycle($urandom_range(0, 3) == 0 ? 2 : $urandom_range(0, 2));
    end
    drain();
    check_accounts("steady");
    if (count_drop != 0) begin
      fail("records dropped at a rate the packer drains");
    end

    // One word in every clk_qtr cycle with ready held high
    @(negedge clk_qtr);
    rec_ready <= 1'b0;
    repeat (600) send_cycle(2);
    idle(40);
    @(negedge clk_qtr);
    rec_ready <= 1'b1;
    run = 0;
    while (run < 500) begin
      @(posedge clk_qtr);
      if (!rec_valid) begin
        break;
      end
      run++;
    end
    $display("port: %0d words in consecutive clk_qtr cycles", run);
    if (run < 140) begin
      fail("record port does not deliver a word in every clk_qtr cycle");
    end
    drain();
    check_accounts("rate");

    // Random ready
    fork
      begin
        repeat (3000) send_cycle($urandom_range(0, 3));
      end
      begin
        repeat (900) begin
          @(negedge clk_qtr);
          rec_ready <= $urandom_range(0, 2) != 0;
        end
      end
    join
    drain();
    check_accounts("random ready");

    // Full FIFO: words and their records are dropped, then exactly 256 words drain
    @(negedge clk_qtr);
    rec_ready <= 1'b0;
    repeat (4000) send_cycle(2);
    idle(100);
    burst_words = words;
    drain();
    burst_words = words - burst_words;
    $display("full: %0d words drained after the FIFO filled", burst_words);
    if (burst_words != 256) begin
      fail("the FIFO does not hold 256 words");
    end
    check_accounts("full");

    // Full FIFO at a rate the record buffer absorbs, so that only whole words are dropped
    @(negedge clk_qtr);
    rec_ready <= 1'b0;
    repeat (2600) send_cycle(1);
    @(negedge clk_qtr);
    rec_ready <= 1'b1;
    repeat (200) send_cycle(1);
    drain();
    check_accounts("full, words only");

    // Record buffer overflow at four records per cycle
    repeat (40) send_cycle(4);
    drain();
    check_accounts("overflow");

    // Fill flush of a partly filled word
    burst_words = words;
    send_cycle(3);
    idle(60);
    if (words != burst_words + 1) begin
      fail("partly filled word not flushed");
    end
    check_accounts("flush");

    // Core reset in traffic
    fork
      repeat (200) send_cycle(3);
      begin
        repeat (100) @(posedge clk_core);
        core_rst_n <= 1'b0;
      end
    join
    in_valid <= '0;
    repeat (4) @(posedge clk_qtr);
    if (rec_valid !== 1'b0 || count_drop !== 32'd0) begin
      fail("record port or drop count not cleared by core reset");
    end
    core_rst_n <= 1'b1;
    repeat (4) @(posedge clk_core);
    sent      = 0;
    received  = 0;
    last_seq  = -1;
    have_time = 1'b0;
    sent_record.delete();
    sent_high.delete();
    repeat (300) send_cycle($urandom_range(0, 4));
    drain();
    check_accounts("after reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
