module fdt_dec_tb;

  import fdt_ref_model_pkg::*;
  import fdt_tb_traffic_pkg::*;

  localparam int     STAT_SELECTS = 16;
  localparam longint NEVER        = 64'h3fff_ffff_ffff_ffff;
  localparam int     IDLE_EDGES   = 10;   // edges without a beat before a partition counts as empty

  // CLOCK, RESET AND PORTS
  real          core_period;
  logic         clk_core = 0;
  logic         core_rst_n = 0;
  logic         div_sync = 0;
  logic         flit_valid = 0;
  logic [511:0] flit_data = '0;
  logic [15:0]  flit_sb = '0;
  logic [3:0]   msg_valid;
  logic [511:0] msg_data;
  logic         half_phase;
  logic         cfg_enable = 1;
  logic [3:0]   cfg_stat_sel = '0;
  logic [31:0]  stat_data;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [3:0]   scan_in = '0;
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    core_period = 0.8888;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // RUN STATE
  string  test_name = "";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;

  fdt_partition_model model;
  fdt_partition_model early;         // compactor one cycle sooner, for the drop bound
  beat_t              beats [$];
  bit                 enable_request = 1;
  bit                 reset_request = 1;
  int                 strobe_length = 0;
  longint             reset_assert_edge = 0;
  longint             reset_release_edge = NEVER;
  longint             strobe_edge [$];

  // scoreboard
  typedef struct {
    bit [127:0] record;
    longint     arrive;
    int         index;           // place among the messages compacted in its cycle
    bit         maybe_dropped;   // dropped by one of the two models
  } expected_t;

  expected_t expected [$];
  longint    last_arrive = -1;
  int        arrive_index = 0;
  bit        allow_drops = 0;
  int        skipped_messages = 0;
  int        received = 0;
  bit        offset_known = 0;
  longint    output_offset = 0;
  bit        phase_previous = 0;
  bit [3:0]  valid_previous = '0;
  bit [511:0] data_previous = '0;
  longint    first_output = -1;
  longint    last_output = -1;

  // bounds carried by lanes without a record, each held to the messages sent after it
  typedef struct {
    longint      at;
    int          lane;
    int unsigned value;
  } bound_t;

  bound_t    bounds [$];
  longint    last_beat_edge = -100;
  bit        exact_bound = 0;          // judge the bound of a partition that holds nothing
  int        bounds_judged = 0;
  int        empty_bounds_judged = 0;
  bit        lag_known [2] = '{0, 0};
  int        bound_lag [2];            // by lane pair, edges behind the next beat's timestamp
  bit        tracing = 0;
  bound_t    trace [$];                // every bound while tracing
  longint    disable_edge = NEVER;     // first edge that registers cfg_enable 0

  // WATCHDOG
  initial begin
    #60000.0;
    $display("BENCH ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors == 100) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // TIME AND PHASE, as edge numbers of clk_core
  // ---------------------------------------------------------------------------
  // The core reset holds from its assertion to one edge after release, so beats are taken
  // from the second edge after the release edge on.
  function automatic bit beat_in_reset(longint at);
    return at >= reset_assert_edge && at < reset_release_edge + 2;
  endfunction

  function automatic bit strobe_honoured(longint at);
    return at >= reset_assert_edge && at <= reset_release_edge;
  endfunction

  // Latest honoured strobe whose loads have acted by edge k.
  function automatic longint strobe_for(longint k);
    for (int i = strobe_edge.size() - 1; i >= 0; i--)
      if (strobe_edge[i] + 1 <= k)
        return strobe_edge[i];
    return -1;
  endfunction

  function automatic int unsigned timestamp(longint at);
    return int'(at - strobe_for(at) - 1);
  endfunction

  function automatic bit half_expected(longint at);
    return ((at - strobe_for(at) - 1) % 2) == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // DRIVER: inputs change on the falling edge
  // ---------------------------------------------------------------------------
  always @(negedge clk_core) begin : driver
    longint now;
    beat_t  b;
    now = cycle + 1;

    if (reset_request && core_rst_n) begin
      core_rst_n         = 0;
      reset_assert_edge  = now;
      reset_release_edge = NEVER;
      model.reset();
      early.reset();
      expected.delete();
      bounds.delete();
      last_arrive = -1;
    end else if (!reset_request && !core_rst_n) begin
      core_rst_n         = 1;
      reset_release_edge = now;
    end

    if (strobe_length > 0) begin
      div_sync = 1;
      strobe_length--;
      if (strobe_honoured(now))
        strobe_edge.push_back(now);
    end else begin
      div_sync = 0;
    end

    if (cfg_enable && !enable_request)
      disable_edge = now;
    cfg_enable = enable_request;
    if (beats.size() > 0) begin
      b = beats.pop_front();
    end else begin
      b.valid = 0;
      b.data  = {16{$urandom}};
      b.sb    = 16'($urandom);
    end
    flit_valid = b.valid;
    flit_data  = b.data;
    flit_sb    = b.sb;
    if (b.valid)
      last_beat_edge = now;
    if (!beat_in_reset(now)) begin
      if (b.valid) begin
        take_beat(now, b);
      end else begin
        model.idle(now, enable_request);
        early.idle(now, enable_request);
      end
    end
  end

  function automatic void take_beat(longint now, beat_t b);
    message_t out [$];
    message_t sooner [$];
    model.beat(now, timestamp(now), enable_request, b.data, b.sb, out);
    early.beat(now, timestamp(now), enable_request, b.data, b.sb, sooner);
    foreach (out[i]) begin
      expected_t e;
      bit        early_drop;
      early_drop = sooner[i].dropped;
      if ((out[i].dropped || early_drop) && !allow_drops)
        fail($sformatf("model drops a slot in a run without drops (message %0d)", out[i].id));
      e.record        = {out[i].ts, out[i].bits};
      e.maybe_dropped = out[i].dropped || early_drop;
      e.arrive        = out[i].dropped ? -1 : out[i].arrive;
      if (!out[i].dropped) begin
        if (out[i].arrive == last_arrive) begin
          arrive_index++;
        end else begin
          arrive_index = 0;
          last_arrive  = out[i].arrive;
        end
      end
      e.index = arrive_index;
      expected.push_back(e);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // MONITOR: every lane of every half-rate cycle against the model
  // ---------------------------------------------------------------------------
  always @(negedge clk_core) begin : monitor
    longint edge_number;
    bit     output_edge;
    #(core_period / 8.0);
    edge_number = cycle;
    output_edge = phase_previous;
    phase_previous = half_phase;

    // Nothing is judged before the first honoured strobe has set the dividers' phase.
    if (strobe_for(edge_number) >= 0) begin
      if (half_phase !== half_expected(edge_number))
        fail($sformatf("half_phase %b, expected %b", half_phase, half_expected(edge_number)));
      if (!output_edge && (msg_valid !== valid_previous || msg_data !== data_previous))
        fail("msg_* changed away from a rising clk_half edge");

      // The driver clears the scoreboard at the falling edge before the reset, and records
      // already past the input may still leave in the first edges of it.
      if (edge_number >= reset_assert_edge - 1 && edge_number < reset_assert_edge + 3) begin
      end else if (edge_number >= reset_assert_edge && edge_number <= reset_release_edge + 2) begin
        if (msg_valid !== 4'h0)
          fail($sformatf("msg_valid %b in core reset", msg_valid));
        for (int l = 0; l < 4; l++)
          if (msg_data[128 * l +: 96] !== '0)
            fail($sformatf("lane %0d carries %h in core reset", l, msg_data[128 * l +: 128]));
      end else if (output_edge) begin
        for (int l = 0; l < 4; l++)
          judge_lane(l, msg_valid[l], msg_data[128 * l +: 128], edge_number);
        judge_empty(edge_number);
      end
    end
    valid_previous = msg_valid;
    data_previous  = msg_data;
  end

  function automatic void judge_lane(int l, logic valid, logic [127:0] record, longint at);
    expected_t e;
    longint    offset;
    if (valid !== 1'b1) begin
      bound_t b;
      if (valid !== 1'b0)
        fail($sformatf("msg_valid[%0d] is %b", l, valid));
      if (record[95:0] !== '0)
        fail($sformatf("lane %0d without a record carries %h", l, record));
      b.at    = at;
      b.lane  = l;
      b.value = record[127:96];
      bounds.push_back(b);
      if (tracing)
        trace.push_back(b);
      return;
    end
    judge_bounds(record[127:96], at);
    while (allow_drops && expected.size() > 0 && expected[0].maybe_dropped &&
           expected[0].record !== record) begin
      void'(expected.pop_front());
      skipped_messages++;
    end
    if (expected.size() == 0) begin
      fail($sformatf("lane %0d: record %h not expected", l, record));
      return;
    end
    e = expected.pop_front();
    received++;
    if (first_output < 0)
      first_output = at;
    last_output = at;
    if (e.record !== record) begin
      fail($sformatf("lane %0d: record %h, expected %h", l, record, e.record));
      return;
    end
    if (e.maybe_dropped)
      return;

    // lanes 0 and 1 hold the earlier core cycle, and each pair is in compaction order
    offset = at - e.arrive + l / 2;
    if (!offset_known) begin
      offset_known  = 1;
      output_offset = offset;
      $display("note: records leave %0d core edges after compaction", offset);
    end
    if (offset != output_offset)
      fail($sformatf("lane %0d: record compacted at %0d left at %0d, %0d edges later than expected",
                     l, e.arrive, at, offset - output_offset));
    if (l % 2 != e.index)
      fail($sformatf("lane %0d holds message %0d of its compaction cycle", l, e.index));
  endfunction

  // Messages leave in flit order, so a bound need only be held to the first message sent
  // in a later half-rate cycle.
  function automatic void judge_bounds(int unsigned ts, longint at);
    while (bounds.size() > 0 && bounds[0].at < at) begin
      bound_t b;
      b = bounds.pop_front();
      bounds_judged++;
      if ($signed(ts - b.value) < 0)
        bound_failure($sformatf("bound: lane %0d at edge %0d carries %0d, younger than a message stamped %0d at edge %0d",
                                b.lane, b.at, b.value, ts, at));
    end
  endfunction

  // With nothing held, a lane carries the timestamp that the next beat would get at a
  // fixed point of the partition's pipeline: the timestamp of a beat registered on the
  // lane's own edge less a lag that stays the same for each lane pair. The lag must be
  // shorter than a message's way from the input register to that lane, so that the bound is
  // never older than the oldest message still to come. The check waits IDLE_EDGES after
  // any beat, because the partition may count a beat as held until it is decoded.
  function automatic void judge_empty(longint at);
    if (!exact_bound || !offset_known || expected.size() > 0 || last_beat_edge >= at - IDLE_EDGES)
      return;
    foreach (bounds[i])
      if (bounds[i].at == at) begin
        int pair;
        int lag;
        int way;
        pair = bounds[i].lane / 2;
        lag  = int'(timestamp(at) - bounds[i].value);
        way  = int'(COMPACT_STAGE + output_offset) - pair;
        empty_bounds_judged++;
        if (!lag_known[pair]) begin
          lag_known[pair] = 1;
          bound_lag[pair] = lag;
          $display("note: with nothing held, lanes %0d and %0d carry the next beat's timestamp less %0d",
                   2 * pair, 2 * pair + 1, lag);
          if (lag < 0 || lag >= way)
            bound_failure($sformatf("bound: lane %0d at edge %0d carries %0d with nothing held, %0d behind the next beat's timestamp, where a message takes %0d edges to the lane",
                                    bounds[i].lane, at, bounds[i].value, lag, way));
        end else if (lag != bound_lag[pair]) begin
          bound_failure($sformatf("bound: lane %0d at edge %0d carries %0d with nothing held, %0d behind the next beat's timestamp, before %0d",
                                  bounds[i].lane, at, bounds[i].value, lag, bound_lag[pair]));
        end
      end
  endfunction

  // Bound failures after the tenth are counted and reported once at the end, so that the
  // run goes on and other errors still show.
  int bound_failures = 0;

  function automatic void bound_failure(string message);
    bound_failures++;
    if (bound_failures <= 10)
      fail(message);
  endfunction

  // ---------------------------------------------------------------------------
  // STATISTICS
  // ---------------------------------------------------------------------------
  // The select is registered, then the counter, so stat_data shows it two edges later.
  task automatic read_stat(int n, output bit [31:0] value);
    @(negedge clk_core);
    cfg_stat_sel = 4'(n);
    @(posedge clk_core);
    @(posedge clk_core);
    @(negedge clk_core);
    value = stat_data;
    cfg_stat_sel = 4'($urandom);
  endtask

  task automatic check_stats(string when);
    bit [31:0] value;
    for (int n = 0; n < STAT_SELECTS; n++) begin
      read_stat(n, value);
      if (value !== model.counter(n))
        fail($sformatf("%s: counter %0d reads %0d (%08h), expected %0d (%08h)", when, n, value,
                       value, model.counter(n), model.counter(n)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // TRAFFIC
  // ---------------------------------------------------------------------------
  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // Every beat driven and every record out.
  task automatic settle();
    int quiet;
    int progress;
    while (beats.size() > 0)
      @(posedge clk_core);
    quiet = 0;
    while (quiet < 40) begin
      progress = received + skipped_messages;
      @(posedge clk_core);
      quiet = (expected.size() == 0 || received + skipped_messages == progress) ? quiet + 1 : 0;
    end
    if (expected.size() > 0) begin
      if (allow_drops) begin
        foreach (expected[i])
          if (!expected[i].maybe_dropped)
            fail("a record that neither model drops never left");
        skipped_messages += expected.size();
      end else begin
        fail($sformatf("%0d records never left", expected.size()));
      end
      expected.delete();
    end
  endtask

  function automatic bit [95:0] random_message(int size);
    return make_message($urandom % 8, $urandom % 16, $urandom % 65536, size);
  endfunction

  // A flit of random layouts (codes up to highest) and random credits.
  function automatic flit_builder random_flit(bit wide, int highest = 12);
    flit_builder f;
    f = new(wide);
    f.set_credits($urandom % 256, $urandom % 256, $urandom % 256, $urandom % 256, $urandom % 256);
    for (int g = 1; g <= f.generic_slots(); g++) begin
      int code;
      code = $urandom_range(0, highest);
      if (layout_reserved(code)) begin
        f.set_reserved(g, code);
      end else begin
        bit [95:0] messages [$];
        for (int i = 0; i < layout_count(code); i++) begin
          int offset;
          int size;
          layout_message(code, i, offset, size);
          messages.push_back(random_message(size));
        end
        f.set_slot(g, code, messages);
      end
    end
    return f;
  endfunction

  function automatic void queue_flit(flit_builder f, int gap = 0);
    for (int b = 0; b < f.beats(); b++)
      beats.push_back(f.make_beat(b));
    for (int i = 0; i < gap; i++) begin
      beat_t idle;
      idle.valid = 0;
      idle.data  = {16{$urandom}};
      idle.sb    = 16'($urandom);
      beats.push_back(idle);
    end
  endfunction

  // Dense slots of data headers, four 32-bit messages each.
  function automatic flit_builder dense_flit(bit wide, int slots);
    flit_builder f;
    f = new(wide);
    for (int g = 1; g <= slots; g++) begin
      bit [95:0] messages [$];
      for (int m = 0; m < 4; m++)
        messages.push_back(make_message(2, $urandom % 16, $urandom % 65536, 32));
      f.set_slot(g, 1, messages);
    end
    return f;
  endfunction

  // Slots queued in the fullest lane when a beat driven now is written.
  function automatic int queue_level();
    int level;
    level = 0;
    for (int l = 0; l < LANES; l++)
      if (model.occupancy(l, cycle + 1 + QUEUE_WRITE_STAGE) > level)
        level = model.occupancy(l, cycle + 1 + QUEUE_WRITE_STAGE);
    return level;
  endfunction

  // Random flits as fast as the lane queues allow without a drop.
  task automatic paced_traffic(int flits, int highest = 12, int wide_percent = 40);
    for (int i = 0; i < flits; i++) begin
      flit_builder f;
      f = random_flit(($urandom % 100) < wide_percent, highest);
      while (beats.size() > 0 || queue_level() > LANE_QUEUE_DEPTH - 5)
        @(posedge clk_core);
      queue_flit(f, ($urandom % 8 == 0) ? $urandom_range(1, 3) : 0);
    end
  endtask

  task automatic startup();
    wait_core(6);
    strobe_length = 1;
    wait_core(6);
    reset_request = 0;
    wait_core(4);
  endtask

  task automatic core_reset(int hold, int strobe_at = -1);
    @(negedge clk_core);
    reset_request = 1;
    if (strobe_at >= 0) begin
      wait_core(strobe_at);
      strobe_length = 1;
      wait_core(hold - strobe_at);
    end else begin
      wait_core(hold);
    end
    reset_request = 0;
  endtask

  // ---------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------
  `include "fdt_dec_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new(0);
    early = new(0, COMPACT_STAGE - 1);
    $display("test %s seed %0d clk_core period %0.4f ns", test_name, seed, core_period);

    case (test_name)
      "workload":  test_workload();
      "layouts":   test_layouts();
      "bursts":    test_bursts();
      "framing":   test_framing();
      "resets":    test_resets();
      "stats":     test_stats();
      "bound":     test_bound();
      "open_flit": test_open_flit();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    if (bound_failures > 10)
      fail($sformatf("bound: %0d failures in all", bound_failures));
    $display("note: %0d records checked, %0d skipped as dropped", received, skipped_messages);
    $display("FIGURE cycles %0d", cycle);
    if (received == 0)
      fail("no record was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
