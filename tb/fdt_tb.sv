module fdt_tb;

  import fdt_ref_model_pkg::*;
  import fdt_tb_traffic_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CTRL        = 12'h004;
  localparam bit [11:0] ADDR_THRESH      = 12'h008;   // link j at +4j
  localparam bit [11:0] ADDR_TRIG_CLEAR  = 12'h010;
  localparam bit [11:0] ADDR_STATUS      = 12'h014;
  localparam bit [11:0] ADDR_EVENT_TIME  = 12'h020;   // link j at +8j
  localparam bit [11:0] ADDR_EVENT_COUNT = 12'h024;   // link j at +8j
  localparam bit [11:0] ADDR_PAIRS       = 12'h040;   // link j at +4j, and so on
  localparam bit [11:0] ADDR_UNMATCHED   = 12'h048;
  localparam bit [11:0] ADDR_DISPLACED   = 12'h050;
  localparam bit [11:0] ADDR_LOST        = 12'h058;
  localparam bit [11:0] ADDR_REC_DROP    = 12'h060;
  localparam bit [11:0] ADDR_UNPAIRED    = 12'h068;
  localparam bit [11:0] ADDR_DEC         = 12'h100;   // partition k counter n at +0x40k+4n

  localparam bit [31:0] ID_VALUE     = 32'h0FD7_0100;
  localparam bit [31:0] CTRL_RESET   = 32'h0000_000F;
  localparam bit [31:0] THRESH_RESET = 32'h0000_FFFF;

  localparam int     TRIGGER_LIMIT = 20;
  localparam int     TRIGGER_AFTER_ISSUE = 11;   // trig_out rises this long after its pair issues
  localparam int     CONFIG_CYCLES = 8;
  localparam int     RECORD_WINDOW = 8;    // issue cycles within which banks may swap
  localparam int     APB_TIMEOUT   = 200;
  localparam longint NEVER         = 64'h3fff_ffff_ffff_ffff;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // CLOCKS, RESETS AND PORTS
  real          core_period;
  logic         clk_core = 0;
  logic         pclk = 0;
  logic         core_rst_n = 0;
  logic         presetn = 0;
  logic         div_sync = 0;

  logic         flit_valid [4];
  logic [511:0] flit_data  [4];
  logic [15:0]  flit_sb    [4];

  logic         rec0_valid;
  logic         rec1_valid;
  logic [511:0] rec0_data;
  logic [511:0] rec1_data;
  logic         rec_ready [2];
  logic [1:0]   trig_out;
  logic         qtr_phase;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Constant nets, so that no run can leave the functional mode
  wire          test_mode = 1'b0;
  wire          scan_en = 1'b0;
  logic [22:0]  scan_in = '0;
  logic [22:0]  scan_out;

  fdt_top dut (
    .clk_core    (clk_core),
    .div_sync    (div_sync),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .flit0_valid (flit_valid[0]),
    .flit0_data  (flit_data[0]),
    .flit0_sb    (flit_sb[0]),
    .flit1_valid (flit_valid[1]),
    .flit1_data  (flit_data[1]),
    .flit1_sb    (flit_sb[1]),
    .flit2_valid (flit_valid[2]),
    .flit2_data  (flit_data[2]),
    .flit2_sb    (flit_sb[2]),
    .flit3_valid (flit_valid[3]),
    .flit3_data  (flit_data[3]),
    .flit3_sb    (flit_sb[3]),
    .rec0_valid  (rec0_valid),
    .rec0_data   (rec0_data),
    .rec0_ready  (rec_ready[0]),
    .rec1_valid  (rec1_valid),
    .rec1_data   (rec1_data),
    .rec1_ready  (rec_ready[1]),
    .trig_out    (trig_out),
    .qtr_phase   (qtr_phase),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string  test_name = "";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  bit     checking = 0;

  fdt_partition_model partition [4];
  fdt_partition_model shadow [4];       // compactor one cycle after the queue write
  fdt_link_model      link [2];
  paired_source       pairs [2];
  beat_source         source [4];
  beat_t              port_queue [4][$];
  longint             last_beat_cycle = 0;

  // core reset and strobe, as edge numbers of clk_core
  bit     core_reset_request = 1;
  int     strobe_length = 0;
  longint reset_assert_edge = 0;
  longint reset_release_edge = NEVER;
  longint flush_edge = -1;
  longint strobe_edge [$];

  // configuration held by APB and in effect in the core family
  bit [31:0] apb_ctrl = CTRL_RESET;
  bit [31:0] apb_thresh [2] = '{THRESH_RESET, THRESH_RESET};
  bit [31:0] core_ctrl = CTRL_RESET;
  int        config_writes = 0;
  int        writes_since_release = 0;

  // record ports
  int        ready_mode [2] = '{READY_HIGH, READY_HIGH};
  int        ready_percent [2] = '{100, 100};
  bit        record_seen [2] = '{0, 0};
  bit        last_valid [2] = '{0, 0};
  bit [511:0] last_data [2] = '{'0, '0};
  longint    last_transfer_cycle = 0;
  bit        backlog_check [2] = '{0, 0};

  // scoreboard
  typedef struct {
    bit     is_time;
    longint made;
  } stream_t;

  // Expected pairs by bank, each bank's in the order the model makes them.
  class link_book;
    pair_t   by_bank [BANKS][$];
    pair_t   passed [$];            // overtaken by a later pair of their bank
    int      pending = 0;
    stream_t stream [$];

    function void add(pair_t p);
      by_bank[p.bank].push_back(p);
      pending++;
    endfunction

    function int find(bit [63:0] key, int bank);
      foreach (by_bank[bank][i])
        if (by_bank[bank][i].record == key)
          return i;
      return -1;
    endfunction

    function pair_t take(int bank, int place);
      for (int i = 0; i < place; i++) begin
        passed.push_back(by_bank[bank].pop_front());
        pending--;
      end
      pending--;
      return by_bank[bank].pop_front();
    endfunction

    // Pairs still expected once traffic has settled are missing, and no later record may
    // be judged against them.
    function void set_aside();
      for (int b = 0; b < BANKS; b++)
        while (by_bank[b].size() > 0) begin
          passed.push_back(by_bank[b].pop_front());
          pending--;
        end
    endfunction

    function void missing(ref pair_t list [$]);
      list = passed;
      for (int b = 0; b < BANKS; b++)
        foreach (by_bank[b][i])
          list.push_back(by_bank[b][i]);
    endfunction

    function void clear();
      for (int b = 0; b < BANKS; b++)
        by_bank[b].delete();
      passed.delete();
      stream.delete();
      pending = 0;
    endfunction
  endclass

  link_book  book [2];
  int        received_pairs [2] = '{0, 0};
  int        lookups_sent [2] = '{0, 0};     // requests and completions compacted
  int        words_received [2] = '{0, 0};
  bit        allow_drops [2] = '{0, 0};
  int        dropped_before [2] = '{0, 0};  // records dropped in phases that allowed it
  bit        offset_known = 0;
  int        ts_offset = 0;
  bit [8:0]  reader_upper [2] = '{0, 0};
  bit        time_waiting [2] = '{0, 0};
  bit [31:0] time_value [2] = '{0, 0};
  bit        previous_was_time [2] = '{0, 0};
  bit        expect_time_record [2] = '{0, 0};
  longint    max_made [2] = '{0, 0};
  bit        delivered [int];
  bit        case_logging = 0;
  bit [63:0] case_pairs [2][$];
  longint    case_made [2][$];          // issue cycles of the pairs logged

  // trigger
  trigger_t  trig_events [2][$];
  trigger_t  last_event [2];
  bit        event_held [2] = '{0, 0};   // event registers hold a trigger since the core reset
  bit        trig_previous [2] = '{0, 0};
  bit        clear_pending [2] = '{0, 0};
  bit        trigger_free = 0;          // a test judges trig_out itself
  longint    clear_deadline [2] = '{0, 0};
  int        trig_limit = TRIGGER_LIMIT;
  int        trigger_latency [$];
  int        last_rise [2] = '{-1, -1};   // beat to trig_out of each link's latest trigger

  // figures
  typedef struct {
    longint cycle;
    int     first_id;
    int     count;
  } beat_log_t;
  bit        logging = 0;
  beat_log_t beat_log [4][$];

  // APB
  realtime   apb_idle_since = -1.0;
  int        apb_reset_age = 0;

  // ---------------------------------------------------------------------------
  // CLOCKS
  // ---------------------------------------------------------------------------
  initial begin
    core_period = 0.8888;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // REPORTING
  // ---------------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR cycle %0d: %s", cycle + 1, message);
    if (errors == 200) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic string describe(bit [63:0] record);
    return $sformatf("type %0d class %0d dir %0d opcode %0d tag %04h latency %0d time %06h",
                     record[1:0], record[3:2], record[4], record[8:5], record[24:9],
                     record[40:25], record[63:41]);
  endfunction

  // ---------------------------------------------------------------------------
  // PHASE AND TIME
  // ---------------------------------------------------------------------------
  function automatic bit core_in_reset(longint at);
    return at >= reset_assert_edge && at < reset_release_edge;
  endfunction

  // Latest honoured strobe whose loads have acted before cycle k.
  function automatic longint strobe_for(longint k);
    for (int i = strobe_edge.size() - 1; i >= 0; i--)
      if (strobe_edge[i] + 3 <= k)
        return strobe_edge[i];
    return -1;
  endfunction

  // Cycle k ends on a rising edge of clk_qtr.
  function automatic bit qtr_cycle(longint k);
    longint s;
    s = strobe_for(k);
    if (s < 0)
      return 0;
    return ((k - s - 3) % 4) == 0;
  endfunction

  function automatic int unsigned timestamp(longint at);
    longint s;
    s = strobe_for(at);
    if (s < 0)
      return 0;
    return int'(at - s - 3);
  endfunction

  // ---------------------------------------------------------------------------
  // DRIVER: every input changes on the falling edge of its clock
  // ---------------------------------------------------------------------------
  always @(negedge clk_core) begin : driver
    longint now;
    now = cycle + 1;

    // core reset and strobe
    if (core_reset_request && core_rst_n) begin
      core_rst_n         = 0;
      reset_assert_edge  = now;
      reset_release_edge = NEVER;
      core_reset_asserted(now);
    end else if (!core_reset_request && !core_rst_n) begin
      core_rst_n         = 1;
      reset_release_edge = now + 2;
      core_ctrl          = apb_ctrl;
      for (int j = 0; j < 2; j++)
        link[j].set_config(apb_ctrl[4 + j], int'(apb_thresh[j][15:0]));
      writes_since_release = 0;
    end
    if (strobe_length > 0) begin
      div_sync = 1;
      strobe_length--;
      if (strobe_length == 0 && core_in_reset(now + 2))
        strobe_edge.push_back(now);
    end else begin
      div_sync = 0;
    end

    // flit ports
    for (int p = 0; p < 4; p++)
      drive_port(p, now);

    // record port ready, changed after each rising clk_qtr edge
    if (qtr_cycle(now - 1))
      for (int j = 0; j < 2; j++)
        case (ready_mode[j])
          READY_LOW:    rec_ready[j] = 0;
          READY_RANDOM: rec_ready[j] = ($urandom % 100) < ready_percent[j];
          default:      rec_ready[j] = 1;
        endcase

    // tracker model
    for (int j = 0; j < 2; j++) begin
      link[j].stamp_origin = strobe_for(now) + 3;
      link[j].advance(now);
      follow_entries(j);
      while (link[j].new_pairs.size() > 0)
        expect_pair(j, link[j].new_pairs.pop_front());
      while (link[j].new_triggers.size() > 0)
        trig_events[j].push_back(link[j].new_triggers.pop_front());
    end
  end

  task automatic drive_port(int p, longint now);
    beat_t    b;
    message_t out [$];
    if (source[p].busy() || port_queue[p].size() == 0)
      b = source[p].next(now);
    else
      b = port_queue[p].pop_front();
    flit_valid[p] = b.valid;
    flit_sb[p]    = b.sb;
    flit_data[p]  = b.data;
    if (core_in_reset(now)) begin
      if (b.valid)
        last_beat_cycle = now;
      return;
    end
    if (!b.valid) begin
      partition[p].idle(now, core_ctrl[p]);
      shadow[p].idle(now, core_ctrl[p]);
      return;
    end
    last_beat_cycle = now;
    partition[p].beat(now, timestamp(now), core_ctrl[p], b.data, b.sb, out);
    begin
      message_t ignored [$];
      shadow[p].beat(now, timestamp(now), core_ctrl[p], b.data, b.sb, ignored);
    end
    foreach (out[i]) begin
      if (!out[i].dropped && out[i].kind != KIND_OTHER)
        lookups_sent[p / 2]++;
      link[p / 2].add(out[i]);
    end
    if (logging) begin
      beat_log_t entry;
      entry.cycle    = now;
      entry.first_id = out.size() > 0 ? out[0].id : 0;
      entry.count    = out.size();
      beat_log[p].push_back(entry);
    end
  endtask

  function automatic void core_reset_asserted(longint now);
    for (int p = 0; p < 4; p++) begin
      partition[p].reset();
      shadow[p].reset();
    end
    for (int j = 0; j < 2; j++) begin
      link[j].reset();
      trig_events[j].delete();
      clear_pending[j] = 0;
      event_held[j]    = 0;
    end
    flush_edge = now;
    if (strobe_edge.size() > 0)
      while (!qtr_cycle(flush_edge))
        flush_edge++;
  endfunction

  // ---------------------------------------------------------------------------
  // MONITORS: outputs are sampled a quarter period after the falling edge
  // ---------------------------------------------------------------------------
  always @(negedge clk_core) begin : monitor
    longint now;
    #(core_period / 4.0);
    now = cycle + 1;
    if (checking) begin
      if (qtr_phase !== qtr_cycle(now))
        fail($sformatf("qtr_phase is %b, expected %b", qtr_phase, qtr_cycle(now)));
      watch_record_port(0, rec0_valid, rec0_data, now);
      watch_record_port(1, rec1_valid, rec1_data, now);
      watch_trigger(now);
    end
  end

  function automatic void watch_record_port(int j, bit valid, bit [511:0] data, longint now);
    if (record_seen[j] && !qtr_cycle(now - 1) && (valid != last_valid[j] || data != last_data[j]))
      fail($sformatf("rec%0d changed away from a rising clk_qtr edge", j));
    record_seen[j] = 1;
    last_valid[j]  = valid;
    last_data[j]   = data;
    if (core_in_reset(now) && now > flush_edge && valid)
      fail($sformatf("rec%0d_valid high in core reset", j));
    if (!qtr_cycle(now))
      return;
    if (valid && rec_ready[j]) begin
      take_word(j, data);
      last_transfer_cycle = now;
    end
    if (backlog_check[j] && rec_ready[j]) begin
      if (!valid && book[j].pending > 0)
        fail($sformatf("rec%0d idle for a clk_qtr cycle with words still to deliver", j));
      if (book[j].pending == 0)
        backlog_check[j] = 0;
    end
    if (now == flush_edge && j == 1)
      flush_scoreboard();
  endfunction

  function automatic void watch_trigger(longint now);
    for (int j = 0; j < 2; j++) begin
      bit t;
      t = trig_out[j];
      if (trigger_free) begin
        trig_previous[j] = t;
        continue;
      end
      if (core_in_reset(now) && now > reset_assert_edge) begin
        if (t)
          fail($sformatf("trig_out[%0d] high in core reset", j));
        trig_previous[j] = 0;
        continue;
      end
      if (t && !trig_previous[j]) begin
        if (trig_events[j].size() == 0) begin
          fail($sformatf("trig_out[%0d] rose with no pair at or above the threshold", j));
        end else begin
          trigger_t e;
          int       n;
          e = trig_events[j].pop_front();
          n = int'(now - e.beat_cycle);
          trigger_latency.push_back(n);
          last_rise[j] = n;
          last_event[j] = e;
          event_held[j] = 1;
          // The model issues each pair in the cycle the design does, so the rise is exact.
          if (n != TRIGGER_AFTER_ISSUE + int'(e.arrive + e.delay + 1 - e.beat_cycle))
            fail($sformatf("trig_out[%0d] rose %0d cycles after the completion beat, the model's pair %0d",
                           j, n, TRIGGER_AFTER_ISSUE + int'(e.arrive + e.delay + 1 - e.beat_cycle)));
          // the limit holds without contention, and a wait in the bank queue adds to it
          if (n > trig_limit + e.delay)
            fail($sformatf("trig_out[%0d] rose %0d cycles after the completion beat (limit %0d, %0d of them in its bank queue)",
                           j, n, trig_limit + e.delay, e.delay));
        end
      end
      if (!t && trig_previous[j]) begin
        if (!clear_pending[j])
          fail($sformatf("trig_out[%0d] fell without TRIG_CLEAR", j));
        clear_pending[j] = 0;
      end
      if (trig_events[j].size() > 0 && !t &&
          now > trig_events[j][0].beat_cycle + trig_limit + trig_events[j][0].delay) begin
        fail($sformatf("trig_out[%0d] did not rise for a latency of %0d (threshold %0d)",
                       j, trig_events[j][0].latency, link[j].threshold));
        void'(trig_events[j].pop_front());
      end
      if (clear_pending[j] && now > clear_deadline[j]) begin
        if (t)
          fail($sformatf("trig_out[%0d] still high after TRIG_CLEAR", j));
        clear_pending[j] = 0;
      end
      trig_previous[j] = t;
    end
  endfunction

  // APB ready stays low while the APB domain is in reset
  always @(posedge pclk)
    apb_reset_age <= presetn ? 0 : apb_reset_age + 1;

  always @(negedge pclk) begin
    #1.0;
    if (checking && !presetn && apb_reset_age >= 2 && apb_pready)
      fail("apb_pready high in APB reset");
  end

  // ---------------------------------------------------------------------------
  // SCOREBOARD
  // ---------------------------------------------------------------------------
  function automatic bit [63:0] with_time(bit [63:0] record, int unsigned ts);
    bit [31:0] t;
    t = ts;
    record[63:41] = t[22:0];
    return record;
  endfunction

  function automatic void expect_pair(int j, pair_t p);
    book[j].add(p);
    if (case_logging) begin
      case_pairs[j].push_back(p.record);
      case_made[j].push_back(p.made);
    end
  endfunction

  function automatic void take_word(int j, bit [511:0] word);
    bit fill_seen;
    fill_seen = 0;
    words_received[j]++;
    for (int r = 0; r < 8; r++) begin
      bit [63:0] record;
      record = word[64 * r +: 64];
      case (record[1:0])
        RECORD_PAIR: begin
          if (fill_seen)
            fail($sformatf("rec%0d pair record after a fill record", j));
          take_pair(j, record);
        end
        RECORD_TIME: begin
          if (fill_seen)
            fail($sformatf("rec%0d time record after a fill record", j));
          if (r == 7 || word[64 * r + 64 +: 2] != RECORD_PAIR)
            fail($sformatf("rec%0d time record not followed by a pair record in its word", j));
          if (record[31:2] != 0)
            fail($sformatf("rec%0d time record with bits 31:2 set: %016h", j, record));
          reader_upper[j]      = record[63:55];
          time_waiting[j]      = 1;
          time_value[j]        = record[63:32];
          previous_was_time[j] = 1;
          book[j].stream.push_back('{1, 0});
        end
        RECORD_FILL: begin
          if (record != 64'h3)
            fail($sformatf("rec%0d fill record %016h", j, record));
          if (r == 0)
            fail($sformatf("rec%0d word begins with a fill record", j));
          fill_seen = 1;
        end
        default:
          fail($sformatf("rec%0d record of unused type 2: %016h", j, record));
      endcase
    end
  endfunction

  function automatic void take_pair(int j, bit [63:0] record);
    bit [63:0]   key;
    pair_t       p;
    bit [31:0]   actual;
    int unsigned ts;
    int          bank;
    int          place;
    bank = location(int'(record[3:2]), int'(record[24:9])) % BANKS;
    if (!offset_known) begin
      int candidates [4] = '{0, 1, -1, 2};
      foreach (candidates[i]) begin
        key = with_time(record, record[63:41] - candidates[i]);
        if (book[j].find(key, bank) >= 0) begin
          offset_known = 1;
          ts_offset    = candidates[i];
          $display("note: timestamps read %0d above the bench's count of core cycles from the strobe",
                   ts_offset);
          break;
        end
      end
    end
    key   = with_time(record, record[63:41] - ts_offset);
    place = book[j].find(key, bank);
    if (place < 0) begin
      fail($sformatf("rec%0d unexpected pair record: %s", j, describe(record)));
      previous_was_time[j] = 0;
      return;
    end

    // a bank's pairs leave in the order it made them, and only a drop lets one pass another
    if (place > 0 && !allow_drops[j]) begin
      pair_t waiting;
      waiting = book[j].by_bank[bank][0];
      fail($sformatf("rec%0d pair record of bank %0d ahead of %0d older pairs of its bank: %s (beat %0d, issued %0d), first waiting %s (beat %0d, issued %0d)",
                     j, bank, place, describe(record), book[j].by_bank[bank][place].beat_cycle,
                     book[j].by_bank[bank][place].made, describe(waiting.record), waiting.beat_cycle,
                     waiting.made));
    end
    p = book[j].take(bank, place);
    received_pairs[j]++;
    ts     = p.ts + ts_offset;
    actual = {reader_upper[j], record[63:41]};
    if (actual != ts)
      fail($sformatf("rec%0d reconstructed timestamp %08h, completion stamped %08h", j, actual, ts));
    if (time_waiting[j] && time_value[j] != ts)
      fail($sformatf("rec%0d time record %08h ahead of a pair stamped %08h", j, time_value[j], ts));
    if (expect_time_record[j] && !previous_was_time[j])
      fail($sformatf("rec%0d first pair record after a drop has no time record ahead of it", j));
    if (p.made < max_made[j] - RECORD_WINDOW)
      fail($sformatf("rec%0d pair record of bank %0d made %0d cycles before one already stored: %s",
                     j, bank, max_made[j] - p.made, describe(record)));
    if (p.made > max_made[j])
      max_made[j] = p.made;
    expect_time_record[j] = 0;
    time_waiting[j]       = 0;
    previous_was_time[j]  = 0;
    delivered[p.request_id]    = 1;
    delivered[p.completion_id] = 1;
    book[j].stream.push_back('{0, p.made});
  endfunction

  // After any drop the next stored pair has a time record ahead of it, so a time
  // record lies between pairs stored well before and well after a dropped one.
  function automatic void check_time_after_drops(int j);
    pair_t    missing [$];
    stream_t  stream [$];
    int       failures;
    book[j].missing(missing);
    stream   = book[j].stream;
    failures = 0;
    foreach (missing[m]) begin
      int earlier;
      int after;
      bit found;
      earlier = -1;
      after  = -1;
      found  = 0;
      foreach (stream[i])
        if (!stream[i].is_time && stream[i].made < missing[m].made - RECORD_WINDOW)
          earlier = i;
      if (earlier < 0)
        continue;
      for (int i = earlier + 1; i < stream.size(); i++)
        if (!stream[i].is_time && stream[i].made > missing[m].made + RECORD_WINDOW) begin
          after = i;
          break;
        end
      if (after < 0)
        continue;
      for (int i = earlier + 1; i < after; i++)
        found |= stream[i].is_time;
      if (!found)
        failures++;
    end
    if (failures > 0)
      fail($sformatf("rec%0d %0d dropped pairs with no time record ahead of the next stored pair",
                     j, failures));
  endfunction

  function automatic void flush_scoreboard();
    for (int j = 0; j < 2; j++) begin
      book[j].clear();
      dropped_before[j]     = 0;
      reader_upper[j]       = 0;
      time_waiting[j]       = 0;
      previous_was_time[j]  = 0;
      expect_time_record[j] = 0;
      max_made[j]           = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // APB MASTER
  // ---------------------------------------------------------------------------
  // One process drives the bus and judges each access, so every call site stays small.
  bit        request_write;
  bit [11:0] request_addr;
  bit [31:0] request_data;
  bit        request_compare;
  bit [31:0] request_expected;
  bit        request_error;
  string     request_name;
  bit [31:0] response_data;
  bit        response_error;
  bit        response_aborted;
  int        apb_requests = 0;
  int        apb_served = 0;
  longint    apb_start_cycle = 0;       // first core edge of the latest access

  task automatic apb_request(bit write, bit [11:0] addr, bit [31:0] data, bit compare,
                             bit [31:0] expected_value, bit expect_error, string name);
    request_write    = write;
    request_addr     = addr;
    request_data     = data;
    request_compare  = compare;
    request_expected = expected_value;
    request_error    = expect_error;
    request_name     = name;
    apb_requests++;
    wait (apb_served == apb_requests);
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0);
    apb_request(1, addr, data, 0, 0, expect_error, "write");
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    apb_request(0, addr, 0, 0, 0, expect_error, "read");
    data = response_data;
  endtask

  task automatic apb_check(bit [11:0] addr, bit [31:0] expected_value, string name,
                           bit expect_error = 0);
    apb_request(0, addr, 0, 1, expected_value, expect_error, name);
  endtask

  initial begin : apb_master
    int waits;
    forever begin
      wait (apb_requests > apb_served);
      if (request_write && (request_addr & 12'hffc) == ADDR_TRIG_CLEAR)
        start_clear(request_data[1:0]);
      if ($realtime != apb_idle_since)
        @(negedge pclk);
      apb_psel    = 1;
      apb_start_cycle = cycle + 1;
      apb_penable = 0;
      apb_pwrite  = request_write;
      apb_paddr   = request_addr;
      apb_pwdata  = request_data;
      @(negedge pclk);
      apb_penable      = 1;
      waits            = 0;
      response_aborted = 0;
      forever begin
        #1.0;
        if (!presetn) begin
          response_aborted = 1;
          break;
        end
        if (apb_pready)
          break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %03h never completed", request_addr));
          response_aborted = 1;
          break;
        end
        @(negedge pclk);
      end
      response_data  = apb_prdata;
      response_error = apb_pslverr;
      if (!response_aborted && waits == 0)
        fail($sformatf("APB access to %03h completed without a wait state", request_addr));
      @(posedge pclk);
      if (!response_aborted)
        judge_access();
      @(negedge pclk);
      apb_psel       = 0;
      apb_penable    = 0;
      apb_idle_since = $realtime;
      apb_served++;
    end
  end

  function automatic void judge_access();
    string what;
    what = $sformatf("%s %s %03h", request_name, request_write ? "to" : "at", request_addr);
    if (response_error !== request_error) begin
      fail($sformatf("%s: pslverr %b, expected %b", what, response_error, request_error));
      return;
    end
    if (request_write && response_error && (request_addr & 12'hffc) == ADDR_TRIG_CLEAR)
      clear_pending = '{0, 0};
    if (request_compare && response_data !== request_expected)
      fail($sformatf("%s reads %0d (%08h), expected %0d (%08h)", what, response_data, response_data,
                     request_expected, request_expected));
    if (request_write && !response_error)
      apply_write(request_addr, request_data);
  endfunction

  function automatic void apply_write(bit [11:0] addr, bit [31:0] data);
    case (addr & 12'hffc)
      ADDR_CTRL: begin
        apb_ctrl  = data & 32'h3f;
        core_ctrl = apb_ctrl;
        config_writes++;
        writes_since_release++;
        for (int j = 0; j < 2; j++)
          link[j].set_config(apb_ctrl[4 + j], int'(apb_thresh[j][15:0]));
      end
      ADDR_THRESH, ADDR_THRESH + 4: begin
        int j;
        j = (addr & 12'hffc) == ADDR_THRESH ? 0 : 1;
        apb_thresh[j] = data & 32'hffff;
        config_writes++;
        writes_since_release++;
        link[j].set_config(apb_ctrl[4 + j], int'(apb_thresh[j][15:0]));
      end
      ADDR_TRIG_CLEAR: begin
        for (int j = 0; j < 2; j++)
          if (data[j])
            clear_deadline[j] = cycle + CONFIG_CYCLES + 3 * 12 + 4;
      end
      default: ;
    endcase
  endfunction

  // The clear may act before the access ends, so trig_out may fall from its start.
  function automatic void start_clear(bit [1:0] bits);
    for (int j = 0; j < 2; j++)
      if (bits[j]) begin
        link[j].clear_trigger();
        clear_pending[j]  = 1;
        clear_deadline[j] = NEVER;
      end
  endfunction

  // Three pclk cycles and eight core cycles after the last write, with margin.
  task automatic wait_config();
    repeat (4) @(posedge pclk);
    wait_core(CONFIG_CYCLES + 4);
  endtask

  // ---------------------------------------------------------------------------
  // TRAFFIC
  // ---------------------------------------------------------------------------
  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic set_sources(int mode, bit [3:0] ports = 4'hf);
    @(posedge clk_core);
    for (int p = 0; p < 4; p++)
      if (ports[p])
        source[p].mode = mode;
  endtask

  task automatic wait_ports_idle();
    bit busy;
    do begin
      @(posedge clk_core);
      busy = 0;
      for (int p = 0; p < 4; p++)
        busy |= source[p].busy() || port_queue[p].size() > 0;
    end while (busy);
  endtask

  // Send every open completion, one per beat and direction, then stop.
  task automatic drain_completions();
    longint limit;
    set_sources(MODE_DRAIN);
    limit = cycle + 4000;
    while ((pairs[0].open_count() > 0 || pairs[1].open_count() > 0) && cycle < limit)
      @(posedge clk_core);
    if (cycle >= limit)
      fail("open transactions never drained");
    set_sources(MODE_OFF);
    wait_ports_idle();
  endtask

  task automatic run_paired(int cycles, bit [3:0] ports = 4'hf);
    set_sources(MODE_PAIRED, ports);
    wait_core(cycles);
    drain_completions();
  endtask

  // Traffic stopped, every lookup taken, every word delivered.
  task automatic settle();
    set_sources(MODE_OFF);
    wait_ports_idle();
    for (int j = 0; j < 2; j++)
      ready_mode[j] = READY_HIGH;
    wait_core(40);
    while (cycle - last_transfer_cycle < 80 || cycle - last_beat_cycle < 120)
      @(posedge clk_core);
  endtask

  function automatic int request_port(int j, int cls);
    return 2 * j + (cls == 1 ? 1 : 0);
  endfunction

  function automatic int completion_port(int j, int cls);
    return 2 * j + (cls == 1 ? 0 : 1);
  endfunction

  function automatic bit [95:0] request_message(int cls, int tag, int opcode = 5);
    return make_message(cls == 0 ? 3 : 0, opcode, tag, 32);
  endfunction

  function automatic bit [95:0] completion_message(int cls, int tag);
    return make_message(cls == 0 ? 4 : 1, $urandom % 16, tag, 32);
  endfunction

  // One 68-byte flit with the messages in generic slot g, behind any queued beats.
  function automatic void send_flit(int p, bit [95:0] first, int count = 1, int g = 1,
                                    bit [95:0] second = '0);
    flit_builder f;
    bit [95:0]   messages [$];
    f = new(0);
    messages.push_back(first);
    if (count == 2)
      messages.push_back(second);
    f.set_slot(g, count == 2 ? 9 : 10, messages);
    port_queue[p].push_back(f.make_beat(0));
  endfunction

  task automatic delayed_flit(int p, bit [95:0] message, int delay);
    wait_core(delay);
    send_flit(p, message);
  endtask

  // Request now and its completion latency cycles later, on idle ports.
  task automatic send_pair(int j, int cls, int tag, int latency, int opcode = 5);
    @(posedge clk_core);
    send_flit(request_port(j, cls), request_message(cls, tag, opcode));
    fork
      delayed_flit(completion_port(j, cls), completion_message(cls, tag), latency);
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // CHECKS OF COUNTERS
  // ---------------------------------------------------------------------------
  task automatic do_check_link(int j);
    bit [31:0] drops;
    pair_t     missing [$];
    apb_check(ADDR_PAIRS + 4 * j, link[j].pairs, $sformatf("PAIRS%0d", j));
    apb_check(ADDR_UNMATCHED + 4 * j, link[j].unmatched, $sformatf("UNMATCHED%0d", j));
    apb_check(ADDR_DISPLACED + 4 * j, link[j].displaced, $sformatf("DISPLACED%0d", j));
    apb_check(ADDR_LOST + 4 * j, link[j].lost, $sformatf("LOST%0d", j));
    apb_check(ADDR_UNPAIRED + 4 * j, link[j].unpaired, $sformatf("UNPAIRED%0d", j));
    apb_read(ADDR_REC_DROP + 4 * j, drops);
    book[j].missing(missing);
    if (drops != missing.size())
      fail($sformatf("link %0d: %0d pair records missing at the record port, REC_DROP%0d reads %0d",
                     j, missing.size(), j, drops));
    if (!allow_drops[j] && missing.size() > dropped_before[j])
      fail($sformatf("link %0d: %0d pair records dropped", j, missing.size() - dropped_before[j]));
    check_time_after_drops(j);
  endtask

  task automatic do_check_partition(int k, int first, int last);
    for (int n = first; n <= last; n++)
      apb_check(ADDR_DEC + 12'(64 * k + 4 * n), partition[k].counter(n),
                $sformatf("DEC%0d_STAT%0d", k, n));
  endtask

  task automatic do_check_counters(bit full);
    for (int j = 0; j < 2; j++)
      do_check_link(j);
    for (int k = 0; k < 4; k++)
      do_check_partition(k, STAT_FLITS, full ? 15 : STAT_MESSAGE_DROPS);
  endtask

  task automatic do_check_status();
    bit [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (status[2])
      fail("STATUS reports a half-phase mismatch");
    if (status[1:0] !== trig_out)
      fail($sformatf("STATUS trigger bits %b, trig_out %b", status[1:0], trig_out));
  endtask

  // A core reset clears both event registers.
  task automatic do_check_event(int j);
    apb_check(ADDR_EVENT_TIME + 8 * j, event_held[j] ? last_event[j].ts + ts_offset : 0,
              $sformatf("EVENT_TIME%0d", j));
    apb_check(ADDR_EVENT_COUNT + 8 * j, event_held[j] ? last_event[j].count : 0,
              $sformatf("EVENT_COUNT%0d", j));
  endtask


  // Composite checks run in one process, so each body is elaborated once.
  localparam int CHECK_COUNTERS  = 0;
  localparam int CHECK_LINK      = 1;
  localparam int CHECK_PARTITION = 2;
  localparam int CHECK_STATUS    = 3;
  localparam int CHECK_EVENT     = 4;

  int check_code;
  int check_argument [3];
  int check_requests = 0;
  int check_served = 0;

  task automatic run_check(int code, int a = 0, int b = 0, int c = 0);
    check_code     = code;
    check_argument = '{a, b, c};
    check_requests++;
    wait (check_served == check_requests);
  endtask

  initial begin : check_server
    forever begin
      wait (check_requests > check_served);
      case (check_code)
        CHECK_COUNTERS:  do_check_counters(check_argument[0] != 0);
        CHECK_LINK:      do_check_link(check_argument[0]);
        CHECK_PARTITION: do_check_partition(check_argument[0], check_argument[1], check_argument[2]);
        CHECK_STATUS:    do_check_status();
        default:         do_check_event(check_argument[0]);
      endcase
      check_served++;
    end
  end

  task automatic check_counters(bit full = 0);
    run_check(CHECK_COUNTERS, full);
  endtask

  task automatic check_link(int j);
    run_check(CHECK_LINK, j);
  endtask

  task automatic check_partition(int k, int first = 0, int last = 15);
    run_check(CHECK_PARTITION, k, first, last);
  endtask

  task automatic check_status();
    run_check(CHECK_STATUS);
  endtask

  task automatic check_event(int j);
    run_check(CHECK_EVENT, j);
  endtask

  task automatic clear_trigger(int j);
    apb_write(ADDR_TRIG_CLEAR, 1 << j);
    wait_config();
    wait_core(30);
  endtask

  // ---------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------
  // Core reset for hold cycles, with a strobe strobe_at cycles into it if not negative.
  task automatic core_reset(int hold, int strobe_at = -1);
    @(posedge clk_core);
    core_reset_request = 1;
    if (strobe_at >= 0) begin
      wait_core(strobe_at + 1);
      strobe_length = 1;
      wait_core(hold - strobe_at - 1);
    end else begin
      wait_core(hold);
    end
    core_reset_request = 0;
    wait_core(3);
  endtask

  // Release a core reset that a test holds, after the number of configuration writes since
  // the previous release that the test means to cover, odd or even.
  task automatic release_core(bit odd_writes);
    if (writes_since_release % 2 != int'(odd_writes))
      fail($sformatf("core released after %0d configuration writes, an %s number intended",
                     writes_since_release, odd_writes ? "odd" : "even"));
    core_reset_request = 0;
    wait_core(3);
  endtask

  // The first test of a run starts the design, and each later one starts from its settled
  // state.
  bit started = 0;

  task automatic startup();
    if (started) begin
      settle();
      return;
    end
    started = 1;
    wait_core(12);
    strobe_length = 1;
    wait_core(10);
    @(negedge pclk);
    presetn = 1;
    core_reset_request = 0;
    wait_core(4);
    checking = 1;
    repeat (3) @(negedge pclk);
    wait_core(2);
  endtask

  // ---------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------
  `include "fdt_tb_tests.svh"

  // Each test runs in a process of its own, which the main process starts and waits for.
  // A process becomes one C++ function in the Verilator model, and with every test in the
  // main process that function alone took about 20 minutes to compile.
  string test_request = "";
  int    test_requests = 0;
  int    test_served = 0;

  task automatic run_test(string name);
    case (name)
      "workload", "latency", "resets", "record_port", "div_sync", "bursts", "tracker",
      "capture_burst", "capture_burst16", "apb", "model_cases", "order_reuse",
      "order_overtake", "order_stall", "order_backlog", "rate_behind_burst",
      "trigger_behind_flit", "bank_conflicts", "hold_lists", "hold_capacity", "bank_issue",
      "limits", "hold_order", "hold_due", "lag_overtake", "lag_reuse": begin
        test_request = name;
        test_requests++;
        wait (test_served == test_requests);
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

// A process that is not named waits until that request is served. No wait condition holds a
// string constant, since Verilator writes one into its C++ unescaped.
`define FDT_TEST_PROCESS(NAME) \
  initial begin : NAME``_process \
    int request; \
    forever begin \
      wait (test_requests > test_served); \
      request = test_requests; \
      if (test_request == `"NAME`") begin \
        test_``NAME(); \
        test_served++; \
      end else begin \
        wait (test_served >= request); \
      end \
    end \
  end

  `FDT_TEST_PROCESS(workload)
  `FDT_TEST_PROCESS(latency)
  `FDT_TEST_PROCESS(resets)
  `FDT_TEST_PROCESS(record_port)
  `FDT_TEST_PROCESS(div_sync)
  `FDT_TEST_PROCESS(bursts)
  `FDT_TEST_PROCESS(tracker)
  `FDT_TEST_PROCESS(capture_burst)
  `FDT_TEST_PROCESS(capture_burst16)
  `FDT_TEST_PROCESS(apb)
  `FDT_TEST_PROCESS(model_cases)
  `FDT_TEST_PROCESS(order_reuse)
  `FDT_TEST_PROCESS(order_overtake)
  `FDT_TEST_PROCESS(order_stall)
  `FDT_TEST_PROCESS(order_backlog)
  `FDT_TEST_PROCESS(rate_behind_burst)
  `FDT_TEST_PROCESS(trigger_behind_flit)
  `FDT_TEST_PROCESS(bank_conflicts)
  `FDT_TEST_PROCESS(hold_lists)
  `FDT_TEST_PROCESS(hold_capacity)
  `FDT_TEST_PROCESS(bank_issue)
  `FDT_TEST_PROCESS(limits)
  `FDT_TEST_PROCESS(hold_order)
  `FDT_TEST_PROCESS(hold_due)
  `FDT_TEST_PROCESS(lag_overtake)
  `FDT_TEST_PROCESS(lag_reuse)
`undef FDT_TEST_PROCESS

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      partition[p] = new(p);
      shadow[p]    = new(p, COMPACT_STAGE - 1);
    end
    for (int j = 0; j < 2; j++) begin
      link[j]  = new(j);
      pairs[j] = new(j);
      book[j]  = new();
      link[j].port_model[0] = partition[2 * j];
      link[j].port_model[1] = partition[2 * j + 1];
    end
    for (int p = 0; p < 4; p++) begin
      source[p] = new(p, pairs[p / 2]);
      flit_valid[p] = 0;
      flit_data[p]  = '0;
      flit_sb[p]    = '0;
    end
    rec_ready[0] = 1;
    rec_ready[1] = 1;
    for (int j = 0; j < 2; j++)
      last_event[j] = '{0, 0, 0, 0, 0, 0};
    $display("test %s seed %0d clk_core period %0.4f ns", test_name, seed, core_period);

    // a run may name several tests, separated by commas
    begin
      string names [$];
      int    from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[i]) begin
        $display("note: test %s from cycle %0d", names[i], cycle);
        run_test(names[i]);
      end
    end

    check_status();

    // a held lookup leaves its list at most 34 core cycles after it is due (plan, Hold lists)
    for (int j = 0; j < 2; j++) begin
      $display("note: link %0d: longest wait of a due held lookup %0d cycles, %0d heads held for a late retry",
               j, link[j].longest_retry, link[j].swaps);
      if (link[j].longest_retry > 34)
        fail($sformatf("link %0d: a held lookup retried %0d cycles after it was due, the plan allows 34",
                       j, link[j].longest_retry));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  // The limits run waits 65,600 core cycles for one saturated latency, the bank queue run
  // takes about 90,000 core cycles, and the hold list cases in all sixteen banks after the
  // tracker run about 147,000 together, and the cases of hold_order and hold_due about
  // 34,000 and 28,000 after the run before them. The random load of bank_issue gets 2 ns for
  // each of its core cycles, which also covers its drain, and the lag cases get 4,000 ns
  // for each draw.
  initial begin
    #40000.0;
    if (test_name == "lag_overtake" || test_name == "lag_reuse") begin
      int draws;
      draws = 1;
      void'($value$plusargs("lag_draws=%d", draws));
      #(4000.0 * real'(draws));
    end
    if (test_name == "bursts,hold_order" || test_name == "div_sync,hold_due")
      #20000.0;
    if (test_name == "limits")
      #60000.0;
    if (test_name == "bank_conflicts")
      #60000.0;
    if (test_name == "tracker,hold_lists")
      #110000.0;
    if (test_name == "apb,hold_capacity,bank_issue" || test_name == "bank_issue") begin
      int load_cycles;
      load_cycles = 20000;
      void'($value$plusargs("issue_cycles=%d", load_cycles));
      #(2.0 * real'(load_cycles));
    end
    $display("BENCH ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
