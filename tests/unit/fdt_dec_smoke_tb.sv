// Unit smoke test of the fdt_dec partition.
// Build it with the kit's INVBUF, AO and SEQ RVT cell models, which model the clock gates and clock muxes.
module fdt_dec_smoke_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD = 888;
  localparam int CHANNELS = 5;

  logic         clk_core = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         div_sync = 1'b0;
  logic         flit_valid = 1'b0;
  logic [511:0] flit_data = '0;
  logic [15:0]  flit_sb = '0;
  logic [3:0]   msg_valid;
  logic [511:0] msg_data;
  logic         half_phase;
  logic         cfg_enable = 1'b1;
  logic [3:0]   cfg_stat_sel = '0;
  logic [31:0]  stat_data;
  logic [3:0]   scan_out;

  fdt_dec dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .div_sync     (div_sync),
    .flit_valid   (flit_valid),
    .flit_data    (flit_data),
    .flit_sb      (flit_sb),
    .msg_valid    (msg_valid),
    .msg_data     (msg_data),
    .half_phase   (half_phase),
    .cfg_enable   (cfg_enable),
    .cfg_stat_sel (cfg_stat_sel),
    .stat_data    (stat_data),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // REFERENCE STATE
  logic [127:0] expected [$];
  int           edges;
  int           strobe_edge;
  int           errors;
  int           in_messages;
  int           out_messages;
  int           skipped;
  int           allow_skip;
  int           flits;
  int           beats;
  int           framing;
  int           others;
  int           reserved_slots;
  int           returned [CHANNELS];
  int           sent [CHANNELS];
  int           half_cycles;
  int           full_half_cycles;
  int           first_out_half;
  int           last_out_half;
  logic         sample_next;
  logic [31:0]  bounds [$];     // carried by empty lanes, judged in a later half-rate cycle
  int           bounds_judged;

  // Message sizes in 32-bit words for each layout code, packed from offset 0 upward.
  function automatic int message_count(input int code);
    case (code)
      1:       return 4;
      2, 6, 7, 9, 12: return 2;
      3, 4, 8: return 3;
      5, 10, 11: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int message_size(input int code, input int index);
    case (code)
      1, 8, 9, 10: return 1;
      2, 11:   return 2;
      3:       return (index == 0) ? 2 : 1;
      4:       return (index == 2) ? 2 : 1;
      5:       return 3;
      6:       return (index == 0) ? 3 : 1;
      7:       return (index == 0) ? 1 : 3;
      12:      return (index == 0) ? 2 : 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [127:0] random_slot();
    logic [127:0] slot;
    for (int w = 0; w < 4; w++) begin
      slot[32*w +: 32] = $urandom;
    end
    return slot;
  endfunction

  // Expected records of one generic slot, in offset order.
  task automatic expect_slot(input int code, input logic [127:0] slot, input logic [31:0] stamp);
    int offset;
    logic [95:0] message;
    offset = 0;
    if (code >= 13) begin
      reserved_slots++;
    end
    for (int m = 0; m < message_count(code); m++) begin
      message = '0;
      for (int w = 0; w < message_size(code, m); w++) begin
        message[32*w +: 32] = slot[32*(offset + w) +: 32];
      end
      offset += message_size(code, m);
      expected.push_back({stamp, message});
      in_messages++;
    end
  endtask

  // DRIVERS
  task automatic drive_beat(input logic first, input logic size, input logic [1:0] number,
                            input logic [1:0] protocol, input logic [511:0] data);
    flit_valid = 1'b1;
    flit_data  = data;
    flit_sb    = {10'h3a5, protocol, number, size, first};
    @(negedge clk_core);
    flit_valid = 1'b0;
    flit_data  = '0;
    flit_sb    = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Sends the first beats of a CXL.cache/mem flit with the given codes of generic slots 1 to 15.
  task automatic send_beats(input logic long_flit, input int codes [16], input int count);
    logic [127:0] header;
    logic [511:0] beat_data [4];
    logic [31:0]  stamp;
    int           generic;
    header = random_slot();
    for (int g = 1; g < 16; g++) begin
      header[4*g-4 +: 4] = 4'(long_flit || g < 4 ? codes[g] : $urandom_range(0, 15));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      header[60 + 8*c +: 8] = (c < 2) ? 8'($urandom_range(0, 7)) : 8'd0;
      returned[c] += int'(header[60 + 8*c +: 8]);
    end
    beat_data[0][127:0] = header;
    for (int b = 0; b < 4; b++) begin
      for (int s = (b == 0) ? 1 : 0; s < 4; s++) begin
        beat_data[b][128*s +: 128] = random_slot();
      end
    end
    stamp = 32'(edges - strobe_edge - 1);
    for (int b = 0; b < count; b++) begin
      for (int s = (b == 0) ? 1 : 0; s < 4; s++) begin
        generic = 4*b + s;
        expect_slot(codes[generic], beat_data[b][128*s +: 128], stamp);
      end
    end
    flits++;
    for (int b = 0; b < count; b++) begin
      beats++;
      drive_beat(b == 0, long_flit, 2'(b), 2'd1, beat_data[b]);
    end
  endtask

  task automatic send_flit(input logic long_flit, input int codes [16]);
    send_beats(long_flit, codes, long_flit ? 4 : 1);
  endtask

  task automatic random_codes(output int codes [16], input int reserved_allowed);
    codes[0] = 0;
    for (int g = 1; g < 16; g++) begin
      codes[g] = $urandom_range(0, reserved_allowed ? 15 : 12);
    end
  endtask

  task automatic read_stat(input int index, output logic [31:0] value);
    cfg_stat_sel = 4'(index);
    @(posedge clk_core);
    @(posedge clk_core);
    @(negedge clk_core);
    value = stat_data;
  endtask

  task automatic check_stat(input int index, input int value);
    logic [31:0] read_value;
    read_stat(index, read_value);
    if (read_value !== 32'(value)) begin
      $error("counter %0d reads %0d, expected %0d", index, read_value, value);
      errors++;
    end
  endtask

  // Waits until no record has left for 40 cycles. Records still expected then were dropped,
  // which is allowed only while allow_skip is set.
  task automatic wait_drained();
    int quiet;
    int last_out;
    quiet = 0;
    while (quiet < 40) begin
      last_out = out_messages;
      @(negedge clk_core);
      quiet = (out_messages == last_out) ? quiet + 1 : 0;
    end
    if (allow_skip != 0) begin
      skipped += expected.size();
      expected.delete();
    end else if (expected.size() != 0) begin
      $error("%0d records never left", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // MONITOR
  always @(posedge clk_core) begin
    edges++;
  end

  // msg_* change on a clk_half edge, which follows every core cycle with half_phase high.
  always @(negedge clk_core) begin
    if (sample_next) begin
      half_cycles++;
      if (msg_valid == 4'hf) begin
        full_half_cycles++;
      end
      if (msg_valid != 4'h0) begin
        if (first_out_half < 0) begin
          first_out_half = half_cycles;
        end
        last_out_half = half_cycles;
      end
      // Lanes are in flit order, so the lowest valid lane holds the oldest message sent.
      for (int l = 0; l < 4; l++) begin
        if (msg_valid[l]) begin
          foreach (bounds[b]) begin
            bounds_judged++;
            if ($signed(msg_data[128*l + 96 +: 32] - bounds[b]) < 0) begin
              $error("lane %0d: message stamped %0d after a bound of %0d", l, msg_data[128*l + 96 +: 32], bounds[b]);
              errors++;
            end
          end
          bounds.delete();
          break;
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (msg_valid[l]) begin
          out_messages++;
          if (msg_data[128*l +: 3] < 3'(CHANNELS)) begin
            sent[msg_data[128*l +: 3]]++;
          end
          while (expected.size() > 0 && expected[0] !== msg_data[128*l +: 128] && allow_skip != 0) begin
            void'(expected.pop_front());
            skipped++;
          end
          if (expected.size() == 0) begin
            $error("lane %0d: record %h not expected", l, msg_data[128*l +: 128]);
            errors++;
          end else if (expected[0] !== msg_data[128*l +: 128]) begin
            $error("lane %0d: record %h, expected %h", l, msg_data[128*l +: 128], expected[0]);
            errors++;
            void'(expected.pop_front());
          end else begin
            void'(expected.pop_front());
          end
        end else if (msg_data[128*l +: 96] !== '0 || $isunknown(msg_data[128*l + 96 +: 32])) begin
          $error("lane %0d without a record carries %h", l, msg_data[128*l +: 128]);
          errors++;
        end else begin
          bounds.push_back(msg_data[128*l + 96 +: 32]);
        end
      end
    end
    sample_next = half_phase;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 20000);
    $error("watchdog expired");
    $fatal(1, "BENCH FAIL");
  end

  // TESTS
  initial begin
    int codes [16];
    logic long_flit;
    logic [31:0] value;
    errors = 0;
    edges = 0;
    in_messages = 0;
    out_messages = 0;
    skipped = 0;
    allow_skip = 0;
    flits = 0;
    beats = 0;
    framing = 0;
    others = 0;
    reserved_slots = 0;
    half_cycles = 0;
    full_half_cycles = 0;
    first_out_half = -1;
    last_out_half = -1;
    sample_next = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      returned[c] = 0;
      sent[c] = 0;
    end

    // Reset with the divider strobe; beats in reset are neither decoded nor counted.
    idle(3);
    div_sync = 1'b1;
    strobe_edge = edges;
    idle(1);
    div_sync = 1'b0;
    drive_beat(1'b1, 1'b0, 2'd0, 2'd1, '1);
    idle(6);
    core_rst_n = 1'b1;
    idle(4);

    // Random flits with gaps, checked in order. A strobe outside reset must not clear the timestamp.
    for (int f = 0; f < 60; f++) begin
      random_codes(codes, (f % 7) == 3);
      long_flit = ($urandom_range(0, 2) == 0);
      while (expected.size() > (long_flit ? 2 : 6)) begin
        idle(1);
      end
      send_flit(long_flit, codes);
      if (f == 30) begin
        div_sync = 1'b1;
        idle(1);
        div_sync = 1'b0;
      end
    end
    wait_drained();
    check_stat(3, 0);
    $display("order: %0d messages in, %0d out", in_messages, out_messages);

    // Rotation: one slot per flit, alternately three and one messages, at full rate.
    half_cycles = 0;
    full_half_cycles = 0;
    first_out_half = -1;
    for (int f = 0; f < 200; f++) begin
      codes = '{default: 0};
      codes[1] = (f % 2 == 0) ? 3 : 10;
      send_flit(1'b0, codes);
    end
    wait_drained();
    check_stat(3, 0);
    check_stat(4, 0);
    $display("rotation: 400 messages over %0d half-rate cycles, %0d with four records",
             last_out_half - first_out_half + 1, full_half_cycles);
    if (last_out_half - first_out_half + 1 > 101) begin
      $error("rotation case below two messages per core cycle");
      errors++;
    end

    // One dense 256-byte flit (15 slots) is absorbed; three in a row overflow the queues.
    codes = '{default: 1};
    codes[0] = 0;
    send_flit(1'b1, codes);
    wait_drained();
    check_stat(3, 0);
    allow_skip = 1;
    for (int f = 0; f < 3; f++) begin
      send_flit(1'b1, codes);
    end
    wait_drained();
    allow_skip = 0;
    read_stat(3, value);
    $display("burst: %0d slots and %0d messages dropped", value, skipped);
    if (value == 0) begin
      $error("burst did not overflow the queues");
      errors++;
    end
    check_stat(4, skipped);
    if (skipped % 4 != 0 || 32'(skipped / 4) != value) begin
      $error("dropped messages %0d do not match %0d dropped slots", skipped, value);
      errors++;
    end

    // Framing errors, another protocol and a disabled port. A first beat inside an open
    // 256-byte flit is not the expected beat, so it is dropped and closes the flit.
    random_codes(codes, 0);
    send_beats(1'b1, codes, 2);
    drive_beat(1'b1, 1'b0, 2'd0, 2'd1, '1);
    framing++;
    drive_beat(1'b0, 1'b1, 2'd2, 2'd1, '1);
    framing++;
    drive_beat(1'b0, 1'b1, 2'd1, 2'd1, '1);
    framing++;
    drive_beat(1'b1, 1'b0, 2'd0, 2'd2, '1);
    others++;
    cfg_enable = 1'b0;
    idle(1);
    drive_beat(1'b1, 1'b0, 2'd0, 2'd1, '1);
    framing++;
    cfg_enable = 1'b1;
    idle(4);
    codes = '{default: 0};
    codes[2] = 2;
    send_flit(1'b0, codes);
    wait_drained();

    // COUNTERS
    check_stat(0, flits);
    check_stat(1, beats);
    check_stat(2, out_messages);
    check_stat(5, reserved_slots);
    check_stat(6, framing);
    check_stat(7, others);
    for (int c = 0; c < CHANNELS; c++) begin
      check_stat(8 + c, int'(32'(signed'(16'(returned[c] - sent[c])))));
    end
    check_stat(13, 0);

    // Reset in traffic, then a beat in the first cycle after release.
    codes = '{default: 1};
    codes[0] = 0;
    fork
      send_flit(1'b1, codes);
      begin
        idle(2);
        core_rst_n = 1'b0;
      end
    join
    idle(4);
    if (msg_valid !== 4'h0) begin
      $error("msg_valid %b in reset", msg_valid);
      errors++;
    end
    expected.delete();
    check_stat(0, 0);
    check_stat(2, 0);
    core_rst_n = 1'b1;
    @(posedge clk_core);
    @(negedge clk_core);
    drive_beat(1'b1, 1'b0, 2'd0, 2'd1, '0);
    codes = '{default: 0};
    codes[1] = 5;
    send_flit(1'b0, codes);
    wait_drained();
    check_stat(0, 1);
    check_stat(1, 1);
    check_stat(6, 0);
    if (bounds_judged == 0) begin
      $error("no bound of an empty lane was judged");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
