  // DIRECTED TAGS
  // Directed transactions take locations 64 to 255 in turn. Fixed cases use those below.
  localparam int DIRECTED_LOCATIONS = 256;
  int directed_location = 64;

  function automatic int directed_tag(int cls);
    int loc;
    loc = directed_location;
    directed_location = directed_location + 1;
    if (directed_location == DIRECTED_LOCATIONS)
      directed_location = 64;
    if (cls == 0)
      return 16'h1000 | (loc ^ 16'h10);
    return loc ^ cls;
  endfunction

  task automatic wait_phase(int phase);
    while (((cycle + 1 - strobe_for(cycle + 1) - 3) % 4) != phase)
      @(posedge clk_core);
  endtask

  // Flits sent after this task fill the first core cycle of a half-rate word at the
  // tracker. A run of groups started in the second core cycle has its first group taken
  // alone, one cycle ahead of the rest.
  task automatic wait_word_start();
    if ((cycle + 1 - strobe_for(cycle + 1) - 3) % 2 != 0)
      @(posedge clk_core);
  endtask

  // Dense slots of unpaired data headers on port p: four messages each.
  function automatic void send_dense(int p, bit wide, int slots);
    flit_builder f;
    f = new(wide);
    for (int g = 1; g <= slots; g++) begin
      bit [95:0] messages [$];
      for (int m = 0; m < 4; m++)
        messages.push_back(make_message(2, $urandom % 16, $urandom % 65536, 32));
      f.set_slot(g, 1, messages);
    end
    for (int b = 0; b < f.beats(); b++)
      port_queue[p].push_back(f.make_beat(b));
  endfunction

  // Dense slots at the highest rate: 256-byte flits, then a 68-byte flit for the rest.
  function automatic void dense_burst(int p, int slots);
    while (slots >= 15) begin
      send_dense(p, 1, 15);
      slots -= 15;
    end
    while (slots > 0) begin
      send_dense(p, 0, slots < 3 ? slots : 3);
      slots -= 3;
    end
  endfunction

  // A 256-byte flit with one unpaired message in each of its first slots.
  function automatic flit_builder unpaired_flit(int slots);
    flit_builder f;
    f = new(1);
    for (int n = 1; n <= slots; n++) begin
      bit [95:0] messages [$];
      messages.push_back(make_message(n % 2 ? 2 : 5 + n % 3, n, n, 64));
      f.set_slot(n, 11, messages);
    end
    return f;
  endfunction

  // ---------------------------------------------------------------------------
  // WORKLOAD: full ingress on all four ports, every message a lookup
  // ---------------------------------------------------------------------------
  localparam int WORKLOAD_WINDOW = 1600;

  task automatic test_workload();
    longint    window_start;
    longint    window_end;
    bit [31:0] beats;
    int        beats_before;
    int        beats_after;
    real       window_ns;
    real       ingress;
    real       lookup_rate;
    startup();
    set_sources(MODE_PAIRED);
    wait_core(64);
    window_start = cycle + 1;
    logging      = 1;
    wait_core(400);

    // statistics read in traffic give the value of one cycle
    beats_before = partition[0].stat[STAT_BEATS];
    apb_read(ADDR_DEC + 4 * STAT_BEATS, beats);
    beats_after = partition[0].stat[STAT_BEATS];
    if (beats + 16 < beats_before || beats > beats_after)
      fail($sformatf("DEC0_STAT1 read %0d in traffic, outside %0d to %0d", beats, beats_before,
                     beats_after));

    @(posedge clk_core);
    wait_core(int'(window_start + WORKLOAD_WINDOW - cycle - 1));
    logging    = 0;
    window_end = cycle + 1;
    drain_completions();
    settle();
    check_counters();

    // figures over the window
    window_ns   = real'(window_end - window_start) * core_period;
    ingress     = 1.0e9;
    lookup_rate = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      int  decoded;
      real gbps;
      decoded = 0;
      for (int i = 0; i < beat_log[p].size(); i++) begin
        bit complete;
        complete = 1;
        for (int id = beat_log[p][i].first_id; id < beat_log[p][i].first_id + beat_log[p][i].count; id++)
          complete &= delivered.exists(id);
        decoded += complete;
      end
      gbps = real'(decoded) * 64.0 / window_ns;
      $display("note: port %0d decoded %0d of %0d beats in %0d cycles, %0.3f GB/s", p, decoded,
               beat_log[p].size(), window_end - window_start, gbps);
      if (gbps < ingress)
        ingress = gbps;
    end
    for (int j = 0; j < 2; j++) begin
      int  lookups;
      real rate;
      lookups = 0;
      for (int p = 2 * j; p < 2 * j + 2; p++)
        for (int i = 0; i < beat_log[p].size(); i++)
          for (int id = beat_log[p][i].first_id; id < beat_log[p][i].first_id + beat_log[p][i].count; id++)
            lookups += delivered.exists(id);
      rate = real'(lookups) / (real'(window_end - window_start) / 2.0);
      $display("note: link %0d made %0d lookups, %0.3f per half-rate cycle", j, lookups, rate);
      if (rate < lookup_rate)
        lookup_rate = rate;
    end
    $display("FIGURE ingress_gbps %0.3f", ingress);
    $display("FIGURE lookups_per_half_cycle %0.3f", lookup_rate);
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * core_period);
    $display("FIGURE window_end_ns %0.1f", real'(window_end) * core_period);
    if (ingress < 72.0)
      fail($sformatf("ingress %0.3f GB/s is below 72 GB/s", ingress));
    if (lookup_rate < 8.0)
      fail($sformatf("%0.3f lookups per half-rate cycle, below 8", lookup_rate));
  endtask

  // ---------------------------------------------------------------------------
  // LATENCY: flit beat to trig_out without contention
  // ---------------------------------------------------------------------------
  task automatic test_latency();
    int worst;
    int plain;
    startup();
    apb_write(ADDR_THRESH, 40);
    apb_write(ADDR_THRESH + 4, 40);
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();

    // three pairs below the threshold on each link first
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 3; i++) begin
        send_pair(j, 2 * j, directed_tag(2 * j), 20);
        wait_core(8);
      end
    wait_core(80);

    // the packer's 16-cycle wait: pairs made 10 cycles apart share a word, 30 apart do not
    for (int j = 0; j < 2; j++)
      for (int gap = 10; gap <= 30; gap += 20) begin
        int words;
        words = words_received[j];
        send_pair(j, 2 * j, directed_tag(2 * j), 20);
        wait_core(gap - 1);
        send_pair(j, 2 * j, directed_tag(2 * j), 20);
        wait_core(150);
        if (words_received[j] - words != (gap < 16 ? 1 : 2))
          fail($sformatf("rec%0d: two pairs %0d cycles apart came in %0d words", j, gap,
                         words_received[j] - words));
      end

    for (int trial = 0; trial < 6; trial++) begin
      int        j;
      int        cls;
      int        tag;
      bit [95:0] completion;
      j   = trial % 2;
      cls = trial % 3;
      tag = directed_tag(cls);
      @(posedge clk_core);
      send_flit(request_port(j, cls), request_message(cls, tag));
      wait_core(50);

      // completion beat at each phase of clk_qtr, alone or second in its slot
      wait_phase(trial % 4);
      completion = completion_message(cls, tag);
      if (trial % 2)
        send_flit(completion_port(j, cls), make_message(2, 0, 0, 32), 2, 1 + trial % 3, completion);
      else
        send_flit(completion_port(j, cls), completion, 1, 1 + trial % 3);
      wait_core(40);
      if (trig_out[j] !== 1'b1)
        fail($sformatf("trig_out[%0d] low after a latency of 50 with threshold 40", j));

      if (trial < 2) begin
        check_event(j);
        // a trigger condition while trig_out is high changes nothing
        send_pair(j, cls, directed_tag(cls), 45);
        wait_core(80);
        check_event(j);
      end
      clear_trigger(j);
      if (trig_out[j] !== 1'b0)
        fail($sformatf("trig_out[%0d] high after TRIG_CLEAR", j));
    end

    // the figure counts the six triggers without contention above
    plain = trigger_latency.size();
    worst = 0;
    foreach (trigger_latency[i])
      if (trigger_latency[i] > worst)
        worst = trigger_latency[i];
    trig_limit = 2 * TRIGGER_LIMIT;

    // two pairs over the threshold in one cycle: the first in flit order triggers
    for (int j = 0; j < 2; j++) begin
      int first;
      int second;
      first  = directed_tag(0);
      second = directed_tag(0);
      @(posedge clk_core);
      send_flit(request_port(j, 0), request_message(0, first), 2, 2, request_message(0, second));
      wait_core(60);
      send_flit(completion_port(j, 0), completion_message(0, first), 2, 3,
                completion_message(0, second));
      wait_core(60);
      check_event(j);
      clear_trigger(j);
    end

    // two pairs over the threshold made in one cycle with different timestamps: the last
    // message of one flit and the first of the next are compacted together, and the older
    // pair triggers, with the younger in each bank in turn
    for (int j = 0; j < 2; j++)
      for (int bank = 0; bank < 8; bank++) begin
        int          first;
        int          second;
        flit_builder older;
        flit_builder younger;
        bit [95:0]   messages [$];
        while (((directed_location + 1) & 7) != bank)
          void'(directed_tag(0));
        first  = directed_tag(0);
        second = directed_tag(0);
        @(posedge clk_core);
        send_flit(request_port(j, 0), request_message(0, first), 2, 2, request_message(0, second));
        wait_core(60 + bank % 2);
        older = new(0);
        messages.push_back(make_message(2, 0, 0, 32));
        messages.push_back(make_message(2, 0, 0, 32));
        messages.push_back(completion_message(0, first));
        older.set_slot(1, 8, messages);
        younger = new(0);
        messages.delete();
        messages.push_back(completion_message(0, second));
        younger.set_slot(1, 10, messages);
        port_queue[completion_port(j, 0)].push_back(older.make_beat(0));
        port_queue[completion_port(j, 0)].push_back(younger.make_beat(0));
        wait_core(60);
        check_event(j);
        clear_trigger(j);
      end

    if (plain != 6)
      fail($sformatf("%0d triggers without contention, 6 expected", plain));
    if (trigger_latency.size() != 24)
      fail($sformatf("%0d triggers seen, 24 expected", trigger_latency.size()));
    $display("note: trigger latencies %p", trigger_latency);
    $display("FIGURE trigger_latency_cycles %0d", worst);
    settle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // RESETS: each domain alone in traffic, configuration after release
  // ---------------------------------------------------------------------------
  // A pair one below the threshold, then one at it: only the second triggers.
  task automatic check_threshold(int j, int threshold);
    send_pair(j, 0, directed_tag(0), threshold - 1);
    wait_core(10);
    send_pair(j, 0, directed_tag(0), threshold);
    wait_core(threshold + 40);
    if (trig_out[j] !== 1'b1)
      fail($sformatf("trig_out[%0d] low after a latency of %0d", j, threshold));
    apb_check(ADDR_THRESH + 4 * j, threshold, $sformatf("TRIG_THRESH%0d", j));
    clear_trigger(j);
  endtask

  // A pair that must not trigger under the configuration in effect.
  task automatic check_no_trigger(int j, int latency);
    send_pair(j, 0, directed_tag(0), latency);
    wait_core(latency + 40);
    if (trig_out[j] !== 1'b0)
      fail($sformatf("trig_out[%0d] high after a latency of %0d", j, latency));
  endtask

  task automatic apb_reset_assert();
    @(negedge pclk);
    presetn = 0;
  endtask

  // Release, then an access in the first pclk cycle after synchronization.
  task automatic apb_reset_release(bit [11:0] addr, bit [31:0] value, string name);
    @(negedge pclk);
    presetn  = 1;
    apb_ctrl = CTRL_RESET;
    apb_thresh[0] = THRESH_RESET;
    apb_thresh[1] = THRESH_RESET;
    core_ctrl     = CTRL_RESET;
    config_writes = 0;
    for (int j = 0; j < 2; j++)
      link[j].set_config(0, 16'hffff);
    @(negedge pclk);
    @(negedge pclk);
    apb_idle_since = $realtime;
    apb_check(addr, value, name);
  endtask

  task automatic test_resets();
    startup();
    for (int p = 0; p < 4; p++)
      source[p].small_only = 1;
    for (int j = 0; j < 2; j++)
      pairs[j].max_delay = 48;

    // odd number of threshold writes, back to back
    apb_write(ADDR_THRESH, 150);
    apb_write(ADDR_THRESH, 170);
    apb_write(ADDR_THRESH, 190);
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();

    // core reset alone in traffic, traffic stopped inside it, and a fifth configuration
    // write since the last release made in it
    set_sources(MODE_PAIRED);
    wait_core(200);
    @(posedge clk_core);
    core_reset_request = 1;
    wait_core(50);
    apb_check(ADDR_PAIRS, 0, "PAIRS0 in core reset", 1);
    apb_check(ADDR_DEC + 4 * STAT_BEATS, 0, "DEC0_STAT1 in core reset", 1);
    apb_write(ADDR_TRIG_CLEAR, 3, 1);
    apb_check(ADDR_CTRL, 32'h3f, "CTRL in core reset");
    apb_write(ADDR_THRESH, 130);
    set_sources(MODE_OFF);
    wait_ports_idle();
    for (int j = 0; j < 2; j++)
      pairs[j].forget(cycle);
    wait_core(4);
    release_core(1);
    wait_config();

    // counters restart from 0, beats in reset were not counted, and the threshold written
    // in reset is in effect
    check_counters(1);
    check_threshold(0, 130);

    // four writes since the last release, the last two in a core reset with a strobe, with
    // traffic running through release: partition 3 disabled from the first cycle after it
    apb_write(ADDR_THRESH, 200);
    apb_write(ADDR_THRESH, 210);
    wait_config();
    set_sources(MODE_PAIRED);
    wait_core(200);
    @(posedge clk_core);
    core_reset_request = 1;
    wait_core(22);
    strobe_length = 1;
    apb_write(ADDR_CTRL, 32'h37);
    apb_write(ADDR_THRESH, 120);
    release_core(0);
    wait_core(150);
    drain_completions();
    settle();
    wait_config();
    check_counters();
    check_partition(0, STAT_RESERVED_SLOTS, 15);
    check_partition(3, STAT_BEAT_DROPS, STAT_BEAT_DROPS);
    check_threshold(0, 120);

    // three writes since the last release, all in a quiet core reset: partition 3 enabled
    // again and the threshold for the APB reset cases below
    @(posedge clk_core);
    core_reset_request = 1;
    wait_core(4);
    apb_write(ADDR_THRESH, 230);
    apb_write(ADDR_CTRL, 32'h3f);
    apb_write(ADDR_THRESH, 210);
    release_core(1);
    wait_config();
    check_threshold(0, 210);

    // APB reset alone after an odd number of configuration writes
    if (config_writes % 2 == 0)
      apb_write(ADDR_THRESH + 4, 32'h1234);
    wait_config();
    set_sources(MODE_PAIRED);
    wait_core(100);
    fork
      apb_request(0, ADDR_PAIRS, 0, 0, 0, 0, "PAIRS0 across an APB reset");
      begin
        repeat (3) @(negedge pclk);
        presetn = 0;
      end
    join
    if (!response_aborted)
      fail("core-family read completed across an APB reset");

    // an access in APB reset is not taken
    @(negedge pclk);
    apb_psel    = 1;
    apb_pwrite  = 1;
    apb_paddr   = ADDR_THRESH + 4;
    apb_pwdata  = 32'h55;
    @(negedge pclk);
    apb_penable = 1;
    repeat (3) @(negedge pclk);
    apb_psel    = 0;
    apb_penable = 0;

    // the core family keeps its last configuration
    drain_completions();
    wait_core(100);
    send_pair(0, 0, directed_tag(0), 250);
    wait_core(290);
    if (trig_out[0] !== 1'b1)
      fail("trig_out[0] low in APB reset with threshold 210 and a latency of 250");
    apb_reset_release(ADDR_CTRL, CTRL_RESET, "CTRL after APB reset");
    apb_check(ADDR_THRESH, THRESH_RESET, "TRIG_THRESH0 after APB reset");
    apb_check(ADDR_THRESH + 4, THRESH_RESET, "TRIG_THRESH1 after APB reset");
    wait_config();
    if (trig_out[0] !== 1'b1)
      fail("trig_out[0] fell at the APB reset");
    clear_trigger(0);
    check_no_trigger(0, 250);

    // even number of writes, then APB reset in traffic
    apb_write(ADDR_CTRL, 32'h3f);
    apb_write(ADDR_THRESH, 240);
    apb_write(ADDR_THRESH, 230);
    apb_write(ADDR_THRESH + 4, 32'hffff);
    wait_config();
    check_threshold(0, 230);
    set_sources(MODE_PAIRED);
    wait_core(100);
    apb_reset_assert();
    repeat (10) @(negedge pclk);
    apb_reset_release(ADDR_THRESH, THRESH_RESET, "TRIG_THRESH0 after APB reset");
    wait_core(100);
    drain_completions();
    settle();
    check_no_trigger(0, 250);
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();
    check_no_trigger(0, 250);
    settle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // RECORD PORT: ready high, random and low
  // ---------------------------------------------------------------------------
  task automatic test_record_port();
    longint    window_start;
    longint    window_end;
    bit [31:0] value;
    int        lookups;
    startup();

    // a backlog drains at one word per clk_qtr cycle with ready held high
    ready_mode = '{READY_LOW, READY_LOW};
    run_paired(300);
    wait_core(120);
    if (words_received[0] + words_received[1] != 0)
      fail("words transferred with ready low");
    backlog_check = '{1, 1};
    ready_mode    = '{READY_HIGH, READY_HIGH};
    settle();
    if (backlog_check[0] || backlog_check[1])
      fail("backlog never drained");
    check_counters();

    // random ready under full traffic: no word lost or repeated
    ready_mode    = '{READY_RANDOM, READY_RANDOM};
    ready_percent = '{70, 55};
    run_paired(500);
    settle();
    check_counters();

    // ready low until the capture FIFO overflows: drops counted, lookups unchanged
    allow_drops = '{1, 1};
    ready_mode  = '{READY_LOW, READY_LOW};
    set_sources(MODE_PAIRED);
    @(posedge clk_core);
    window_start = cycle + 1;
    logging      = 1;
    wait_core(1300);
    logging    = 0;
    window_end = cycle + 1;
    drain_completions();
    wait_core(120);
    for (int j = 0; j < 2; j++) begin
      apb_check(ADDR_PAIRS + 4 * j, link[j].pairs, $sformatf("PAIRS%0d with ready low", j));
      apb_check(ADDR_LOST + 4 * j, 0, $sformatf("LOST%0d with ready low", j));
      apb_check(ADDR_UNMATCHED + 4 * j, link[j].unmatched, $sformatf("UNMATCHED%0d with ready low", j));
      apb_read(ADDR_REC_DROP + 4 * j, value);
      if (value == 0)
        fail($sformatf("REC_DROP%0d is 0 after the capture FIFO overflowed", j));
      lookups = 0;
      for (int p = 2 * j; p < 2 * j + 2; p++)
        for (int i = 0; i < beat_log[p].size(); i++)
          lookups += beat_log[p][i].count;
      $display("note: link %0d with ready low: %0d records dropped, %0.3f lookups per half-rate cycle",
               j, value, real'(lookups) / (real'(window_end - window_start) / 2.0));
      if (real'(lookups) / (real'(window_end - window_start) / 2.0) < 8.0)
        fail($sformatf("link %0d lookup rate fell with ready low", j));
    end
    ready_mode = '{READY_HIGH, READY_HIGH};
    settle();
    check_counters();

    // the first pair stored after a drop has a time record ahead of it
    expect_time_record = '{1, 1};
    send_pair(0, 0, directed_tag(0), 30);
    send_pair(1, 1, directed_tag(1), 30);
    settle();
    if (expect_time_record[0] || expect_time_record[1])
      fail("no pair record arrived after the drop");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // DIV_SYNC: strobe ignored in traffic, honoured in reset, qtr_phase every cycle
  // ---------------------------------------------------------------------------
  task automatic test_div_sync();
    startup();
    apb_write(ADDR_THRESH, 1000);
    apb_write(ADDR_THRESH + 4, 1000);
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();
    trig_limit = 400;

    // strobes in traffic at every phase of the /4 count, one and three cycles long
    set_sources(MODE_PAIRED);
    wait_core(300);
    for (int phase = 0; phase < 4; phase++) begin
      wait_phase(phase);
      strobe_length = phase == 2 ? 3 : 1;
      wait_core(120);
    end
    wait_core(100);
    drain_completions();
    settle();
    check_counters();
    check_status();

    // A strobe in a core reset realigns the dividers two cycles later. At phases 1 and 3
    // it moves clk_half by one core cycle, and every unit that follows the half-rate phase
    // must take it up in reset.
    for (int i = 0; i < 3; i++) begin
      @(posedge clk_core);
      core_reset_request = 1;
      wait_core(10);
      wait_phase(i == 0 ? 2 : 2 * i - 1);
      strobe_length = 1;
      wait_core(20);
      core_reset_request = 0;
      for (int j = 0; j < 2; j++)
        pairs[j].forget(cycle);
      wait_core(4);
      wait_config();
      set_sources(MODE_PAIRED);
      wait_core(300);
      drain_completions();
      settle();
      check_counters();
      check_status();
    end
  endtask

  // ---------------------------------------------------------------------------
  // BURSTS: lane queues in rotation and their depth
  // ---------------------------------------------------------------------------
  // Judge the slots port k dropped in one burst of dense data headers, then let the
  // model follow the counted drops.
  task automatic take_drops(int k, int unsigned plan_start, int unsigned near_start, int burst);
    bit [31:0] slots;
    bit [31:0] messages;
    int        plan;
    int        near;
    int        observed;
    int        missed;
    apb_read(ADDR_DEC + 12'(64 * k + 4 * STAT_SLOT_DROPS), slots);
    apb_read(ADDR_DEC + 12'(64 * k + 4 * STAT_MESSAGE_DROPS), messages);
    plan     = int'(partition[k].stat[STAT_SLOT_DROPS] - plan_start);
    near     = int'(shadow[k].stat[STAT_SLOT_DROPS] - near_start);
    observed = int'(slots - (partition[k].stat[STAT_SLOT_DROPS] - plan));
    $display("note: burst %0d port %0d dropped %0d slots, %0d to %0d expected", burst, k,
             observed, near, plan);
    if (observed < 1 || observed < near || observed > plan)
      fail($sformatf("burst %0d port %0d: %0d slots dropped, %0d to %0d expected", burst, k,
                     observed, near, plan));
    missed = observed - plan;
    partition[k].stat[STAT_SLOT_DROPS]    += missed;
    partition[k].stat[STAT_MESSAGE_DROPS] += 4 * missed;
    partition[k].stat[STAT_SENT]          -= 4 * missed;
    partition[k].credit[2]                += 4 * missed;
    link[k / 2].unpaired                  -= 4 * missed;
    if (messages != partition[k].stat[STAT_MESSAGE_DROPS])
      fail($sformatf("port %0d: %0d messages dropped with %0d slots", k, messages, slots));
  endtask

  // Beats of dense data header slots: a 68-byte flit of lead slots, then 256-byte flits and
  // 68-byte flits for the rest.
  function automatic void dense_beats(int lead, int slots, output beat_t beats [$]);
    flit_builder f;
    beats.delete();
    for (int n = 0; lead > 0 || slots > 0; n++) begin
      int count;
      bit wide;
      wide  = lead == 0 && slots >= 15;
      count = lead > 0 ? lead : wide ? 15 : slots < 3 ? slots : 3;
      f = new(wide);
      for (int g = 1; g <= count; g++) begin
        bit [95:0] messages [$];
        for (int m = 0; m < 4; m++)
          messages.push_back(make_message(2, $urandom % 16, $urandom % 65536, 32));
        f.set_slot(g, 1, messages);
      end
      for (int b = 0; b < f.beats(); b++)
        beats.push_back(f.make_beat(b));
      if (lead > 0)
        lead = 0;
      else
        slots -= count;
    end
  endfunction

  // Slots a partition model with empty queues drops on a burst, and the most slots it holds.
  function automatic int dry_drops(int port, int stage, int lane, beat_t beats [$],
                                   output int peak);
    fdt_partition_model m;
    message_t           out [$];
    longint             at;
    m = new(port, stage);
    m.write_lane = lane;
    at   = 1000;
    peak = 0;
    foreach (beats[i]) begin
      int held;
      m.beat(at, 0, 1, beats[i].data, beats[i].sb, out);
      held = 0;
      for (int l = 0; l < LANES; l++)
        held += m.occupancy(l, at + QUEUE_WRITE_STAGE);
      if (held > peak)
        peak = held;
      at++;
    end
    return int'(m.stat[STAT_SLOT_DROPS]);
  endfunction

  // The largest dense burst from an idle port that both compactor timings absorb with the
  // four lane queues full at its peak, where one slot more is dropped by both.
  function automatic void lane_fill(int p, int lane, output beat_t fill [$],
                                    output beat_t over [$]);
    for (int lead = 0; lead <= 3; lead++)
      for (int slots = 4 * LANE_QUEUE_DEPTH; slots < 8 * LANE_QUEUE_DEPTH; slots++) begin
        int peak [2];
        int drops [4];
        int next;
        next = (lane + lead + slots) % LANES;
        dense_beats(lead, slots, fill);
        dense_beats(lead, slots + 1, over);
        drops[0] = dry_drops(p, COMPACT_STAGE, lane, fill, peak[0]);
        drops[1] = dry_drops(p, COMPACT_STAGE - 1, lane, fill, peak[1]);
        if (drops[0] > 0)
          break;
        drops[2] = dry_drops(p, COMPACT_STAGE, next, over, peak[0]);
        drops[3] = dry_drops(p, COMPACT_STAGE - 1, next, over, peak[1]);
        if (drops[1] == 0 && drops[2] == 1 && drops[3] == 1) begin
          void'(dry_drops(p, COMPACT_STAGE, lane, fill, peak[0]));
          void'(dry_drops(p, COMPACT_STAGE - 1, lane, fill, peak[1]));
          if (peak[0] == 4 * LANE_QUEUE_DEPTH && peak[1] == 4 * LANE_QUEUE_DEPTH) begin
            $display("note: port %0d: a burst of %0d dense slots after %0d fills the lane queues, one more drops one",
                     p, slots + lead, lead);
            return;
          end
        end
      end
    fail($sformatf("port %0d: no dense burst fills the lane queues in both compactor timings", p));
    fill.delete();
    over.delete();
  endfunction

  // The lane queues hold exactly 4 * LANE_QUEUE_DEPTH slots beyond the drain: a burst that
  // fills them is absorbed, and a burst one slot longer loses exactly one.
  task automatic lane_capacity();
    beat_t       fill [4][$];
    beat_t       over [4][$];
    int unsigned plan_drops [4];
    int unsigned near_drops [4];
    for (int p = 0; p < 4; p++)
      lane_fill(p, partition[p].write_lane, fill[p], over[p]);
    @(posedge clk_core);
    for (int p = 0; p < 4; p++)
      foreach (fill[p][i])
        port_queue[p].push_back(fill[p][i]);
    wait_ports_idle();
    wait_core(100);
    for (int k = 0; k < 4; k++)
      check_partition(k, STAT_SENT, STAT_MESSAGE_DROPS);

    for (int k = 0; k < 4; k++) begin
      plan_drops[k] = partition[k].stat[STAT_SLOT_DROPS];
      near_drops[k] = shadow[k].stat[STAT_SLOT_DROPS];
      if (partition[k].write_lane != shadow[k].write_lane)
        fail($sformatf("port %0d: the two partition models rotate apart", k));
    end
    @(posedge clk_core);
    for (int p = 0; p < 4; p++)
      foreach (over[p][i])
        port_queue[p].push_back(over[p][i]);
    wait_ports_idle();
    wait_core(100);
    for (int k = 0; k < 4; k++)
      take_drops(k, plan_drops[k], near_drops[k], 6);
  endtask

  task automatic test_bursts();
    startup();

    // 4 * LANE_QUEUE_DEPTH dense slots at the highest rate are absorbed
    @(posedge clk_core);
    for (int p = 0; p < 4; p++)
      dense_burst(p, 4 * LANE_QUEUE_DEPTH);
    settle();
    for (int k = 0; k < 4; k++)
      check_partition(k, STAT_SENT, STAT_MESSAGE_DROPS);
    lane_capacity();

    // 3 then 1 lookups, all in slot position 1, at two per cycle: no loss
    for (int p = 0; p < 4; p++)
      source[p].small_only = 1;
    set_sources(MODE_ALTERNATE);
    wait_core(300);
    for (int p = 0; p < 4; p++) begin
      source[p].small_only    = 0;
      source[p].large_percent = 100;
    end
    wait_core(300);
    drain_completions();
    settle();
    for (int k = 0; k < 4; k++)
      if (partition[k].stat[STAT_SLOT_DROPS] != 1)
        fail($sformatf("model drops slots on port %0d in the alternating run", k));
    check_counters();

    // Overflow bursts from each position of the lane rotation, then 68-byte dense flits of
    // three and of two slots that lose two or three slots in one cycle. The interface note fixes the depth but
    // not the cycle in which a popped slot's space is taken again, so each burst's drops
    // must lie between the compactor two cycles after the queue write, as the plan's
    // stage table has it, and one cycle after.
    for (int burst = 0; burst < 6; burst++) begin
      int unsigned plan_drops [4];
      int unsigned near_drops [4];
      for (int k = 0; k < 4; k++) begin
        plan_drops[k] = partition[k].stat[STAT_SLOT_DROPS];
        near_drops[k] = shadow[k].stat[STAT_SLOT_DROPS];
      end
      @(posedge clk_core);
      for (int p = 0; p < 4; p++)
        if (burst < 4) begin
          if (burst > 0)
            send_dense(p, 0, burst);
          dense_burst(p, 4 * LANE_QUEUE_DEPTH + 20);
        end else begin
          for (int i = 0; i < (burst == 4 ? 3 : 4) * LANE_QUEUE_DEPTH; i++)
            send_dense(p, 0, 7 - burst);
        end
      wait_ports_idle();
      wait_core(100);
      for (int k = 0; k < 4; k++)
        take_drops(k, plan_drops[k], near_drops[k], burst);
    end
    settle();
    check_counters(1);
  endtask

  // ---------------------------------------------------------------------------
  // TRACKER: random tags at full rate and the collisions of one identity
  // ---------------------------------------------------------------------------
  task automatic test_tracker();
    bit [31:0] lost;
    int        tag;
    int        other;
    startup();
    apb_write(ADDR_THRESH, 300);
    apb_write(ADDR_THRESH + 4, 300);
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();
    trig_limit = 400;

    // random tags at full rate
    run_paired(1200);
    settle();
    lost = 0;
    for (int j = 0; j < 2; j++) begin
      bit [31:0] value;
      apb_read(ADDR_LOST + 4 * j, value);
      lost += value;
    end
    $display("FIGURE tracker_lost_lookups %0d", lost);
    check_counters();
    trig_limit = TRIGGER_LIMIT;

    // completion meeting its request in flight: same cycle, one and two cycles later
    for (int latency = 0; latency < 3; latency++)
      for (int j = 0; j < 2; j++) begin
        tag = directed_tag(0);
        @(posedge clk_core);
        send_flit(request_port(j, 0), request_message(0, tag));
        if (latency == 0)
          send_flit(completion_port(j, 0), completion_message(0, tag));
        else
          fork
            delayed_flit(completion_port(j, 0), completion_message(0, tag), latency);
          join_none
        wait_core(20);
      end

    // tag reused one cycle after its completion: no displacement, the entry stays open
    tag = directed_tag(2);
    send_pair(1, 2, tag, 40);
    wait_core(41);
    send_flit(request_port(1, 2), request_message(2, tag));
    fork
      delayed_flit(completion_port(1, 2), completion_message(2, tag), 40);
    join_none
    wait_core(80);

    // completion and reuse in one cycle: the request goes first and takes the completion
    tag = directed_tag(0);
    send_pair(0, 0, tag, 40);
    wait_core(40);
    send_flit(request_port(0, 0), request_message(0, tag));
    fork
      delayed_flit(completion_port(0, 0), completion_message(0, tag), 40);
    join_none
    wait_core(80);

    // review case 2: the reuse waits for the old completion held up in its partition
    for (int j = 0; j < 2; j++) begin
      int cls;
      cls = j == 0 ? 0 : 1;
      tag = directed_tag(cls);
      @(posedge clk_core);
      send_flit(request_port(j, cls), request_message(cls, tag));
      wait_core(60);
      for (int i = 0; i < 4; i++)
        send_dense(completion_port(j, cls), 0, 3);
      send_flit(completion_port(j, cls), completion_message(cls, tag));
      wait_core(7);
      send_flit(request_port(j, cls), request_message(cls, tag, 9));
      fork
        delayed_flit(completion_port(j, cls), completion_message(cls, tag), 60);
      join_none
      wait_core(100);
    end

    // review case 3: a lost completion leaves its tag open until the next request
    tag = directed_tag(2);
    @(posedge clk_core);
    send_flit(request_port(1, 2), request_message(2, tag));
    wait_core(350);
    send_pair(1, 2, tag, 30);
    wait_core(60);

    // review case 4: class and full tag are compared
    @(posedge clk_core);
    send_flit(request_port(0, 0), request_message(0, 1));
    wait_core(10);
    send_flit(request_port(0, 1), request_message(1, 0));
    wait_core(20);
    send_flit(completion_port(0, 0), completion_message(0, 1));
    wait_core(10);
    send_flit(completion_port(0, 1), completion_message(1, 0));
    wait_core(40);
    send_flit(request_port(0, 0), request_message(0, 1));
    wait_core(5);
    send_flit(request_port(0, 1), request_message(1, 1));
    wait_core(25);
    send_flit(completion_port(0, 1), completion_message(1, 1));
    wait_core(10);
    send_flit(completion_port(0, 0), completion_message(0, 1));
    wait_core(40);
    send_flit(request_port(1, 0), request_message(0, 16'h0004));
    wait_core(20);
    send_flit(completion_port(1, 0), completion_message(0, 16'h0400));
    wait_core(10);
    send_flit(completion_port(1, 0), completion_message(0, 16'h0004));
    wait_core(40);

    // classes 1 and 2 ignore tag bits 15:12
    @(posedge clk_core);
    send_flit(request_port(0, 2), request_message(2, 16'h5023));
    wait_core(25);
    send_flit(completion_port(0, 2), completion_message(2, 16'hA023));
    wait_core(40);

    // a completion with no request
    send_flit(completion_port(1, 1), completion_message(1, directed_tag(1)));
    wait_core(20);

    // a 256-byte completion flit with idle cycles between its beats, whose sideband marks a
    // first beat: only valid beats are taken, and the completion keeps beat 0's timestamp
    tag = directed_tag(0);
    @(posedge clk_core);
    send_flit(request_port(0, 0), request_message(0, tag));
    wait_core(20);
    begin
      flit_builder f;
      beat_t       idle;
      bit [95:0]   messages [$];
      f = new(1);
      messages.push_back(completion_message(0, tag));
      f.set_slot(14, 10, messages);
      idle.valid = 0;
      idle.data  = {16{$urandom}};
      idle.sb    = sideband(1, 1, 0, 1);
      for (int n = 0; n < 4; n++) begin
        port_queue[completion_port(0, 0)].push_back(f.make_beat(n));
        if (n < 3)
          for (int i = 0; i <= n; i++)
            port_queue[completion_port(0, 0)].push_back(idle);
      end
    end
    wait_core(60);

    // A reuse behind its completion in every bank of both links: the request's tag is reused
    // while its completion waits behind a header burst in its partition. The new request
    // waits for the older completion, which pairs with the first request, and the next
    // completion pairs with the new one.
    for (int b = 0; b < BANKS; b++) begin
      int unsigned counts [2][3];
      for (int j = 0; j < 2; j++)
        counts[j] = '{link[j].pairs, link[j].stale, link[j].displaced};
      for (int j = 0; j < 2; j++) begin
        tag = tag_at(0, bank_location(b, 44));
        @(posedge clk_core);
        send_flit(request_port(j, 0), request_message(0, tag));
        wait_core(20);
        for (int i = 0; i < 4; i++)
          send_dense(completion_port(j, 0), 0, 3);
        send_flit(completion_port(j, 0), completion_message(0, tag));
        wait_core(7);
        send_flit(request_port(j, 0), request_message(0, tag, 9));
        fork
          delayed_flit(completion_port(j, 0), completion_message(0, tag), 60);
        join_none
      end
      wait_core(100);
      for (int j = 0; j < 2; j++)
        if (link[j].pairs - counts[j][0] != 2 || link[j].stale - counts[j][1] != 0 ||
            link[j].displaced - counts[j][2] != 0)
          fail($sformatf("model: the reuse behind its completion in bank %0d of link %0d gives %0d pairs, %0d stale, %0d displaced",
                         b, j, link[j].pairs - counts[j][0], link[j].stale - counts[j][1],
                         link[j].displaced - counts[j][2]));
    end

    // A request in the last beat of a 256-byte flit behind four full lane queues, and its
    // completion on an idle port 54, 55 and 69 core cycles later at the tap. The stimulus
    // delays the request by 55 cycles against the completion, and every completion waits
    // for its request and pairs. A second completion after the first finds no request open.
    for (int trial = 0; trial < 3; trial++) begin
      int          gap;
      int          ahead;
      int unsigned pairs_before;
      int unsigned unmatched_before;
      flit_builder f;
      bit [95:0]   messages [$];
      gap = trial == 0 ? 54 : trial == 1 ? 55 : 69;
      tag = directed_tag(0);
      pairs_before     = link[0].pairs;
      unmatched_before = link[0].unmatched;
      @(posedge clk_core);
      dense_burst(0, 4 * LANE_QUEUE_DEPTH);
      ahead = port_queue[0].size();
      f = new(1);
      messages.push_back(request_message(0, tag));
      f.set_slot(15, 10, messages);
      for (int b = 0; b < 4; b++)
        port_queue[0].push_back(f.make_beat(b));
      fork
        delayed_flit(completion_port(0, 0), completion_message(0, tag), ahead + gap);
      join_none
      wait_core(ahead + gap + 120);
      if (link[0].pairs - pairs_before != 1 || link[0].unmatched - unmatched_before != 0)
        fail($sformatf("model: a completion %0d cycles after its request behind full lane queues made %0d pairs and %0d unmatched",
                       gap, link[0].pairs - pairs_before, link[0].unmatched - unmatched_before));
      if (trial == 0) begin
        send_flit(completion_port(0, 0), completion_message(0, tag));
        wait_core(40);
        if (link[0].unmatched - unmatched_before != 1)
          fail("model: a second completion after a completion that waited for its request is not unmatched");
      end
    end

    // two requests and then two completions to one bank in one cycle
    tag   = directed_tag(0);
    other = tag ^ 16'h0008;
    @(posedge clk_core);
    send_flit(request_port(0, 0), request_message(0, tag), 2, 2, request_message(0, other));
    wait_core(40);
    send_flit(completion_port(0, 0), completion_message(0, tag), 2, 3, completion_message(0, other));
    wait_core(60);
    settle();
    check_counters(1);

    // A request and its completion with one timestamp in one group, the request behind
    // another completion in its own flit and its completion at the head of the other
    // direction. The group takes the two completions first, so the request's own completion
    // finds no request. It keeps its reservation and pairs at its retry after the request,
    // and the next completion of its tag is unmatched.
    for (int j = 0; j < 2; j++) begin
      bit [95:0]   down [$];
      bit [95:0]   up [$];
      int          open_tag;
      int unsigned unmatched;
      int unsigned pairs_before;
      int unsigned kept;
      open_tag = directed_tag(0);
      tag      = directed_tag(1);
      @(posedge clk_core);
      send_flit(request_port(j, 0), request_message(0, open_tag));
      wait_core(30);
      down.push_back(completion_message(1, tag));
      up.push_back(completion_message(0, open_tag));
      up.push_back(request_message(1, tag));
      unmatched    = link[j].unmatched;
      pairs_before = link[j].pairs;
      kept         = link[j].kept;
      send_group(j, down, up);
      settle();
      if (link[j].pairs != pairs_before + 2 || link[j].unmatched != unmatched ||
          link[j].kept != kept + 1 || link[j].entry_valid[location(1, tag)])
        fail($sformatf("model: link %0d does not pair a request behind another completion with its own completion", j));
      send_flit(completion_port(j, 1), completion_message(1, tag));
      wait_core(100);
      if (link[j].unmatched != unmatched + 1)
        fail($sformatf("model: link %0d pairs a completion after the request's own", j));
    end
    settle();
    check_counters(1);
  endtask

  // ---------------------------------------------------------------------------
  // CAPTURE BURST: completion bursts against the 32-record buffer
  // ---------------------------------------------------------------------------
  task automatic completion_burst(int cycles);
    set_sources(MODE_REQUESTS);
    wait_core(cycles);
    set_sources(MODE_OFF);
    wait_ports_idle();
    wait_core(60);
    for (int j = 0; j < 2; j++) begin
      bit [31:0] lost;
      apb_read(ADDR_LOST + 4 * j, lost);
      $display("note: link %0d: %0d lookups lost after %0d cycles of requests", j, lost, cycles);
    end
    set_sources(MODE_COMPLETIONS);
    while (pairs[0].open_count() > 0 || pairs[1].open_count() > 0)
      @(posedge clk_core);
    settle();
  endtask

  task automatic test_capture_burst();
    bit [31:0] drops;
    int        queue_drops_before [2][DRAIN_VARIANTS];
    startup();
    for (int p = 0; p < 4; p++) begin
      source[p].small_only = 1;
      source[p].min_age    = 0;
    end

    // 12 cycles of four pairings per cycle fit the record buffer. With random tags a bank can
    // still make pairs faster than the rotating drain reaches it, so records lost at the bank
    // record queues are accepted when one phase of the drain loses exactly those.
    for (int j = 0; j < 2; j++)
      for (int v = 0; v < DRAIN_VARIANTS; v++)
        queue_drops_before[j][v] = link[j].record_dropped[v].size();
    allow_drops = '{1, 1};
    completion_burst(12);
    check_counters();
    for (int j = 0; j < 2; j++) begin
      pair_t missing [$];
      int    ids [$];
      bit    matched;
      book[j].missing(missing);
      foreach (missing[i])
        ids.push_back(missing[i].completion_id);
      ids.sort();
      matched = 0;
      for (int v = 0; v < DRAIN_VARIANTS; v++) begin
        int dropped [$];
        for (int i = queue_drops_before[j][v]; i < link[j].record_dropped[v].size(); i++)
          dropped.push_back(link[j].record_dropped[v][i]);
        dropped.sort();
        matched |= dropped == ids;
      end
      $display("note: link %0d: %0d records dropped at the bank record queues in 12 cycles", j,
               ids.size());
      if (!matched)
        fail($sformatf("link %0d: the %0d records missing after 12 cycles are not those of any phase of the drain",
                       j, ids.size()));
    end

    // 100 cycles overflow it: every pair the tracker made is either stored or counted
    allow_drops = '{1, 1};
    completion_burst(100);
    for (int j = 0; j < 2; j++) begin
      bit [31:0] made;
      apb_read(ADDR_PAIRS + 4 * j, made);
      apb_read(ADDR_REC_DROP + 4 * j, drops);
      $display("note: link %0d: %0d pairs made, %0d stored, %0d dropped", j, made,
               received_pairs[j], drops);
      if (drops == 0)
        fail($sformatf("link %0d: no record dropped in a burst of 400 pairings", j));
      if (received_pairs[j] + drops != made)
        fail($sformatf("link %0d: %0d stored and %0d dropped of %0d pairs made", j,
                       received_pairs[j], drops, made));
    end
    check_counters(1);
  endtask

  // ---------------------------------------------------------------------------
  // CAPTURE BURST 16: the stated burst of four pairings a cycle for 16 core cycles
  // ---------------------------------------------------------------------------
  localparam int STATED_BURST = 16;

  // Location of pair i (0 to 3) of burst cycle c: the four pairs of a cycle fall in four
  // banks, and the next cycle takes the other four.
  function automatic int burst_location(int c, int i);
    return 8 * (16 + c) + (4 * c + i) % BANKS;
  endfunction

  // One burst on both links: 64 requests opened well ahead, then for 16 cycles a 68-byte
  // flit on each port with two completions each, class 1 downstream and class 0 upstream.
  task automatic stated_burst(int trial);
    int unsigned pairs_before [2];
    int          stored_before [2];
    bit [31:0]   drops_before [2];
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int c = 0; c < STATED_BURST; c++) begin
        send_flit(2 * j, request_message(0, tag_at(0, burst_location(c, 2))), 2, 1,
                  request_message(0, tag_at(0, burst_location(c, 3))));
        send_flit(2 * j + 1, request_message(1, tag_at(1, burst_location(c, 0))), 2, 1,
                  request_message(1, tag_at(1, burst_location(c, 1))));
      end
    wait_ports_idle();
    for (int j = 0; j < 2; j++) begin
      apb_read(ADDR_REC_DROP + 4 * j, drops_before[j]);
      pairs_before[j]  = link[j].pairs;
      stored_before[j] = received_pairs[j];
      case_pairs[j].delete();
      case_made[j].delete();
    end
    wait_core(100);
    while (cycle % BANKS != 2 * trial)
      @(posedge clk_core);

    case_logging = 1;
    @(posedge clk_core);
    wait_word_start();
    for (int j = 0; j < 2; j++)
      for (int c = 0; c < STATED_BURST; c++) begin
        send_flit(2 * j, completion_message(1, tag_at(1, burst_location(c, 0))), 2, 1,
                  completion_message(1, tag_at(1, burst_location(c, 1))));
        send_flit(2 * j + 1, completion_message(0, tag_at(0, burst_location(c, 2))), 2, 1,
                  completion_message(0, tag_at(0, burst_location(c, 3))));
      end
    settle();
    case_logging = 0;

    for (int j = 0; j < 2; j++) begin
      bit [31:0] made;
      bit [31:0] drops;
      int        per_cycle [longint];
      longint    first;
      int        full_cycles;

      // the model makes four pairs in each of 16 consecutive cycles
      foreach (case_made[j][i])
        per_cycle[case_made[j][i]] = per_cycle.exists(case_made[j][i]) ? per_cycle[case_made[j][i]] + 1 : 1;
      full_cycles = 0;
      if (per_cycle.first(first))
        while (per_cycle.exists(first + full_cycles) && per_cycle[first + full_cycles] == 4)
          full_cycles++;
      if (link[j].pairs - pairs_before[j] != 4 * STATED_BURST || per_cycle.num() != STATED_BURST ||
          full_cycles != STATED_BURST)
        fail($sformatf("model: the burst on link %0d makes %0d pairs in %0d cycles, %0d of them consecutive with four",
                       j, link[j].pairs - pairs_before[j], per_cycle.num(), full_cycles));

      apb_read(ADDR_PAIRS + 4 * j, made);
      apb_read(ADDR_REC_DROP + 4 * j, drops);
      $display("note: burst %0d link %0d: PAIRS%0d %0d, %0d pair records stored, REC_DROP%0d %0d",
               trial, j, j, made, received_pairs[j] - stored_before[j], j, drops - drops_before[j]);
      if (drops != drops_before[j])
        fail($sformatf("burst %0d link %0d: REC_DROP%0d rose by %0d in a burst of 16 core cycles of four pairings",
                       trial, j, j, drops - drops_before[j]));
      if (received_pairs[j] - stored_before[j] != 4 * STATED_BURST)
        fail($sformatf("burst %0d link %0d: %0d of %0d pair records reached rec%0d", trial, j,
                       received_pairs[j] - stored_before[j], 4 * STATED_BURST, j));
      book[j].set_aside();
    end
  endtask

  task automatic test_capture_burst16();
    startup();

    // a warm-up pair on each link, delivered, so that no time record is due
    send_pair(0, 0, directed_tag(0), 20);
    send_pair(1, 0, directed_tag(0), 20);
    settle();

    // the burst at both phases of clk_qtr on which a half-rate word starts, and at four of
    // the drain rotation
    for (int trial = 0; trial < 4; trial++)
      stated_burst(trial);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // APB: register map, errors and the partitions' statistics
  // ---------------------------------------------------------------------------
  task automatic test_apb();
    bit [11:0] unlisted [14] = '{12'h018, 12'h01C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h070,
                                 12'h0FC, 12'h200, 12'h204, 12'h3FC, 12'h400, 12'h800, 12'hFFC};
    bit [31:0]   data;
    flit_builder closing;
    startup();

    // reset values and read-back
    apb_check(ADDR_ID, ID_VALUE, "ID");
    apb_check(ADDR_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
    apb_check(ADDR_CTRL, CTRL_RESET, "CTRL");
    apb_check(ADDR_THRESH, THRESH_RESET, "TRIG_THRESH0");
    apb_check(ADDR_THRESH + 4, THRESH_RESET, "TRIG_THRESH1");
    apb_check(ADDR_TRIG_CLEAR, 0, "TRIG_CLEAR");
    apb_check(ADDR_STATUS, 0, "STATUS");
    for (int j = 0; j < 2; j++) begin
      apb_read(ADDR_EVENT_TIME + 8 * j, data);
      apb_read(ADDR_EVENT_COUNT + 8 * j, data);
    end
    apb_write(ADDR_CTRL, 32'hffff_ffff);
    apb_check(ADDR_CTRL, 32'h3f, "CTRL");
    apb_write(ADDR_CTRL, CTRL_RESET);
    apb_write(ADDR_THRESH | 12'h2, 32'habcd_1234);
    apb_check(ADDR_THRESH, 32'h1234, "TRIG_THRESH0");
    apb_write(ADDR_THRESH + 4, 32'h0001_5678);
    apb_check(ADDR_THRESH + 4, 32'h5678, "TRIG_THRESH1");
    apb_write(ADDR_THRESH, THRESH_RESET);
    apb_write(ADDR_THRESH + 4, THRESH_RESET);

    // unlisted addresses end with an error
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], data, 1);
      apb_write(unlisted[i], 32'hffff_ffff, 1);
    end
    apb_check(ADDR_CTRL, CTRL_RESET, "CTRL after writes to unlisted addresses");

    // statistics: lookups, unpaired channels and credits on every port
    set_sources(MODE_MIXED);
    wait_core(300);
    set_sources(MODE_OFF);
    wait_ports_idle();

    // framing errors, other protocols and reserved layouts
    @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      flit_builder f;
      flit_builder g;
      beat_t       b;
      for (int protocol = 0; protocol < 4; protocol++)
        if (protocol != 1) begin
          f = new(0);
          f.protocol = protocol;
          port_queue[p].push_back(f.make_beat(0));
        end
      f = new(1);
      f.protocol = 2;
      for (int n = 0; n < 4; n++)
        port_queue[p].push_back(f.make_beat(n));

      // continuation with no open flit, and a first beat numbered 1
      f = new(1);
      port_queue[p].push_back(f.make_beat(2));
      f = new(0);
      b = f.make_beat(0);
      b.sb[3:2] = 2'd1;
      port_queue[p].push_back(b);

      // beat numbers 0, 1, 3: the third beat and the one after are dropped
      f = unpaired_flit(7);
      port_queue[p].push_back(f.make_beat(0));
      port_queue[p].push_back(f.make_beat(1));
      port_queue[p].push_back(f.make_beat(3));
      port_queue[p].push_back(f.make_beat(3));

      // a first beat inside an open 256-byte flit closes it
      f = unpaired_flit(15);
      g = unpaired_flit(3);
      g.wide = 0;
      port_queue[p].push_back(f.make_beat(0));
      port_queue[p].push_back(f.make_beat(1));
      port_queue[p].push_back(g.make_beat(0));
      port_queue[p].push_back(f.make_beat(2));

      // reserved layouts among messages
      f = new(1);
      for (int n = 1; n < 16; n++)
        if (n % 4 == 1) begin
          f.set_reserved(n, 13 + n % 3);
        end else begin
          bit [95:0] messages [$];
          messages.push_back(make_message(7, n, n, 96));
          f.set_slot(n, 5, messages);
        end
      for (int n = 0; n < 4; n++)
        port_queue[p].push_back(f.make_beat(n));
    end
    wait_ports_idle();

    // a flit left open on port 2 closes on its eighth idle cycle
    closing = unpaired_flit(15);
    @(posedge clk_core);
    port_queue[2].push_back(closing.make_beat(0));
    port_queue[2].push_back(closing.make_beat(1));
    wait_ports_idle();
    // each partition disabled in turn: beats dropped and counted, among them the late beat
    // of port 2's closed flit
    for (int k = 0; k < 4; k++) begin
      apb_write(ADDR_CTRL, CTRL_RESET & ~(1 << k));
      wait_config();
      if (k == 2) begin
        @(posedge clk_core);
        port_queue[2].push_back(closing.make_beat(2));
        wait_ports_idle();
      end
      set_sources(MODE_MIXED, 4'b0001 << k);
      wait_core(40);
      set_sources(MODE_OFF);
      wait_ports_idle();
      apb_write(ADDR_CTRL, CTRL_RESET);
      wait_config();
    end
    @(posedge clk_core);
    port_queue[2].push_back(closing.make_beat(2));
    wait_ports_idle();
    drain_completions();
    settle();
    check_counters(1);
    check_status();
    slow_core_reads();
  endtask

  // Read every core-family register again with clk_core at 4 ns, where the core side of the
  // status handshake takes longer than a pclk cycle. At the rated clocks it answers within
  // one, so there a read that does not wait for its own acknowledge still gets its value.
  task automatic slow_core_reads();
    real rated;
    rated = core_period;
    @(posedge clk_core);
    core_period = 4.0;
    wait_core(8);
    check_counters(1);
    for (int j = 0; j < 2; j++)
      check_event(j);
    check_status();
    @(posedge clk_core);
    core_period = rated;
    wait_core(8);
  endtask

  // ---------------------------------------------------------------------------
  // MODEL CASES: the counterexamples of the model check, each on both links
  // ---------------------------------------------------------------------------
  longint      case_base;
  int unsigned case_start [4];
  bit [63:0]   case_expected [$];

  function automatic bit [95:0] memory_request(int tag);
    return make_message(3, $urandom % 16, tag, 32);
  endfunction

  function automatic bit [95:0] memory_completion(int tag);
    return make_message(3, $urandom % 16, tag, 32);
  endfunction

  // Five 68-byte flits of data headers, four to a slot, from the next cycle.
  function automatic void header_burst(int p);
    for (int i = 0; i < 5; i++)
      send_dense(p, 0, 3);
  endfunction

  task automatic case_begin(int j);
    wait_core(40);
    @(posedge clk_core);
    case_base     = cycle + 1;
    case_start    = '{link[j].pairs, link[j].unmatched, link[j].displaced, link[j].unpaired};
    case_logging  = 1;
    case_pairs[j].delete();
    case_expected.delete();
  endtask

  task automatic at_ts(int ts);
    while (cycle + 1 < case_base + ts)
      @(posedge clk_core);
  endtask

  function automatic void case_pair(int cls, int tag, int dir, int latency);
    case_expected.push_back(pair_record(cls, dir, 0, tag, latency, 0));
  endfunction

  // Matches each expected pair against the model's pairs on link j by type, class, direction,
  // tag and latency, and returns the number of the model's pairs left over.
  function automatic int match_case_pairs(string name, int j);
    bit [63:0] mask;
    bit [63:0] made [$];
    mask = 64'h0000_01ff_ffff_fe1f;
    foreach (case_pairs[j][i])
      made.push_back(case_pairs[j][i] & mask);
    foreach (case_expected[i]) begin
      int found;
      found = -1;
      foreach (made[k])
        if (found < 0 && made[k] == (case_expected[i] & mask))
          found = k;
      if (found < 0)
        fail($sformatf("%s: model makes no pair %s", name, describe(case_expected[i])));
      else
        made.delete(found);
    end
    return made.size();
  endfunction

  // The model must give the outcome the case states, and the scoreboard holds the RTL to it.
  task automatic case_end(int j, string name, int pairs_made, int unmatched, int displaced,
                          int unpaired);
    int unsigned now [4];
    int          extra;
    wait_core(120);
    case_logging = 0;
    now  = '{link[j].pairs, link[j].unmatched, link[j].displaced, link[j].unpaired};
    if (now[0] - case_start[0] != pairs_made || now[1] - case_start[1] != unmatched ||
        now[2] - case_start[2] != displaced || now[3] - case_start[3] != unpaired)
      fail($sformatf("case %s link %0d: model counts %0d pairs, %0d unmatched, %0d displaced, %0d unpaired",
                     name, j, now[0] - case_start[0], now[1] - case_start[1],
                     now[2] - case_start[2], now[3] - case_start[3]));
    extra = match_case_pairs($sformatf("case %s link %0d", name, j), j);
    if (extra > 0)
      fail($sformatf("case %s link %0d: model makes %0d pairs the case does not", name, j,
                     extra));
  endtask

  task automatic test_model_cases();
    startup();
    for (int j = 0; j < 2; j++) begin
      int down;
      int up;
      down = 2 * j;
      up   = 2 * j + 1;

      // completion_first
      case_begin(j);
      at_ts(4);
      header_burst(down);
      at_ts(10);
      send_flit(down, memory_request(16'h0009));
      at_ts(12);
      send_flit(up, memory_completion(16'h0009));
      at_ts(40);
      header_burst(down);
      at_ts(46);
      send_flit(down, memory_request(16'h0009));
      at_ts(48);
      send_flit(up, memory_completion(16'h0009));
      at_ts(100);
      send_flit(up, memory_completion(16'h0009));
      case_pair(0, 16'h0009, 1, 2);
      case_pair(0, 16'h0009, 1, 2);
      case_end(j, "completion_first", 2, 1, 0, 120);

      // group_order
      case_begin(j);
      at_ts(10);
      send_flit(down, memory_request(16'h0000));
      at_ts(20);
      send_flit(up, memory_completion(16'h0000), 2, 1, make_message(0, 3, 16'h0001, 32));
      at_ts(40);
      send_flit(down, make_message(1, 3, 16'h0001, 32));
      case_pair(0, 16'h0000, 1, 10);
      case_pair(1, 16'h0001, 0, 20);
      case_end(j, "group_order", 2, 0, 0, 0);

      // reuse_after_completion, the reused request at ts 21 to 24
      for (int reuse = 21; reuse <= 24; reuse++) begin
        case_begin(j);
        at_ts(10);
        send_flit(down, memory_request(16'h0005), 2, 1, memory_request(16'h000D));
        at_ts(20);
        send_flit(up, memory_completion(16'h000D), 2, 1, memory_completion(16'h0005));
        at_ts(reuse);
        send_flit(down, memory_request(16'h0005));
        at_ts(40);
        send_flit(up, memory_completion(16'h0005));
        case_pair(0, 16'h000D, 1, 10);
        case_pair(0, 16'h0005, 1, 10);
        case_pair(0, 16'h0005, 1, 40 - reuse);
        case_end(j, $sformatf("reuse_after_completion at %0d", reuse), 3, 0, 0, 0);
      end

      // reuse_same_stamp
      case_begin(j);
      at_ts(10);
      send_flit(down, memory_request(16'h000B));
      at_ts(14);
      header_burst(up);
      at_ts(20);
      send_flit(down, memory_request(16'h000B));
      send_flit(up, memory_completion(16'h000B));
      at_ts(60);
      send_flit(up, memory_completion(16'h000B));
      case_pair(0, 16'h000B, 1, 0);
      case_end(j, "reuse_same_stamp", 1, 1, 1, 60);

      // same_cycle_pair
      case_begin(j);
      at_ts(10);
      send_flit(down, memory_request(16'h0005));
      at_ts(20);
      send_flit(up, memory_completion(16'h0005));
      at_ts(100);
      send_flit(down, memory_request(16'h0005));
      send_flit(up, memory_completion(16'h0005));
      at_ts(120);
      send_flit(up, memory_completion(16'h0005));
      case_pair(0, 16'h0005, 1, 10);
      case_pair(0, 16'h0005, 1, 0);
      case_end(j, "same_cycle_pair", 2, 1, 0, 0);

      // stale_completion
      case_begin(j);
      at_ts(10);
      send_flit(down, memory_request(16'h0007));
      at_ts(14);
      header_burst(up);
      at_ts(20);
      send_flit(up, memory_completion(16'h0007));
      at_ts(30);
      send_flit(down, memory_request(16'h0007));
      at_ts(70);
      send_flit(up, memory_completion(16'h0007));
      case_pair(0, 16'h0007, 1, 10);
      case_pair(0, 16'h0007, 1, 40);
      case_end(j, "stale_completion", 2, 0, 0, 60);
    end
    settle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // ORDER: a reused tag and an overtaking completion between the two directions
  // ---------------------------------------------------------------------------
  int unsigned order_start [2][7];

  // Both links run one case at once, with one stimulus each.
  task automatic order_begin();
    wait_core(40);
    @(posedge clk_core);
    case_base = cycle + 1;
    for (int j = 0; j < 2; j++) begin
      order_start[j] = '{link[j].pairs, link[j].unmatched, link[j].displaced, link[j].lost,
                         link[j].stale, link[j].holds, link[j].kept};
      case_pairs[j].delete();
      case_made[j].delete();
    end
    case_expected.delete();
    case_logging = 1;
  endtask

  // The model must make the case's pairs and counts, with the lookups it names waiting in
  // the hold lists (holds) and the completions that keep their reservation (kept), and the
  // scoreboard and the counters hold the design to it.
  task automatic order_end(string name, int cls, int tag, int pairs_made, int unmatched,
                           int holds, int kept);
    settle();
    case_logging = 0;
    for (int j = 0; j < 2; j++) begin
      int unsigned now [7];
      int          extra;
      now  = '{link[j].pairs, link[j].unmatched, link[j].displaced, link[j].lost, link[j].stale,
               link[j].holds, link[j].kept};
      if (now[0] - order_start[j][0] != pairs_made || now[1] - order_start[j][1] != unmatched ||
          now[2] != order_start[j][2] || now[3] != order_start[j][3] || now[4] != order_start[j][4] ||
          now[5] - order_start[j][5] != holds || now[6] - order_start[j][6] != kept)
        fail($sformatf("case %s link %0d: model counts %0d pairs, %0d unmatched, %0d displaced, %0d lost, %0d stale, %0d held, %0d kept",
                       name, j, now[0] - order_start[j][0], now[1] - order_start[j][1],
                       now[2] - order_start[j][2], now[3] - order_start[j][3],
                       now[4] - order_start[j][4], now[5] - order_start[j][5],
                       now[6] - order_start[j][6]));
      extra = match_case_pairs($sformatf("case %s link %0d", name, j), j);
      if (extra > 0)
        fail($sformatf("case %s link %0d: model makes %0d pairs the case does not", name, j,
                       extra));
      if (link[j].entry_valid[location(cls, tag)])
        fail($sformatf("case %s link %0d: the model leaves a request open", name, j));
      book[j].set_aside();
    end
    for (int k = 0; k < 4; k++)
      if (partition[k].stat[STAT_SLOT_DROPS] != 0)
        fail($sformatf("case %s: the model drops slots on port %0d", name, k));
  endtask

  function automatic int completion_dir(int cls);
    return cls == 1 ? 0 : 1;
  endfunction

  // Class 0 completes with an S2M NDR here, classes 1 and 2 with their Rsp.
  function automatic bit [95:0] order_completion(int cls, int tag);
    if (cls == 0)
      return make_message(3, $urandom % 16, tag, 32);
    return completion_message(cls, tag);
  endfunction

  // Two 256-byte flits of data headers, four to a slot, the last message of the second
  // being the completion.
  function automatic void completion_behind_headers(int p, bit [95:0] completion);
    for (int n = 0; n < 2; n++) begin
      flit_builder f;
      f = new(1);
      for (int g = 1; g <= 15; g++) begin
        bit [95:0] messages [$];
        for (int m = 0; m < 4; m++)
          messages.push_back(n == 1 && g == 15 && m == 3 ? completion :
                             make_message(2, $urandom % 16, $urandom % 65536, 32));
        f.set_slot(g, 1, messages);
      end
      for (int b = 0; b < 4; b++)
        port_queue[p].push_back(f.make_beat(b));
    end
  endfunction

  // R1 at 0, C1 at 25 behind 119 data headers in its partition, R2 reusing the tag on an
  // empty port at 26 to 29, and C2 at 150. R2 finds R1 open and waits in its hold list until
  // C1 has paired R1, so both transactions pair.
  task automatic test_order_reuse();
    localparam int C2_TS = 150;
    startup();
    for (int cls = 0; cls < 3; cls++) begin
      for (int reuse = 26; reuse <= 29; reuse++) begin
        int tag;
        tag = directed_tag(cls);
        order_begin();
        at_ts(0);
        for (int j = 0; j < 2; j++)
          send_flit(request_port(j, cls), request_message(cls, tag));
        at_ts(21);
        for (int j = 0; j < 2; j++)
          completion_behind_headers(completion_port(j, cls), order_completion(cls, tag));
        at_ts(reuse);
        for (int j = 0; j < 2; j++)
          send_flit(request_port(j, cls), request_message(cls, tag, 9));
        at_ts(C2_TS);
        for (int j = 0; j < 2; j++)
          send_flit(completion_port(j, cls), order_completion(cls, tag));
        case_pair(cls, tag, completion_dir(cls), 25);
        case_pair(cls, tag, completion_dir(cls), C2_TS - reuse);
        order_end($sformatf("order_reuse class %0d reuse at %0d", cls, reuse), cls, tag, 2, 0, 1, 0);
      end
      for (int j = 0; j < 2; j++)
        check_link(j);
    end
    for (int k = 0; k < 4; k++)
      check_partition(k, STAT_SLOT_DROPS, STAT_MESSAGE_DROPS);
  endtask

  // A request behind 24 dense slots in its partition, its completion on an idle port 1, 20
  // or 40 cycles after it at the tap, and another completion of the tag later. The first
  // completion finds no request, keeps its reservation, and pairs when it is retried after
  // the request, which leaves no request open. The second also keeps its reservation and is
  // unmatched at its retry.
  task automatic test_order_overtake();
    int gaps [3] = '{1, 20, 40};
    startup();
    for (int cls = 0; cls < 3; cls++) begin
      foreach (gaps[g]) begin
        int tag;
        int ahead;
        tag = directed_tag(cls);
        order_begin();
        at_ts(0);
        for (int j = 0; j < 2; j++) begin
          flit_builder f;
          bit [95:0]   messages [$];
          dense_burst(request_port(j, cls), 24);
          ahead = port_queue[request_port(j, cls)].size();
          f = new(1);
          messages.push_back(request_message(cls, tag));
          f.set_slot(15, 10, messages);
          for (int b = 0; b < 4; b++)
            port_queue[request_port(j, cls)].push_back(f.make_beat(b));
        end
        at_ts(ahead + gaps[g]);
        for (int j = 0; j < 2; j++)
          send_flit(completion_port(j, cls), completion_message(cls, tag));
        at_ts(ahead + 200);
        for (int j = 0; j < 2; j++)
          send_flit(completion_port(j, cls), completion_message(cls, tag));
        case_pair(cls, tag, completion_dir(cls), gaps[g]);
        order_end($sformatf("order_overtake class %0d gap %0d", cls, gaps[g]), cls, tag, 1, 1, 0, 2);
      end
      for (int j = 0; j < 2; j++)
        check_link(j);
    end
    for (int k = 0; k < 4; k++)
      check_partition(k, STAT_SLOT_DROPS, STAT_MESSAGE_DROPS);
  endtask

  // ---------------------------------------------------------------------------
  // ORDER STALL: a port of link 0 stops inside a 256-byte flit
  // ---------------------------------------------------------------------------
  // Port 0 stops after beat 1 of a flit whose last beat carries a message, while port 1
  // goes on with paired traffic. The open flit holds port 0's bound until it closes FLIT_GAP
  // cycles into the stop, which keeps port 1's waiting lookups in their hold lists no longer
  // than that. The late beats of the flit come at the end.
  task automatic order_stall(bit disable_port);
    string       name;
    flit_builder f;
    bit [95:0]   messages [$];
    int unsigned start [4];
    int unsigned framing;
    name = disable_port ? "order_stall with port 0 disabled" : "order_stall";
    f = new(1);
    messages.push_back(make_message(2, $urandom % 16, $urandom % 65536, 32));
    f.set_slot(15, 10, messages);

    // open transactions in both directions, then the stop
    start   = '{link[0].pairs, link[0].unmatched, link[0].lost, pairs[0].completions};
    set_sources(MODE_PAIRED, 4'b0011);
    wait_core(60);
    set_sources(MODE_OFF, 4'b0001);
    while (source[0].busy())
      @(posedge clk_core);
    framing = partition[0].stat[STAT_BEAT_DROPS];
    port_queue[0].push_back(f.make_beat(0));
    port_queue[0].push_back(f.make_beat(1));
    while (port_queue[0].size() > 0)
      @(posedge clk_core);
    if (disable_port)
      apb_write(ADDR_CTRL, 32'h1e);
    wait_core(150);

    // late beats, then every open transaction completed
    if (disable_port) begin
      apb_write(ADDR_CTRL, 32'h1f);
      wait_config();
    end
    @(posedge clk_core);
    port_queue[0].push_back(f.make_beat(2));
    port_queue[0].push_back(f.make_beat(3));
    drain_completions();
    settle();

    if (partition[0].stat[STAT_BEAT_DROPS] - framing != 3)
      fail($sformatf("%s: the model counts %0d framing events on port 0, 3 expected", name,
                     partition[0].stat[STAT_BEAT_DROPS] - framing));
    if (link[0].pairs - start[0] != pairs[0].completions - start[3] ||
        link[0].unmatched != start[1] || link[0].lost != start[2])
      fail($sformatf("%s: the model pairs %0d of %0d completions, %0d unmatched, %0d lost", name,
                     link[0].pairs - start[0], pairs[0].completions - start[3],
                     link[0].unmatched - start[1], link[0].lost - start[2]));
    if (trig_out[0] !== 1'b1)
      fail($sformatf("%s: trig_out[0] did not rise for a latency of 60", name));
    check_link(0);
    check_partition(0);
    check_partition(1);
  endtask

  task automatic test_order_stall();
    startup();
    apb_write(ADDR_THRESH, 60);
    apb_write(ADDR_CTRL, 32'h1f);
    wait_config();
    order_stall(0);
    clear_trigger(0);
    order_stall(1);
    clear_trigger(0);
    apb_write(ADDR_CTRL, CTRL_RESET);
    apb_write(ADDR_THRESH, THRESH_RESET);
    wait_config();
  endtask

  // ---------------------------------------------------------------------------
  // ORDER BACKLOG: a lasting one-sided backlog at the rated rate and at a lower one
  // ---------------------------------------------------------------------------
  localparam int BACKLOG_SLOTS = 24;

  // Flits of one slot of lookups on port p, one every interval cycles. A slot of four every
  // other cycle keeps the upstream lane queues at the backlog's depth, where one or two
  // messages to a slot would fill them and drop slots in the partition.
  task automatic lookup_stream(int p, int cycles, int interval, int count);
    int layout;
    layout = count == 4 ? 1 : 10;
    for (int c = 0; c < cycles; c += interval) begin
      flit_builder f;
      bit [95:0]   messages [$];
      f = new(0);
      for (int m = 0; m < count; m++) begin
        int offset;
        int size;
        layout_message(layout, m, offset, size);
        messages.push_back(source[p].lookup(cycle + 1, size, 1));
      end
      f.set_slot(1, layout, messages);
      port_queue[p].push_back(f.make_beat(0));
      wait_core(interval);
    end
  endtask

  task automatic read_unpaired(int j, output bit [31:0] value);
    apb_read(ADDR_UNPAIRED + 4 * j, value);
  endtask

  // Data headers on the upstream port of link 0, then lookups on both ports of the link.
  task automatic backlog_phase(int cycles, int interval, int count, ref bit [31:0] lost_seen);
    dense_burst(1, BACKLOG_SLOTS);
    wait_ports_idle();
    fork
      lookup_stream(0, cycles, interval, count);
      lookup_stream(1, cycles, interval, count);
      begin
        wait_core(cycles / 2);
        apb_read(ADDR_LOST, lost_seen);
      end
    join

    // drain the backlog first, since one completion a beat would fill the lane queues behind it
    settle();
    drain_completions();
    settle();
    for (int k = 0; k < 2; k++)
      if (partition[k].stat[STAT_SLOT_DROPS] != 0)
        fail($sformatf("order_backlog: the model drops slots on port %0d", k));
  endtask

  // Link 0's counters over a phase against the model's. Where drops is set the record path
  // may drop records, which the scoreboard then counts against REC_DROP0.
  function automatic void judge_link_change(string name, bit [31:0] at_start [5], bit [31:0] at_end [5],
                                            int unsigned model_start [4], bit drops = 0);
    if (at_end[0] - at_start[0] != link[0].pairs - model_start[0] ||
        at_end[1] - at_start[1] != link[0].unmatched - model_start[1] ||
        at_end[2] - at_start[2] != link[0].displaced - model_start[2] ||
        at_end[3] - at_start[3] != link[0].lost - model_start[3] ||
        (!drops && at_end[4] != at_start[4]))
      fail($sformatf("order_backlog %s: PAIRS0 +%0d, UNMATCHED0 +%0d, DISPLACED0 +%0d, LOST0 +%0d, REC_DROP0 +%0d, the model %0d, %0d, %0d, %0d, 0",
                     name, at_end[0] - at_start[0], at_end[1] - at_start[1], at_end[2] - at_start[2],
                     at_end[3] - at_start[3], at_end[4] - at_start[4], link[0].pairs - model_start[0],
                     link[0].unmatched - model_start[1], link[0].displaced - model_start[2],
                     link[0].lost - model_start[3]));
    if (!drops && book[0].pending != 0)
      fail($sformatf("order_backlog %s: %0d pair records never delivered", name, book[0].pending));
  endfunction

  // Fresh transactions on locations that the backlog phase left alone, each one pairing.
  task automatic fresh_pairs(longint touched [LOCATIONS]);
    bit [31:0]   at_start [5];
    bit [31:0]   at_end [5];
    int unsigned model_start [4];
    int          sent;
    int          loc;
    read_link(0, at_start);
    model_start = '{link[0].pairs, link[0].unmatched, link[0].displaced, link[0].lost};
    case_pairs[0].delete();
    case_expected.delete();
    case_logging = 1;
    sent = 0;
    loc  = 0;
    while (sent < 12) begin
      if (touched[loc] == pairs[0].free_at[loc] && !link[0].entry_valid[loc]) begin
        int cls;
        int tag;
        int latency;
        cls     = sent % 3;
        tag     = tag_at(cls, loc, 2);
        latency = 12 + 5 * sent;
        send_pair(0, cls, tag, latency);
        case_pair(cls, tag, completion_dir(cls), latency);
        wait_core(6);
        sent++;
      end
      loc = loc + 37 < LOCATIONS ? loc + 37 : loc + 37 - LOCATIONS;
    end
    settle();
    case_logging = 0;
    read_link(0, at_end);

    // model against the case
    if (link[0].pairs - model_start[0] != 12 || link[0].unmatched != model_start[1] ||
        link[0].displaced != model_start[2] || link[0].lost != model_start[3])
      fail($sformatf("order_backlog fresh pairs: the model counts %0d pairs, %0d unmatched, %0d displaced, %0d lost",
                     link[0].pairs - model_start[0], link[0].unmatched - model_start[1],
                     link[0].displaced - model_start[2], link[0].lost - model_start[3]));
    void'(match_case_pairs("order_backlog fresh pairs", 0));

    judge_link_change("fresh pairs", at_start, at_end, model_start);
  endtask

  // At the rated rate no lookup may be lost. The model is exact, and where a hold list is
  // full when a lookup must wait it leaves the request open or the completion unmatched as
  // the design does, so a sweep of the locations used finds the requests left open. The
  // record path drops what it cannot carry, and REC_DROP0 must count it. At one lookup every
  // four core cycles every record arrives.
  task automatic test_order_backlog();
    bit [31:0] start [5];
    bit [31:0] phase [5];
    bit [31:0] swept [5];
    bit [31:0] unpaired [2];
    bit [31:0] lost_seen;
    longint    touched [LOCATIONS];
    int        used [$];
    int        sent;
    int        received;
    int        open;
    int        open_model;
    int        unpaired_start;
    int        sweep_pairs;
    int unsigned overflows;
    int unsigned model_start [4];
    startup();
    for (int k = 0; k < 2; k++)
      check_partition(k, STAT_SLOT_DROPS, STAT_MESSAGE_DROPS);

    // RATED RATE
    read_link(0, start);
    read_unpaired(0, unpaired[0]);
    model_start    = '{link[0].pairs, link[0].unmatched, link[0].displaced, link[0].lost};
    overflows      = link[0].overflows;
    unpaired_start = link[0].unpaired;
    touched        = pairs[0].free_at;
    sent           = lookups_sent[0];
    received       = received_pairs[0];
    allow_drops[0] = 1;
    backlog_phase(240, 2, 4, lost_seen);
    sent     = lookups_sent[0] - sent;
    received = received_pairs[0] - received;
    read_link(0, phase);
    read_unpaired(0, unpaired[1]);
    $display("note: order_backlog rated: %0d lookups sent, LOST0 +%0d (+%0d at mid-phase), PAIRS0 +%0d, UNMATCHED0 +%0d, DISPLACED0 +%0d, %0d records, REC_DROP0 +%0d, %0d lookups found the hold list full",
             sent, phase[3] - start[3], lost_seen - start[3], phase[0] - start[0],
             phase[1] - start[1], phase[2] - start[2], received, phase[4] - start[4],
             link[0].overflows - overflows);
    if (lost_seen != start[3] || phase[3] != start[3])
      fail($sformatf("order_backlog rated: LOST0 +%0d (+%0d at mid-phase), expected +0",
                     phase[3] - start[3], lost_seen - start[3]));
    judge_link_change("rated", start, phase, model_start, 1);
    if (received + int'(phase[4] - start[4]) != int'(phase[0] - start[0]))
      fail($sformatf("order_backlog rated: %0d records for %0d pairs, REC_DROP0 +%0d", received,
                     phase[0] - start[0], phase[4] - start[4]));
    if (unpaired[1] - unpaired[0] != link[0].unpaired - unpaired_start)
      fail($sformatf("order_backlog rated: UNPAIRED0 +%0d, the model %0d", unpaired[1] - unpaired[0],
                     link[0].unpaired - unpaired_start));
    book[0].set_aside();
    begin
      pair_t missing [$];
      book[0].missing(missing);
      dropped_before[0] = missing.size();
    end
    allow_drops[0] = 0;

    // sweep of the locations used
    open_model = 0;
    foreach (touched[loc])
      if (touched[loc] != pairs[0].free_at[loc]) begin
        used.push_back(loc);
        open_model += link[0].entry_valid[loc];
      end
    sweep_pairs = link[0].pairs;
    @(posedge clk_core);
    for (int i = 0; i < used.size(); i += 2)
      send_flit(0, request_message(0, used[i]), i + 1 < used.size() ? 2 : 1, 1,
                i + 1 < used.size() ? request_message(0, used[i + 1]) : '0);
    settle();
    @(posedge clk_core);
    for (int i = 0; i < used.size(); i += 2)
      send_flit(1, order_completion(0, used[i]), i + 1 < used.size() ? 2 : 1, 1,
                i + 1 < used.size() ? order_completion(0, used[i + 1]) : '0);
    settle();
    read_link(0, swept);
    open = int'(swept[2] - phase[2]);
    $display("note: order_backlog sweep of %0d locations: %0d requests left open", used.size(), open);
    if (link[0].pairs - sweep_pairs != used.size() || swept[0] - phase[0] != used.size() ||
        swept[1] != phase[1] || swept[3] != phase[3] || open != open_model)
      fail($sformatf("order_backlog sweep of %0d locations: the model pairs %0d, PAIRS0 +%0d, UNMATCHED0 +%0d, LOST0 +%0d, %0d requests open, the model %0d",
                     used.size(), link[0].pairs - sweep_pairs, swept[0] - phase[0],
                     swept[1] - phase[1], swept[3] - phase[3], open, open_model));
    if (book[0].pending != 0)
      fail($sformatf("order_backlog sweep: %0d pair records never delivered", book[0].pending));

    // every lookup taken
    if (sent != 2 * int'(phase[0] - start[0]) + int'(phase[1] - start[1]) +
                int'(phase[2] - start[2]) + open)
      fail($sformatf("order_backlog rated: %0d lookups sent, %0d taken", sent,
                     2 * (phase[0] - start[0]) + (phase[1] - start[1]) + (phase[2] - start[2]) + open));

    // recovery
    fresh_pairs(touched);

    // ONE LOOKUP EVERY FOUR CORE CYCLES
    read_link(0, start);
    model_start = '{link[0].pairs, link[0].unmatched, link[0].displaced, link[0].lost};
    backlog_phase(480, 4, 1, lost_seen);
    read_link(0, phase);
    $display("note: order_backlog at one lookup in four cycles: PAIRS0 +%0d, UNMATCHED0 +%0d, LOST0 +%0d",
             phase[0] - start[0], phase[1] - start[1], phase[3] - start[3]);
    if (phase[3] != start[3] || lost_seen != start[3] || link[0].lost != model_start[3])
      fail($sformatf("order_backlog at one lookup in four cycles: LOST0 +%0d (+%0d at mid-phase), the model %0d",
                     phase[3] - start[3], lost_seen - start[3], link[0].lost - model_start[3]));
    judge_link_change("at one lookup in four cycles", start, phase, model_start);
    for (int k = 0; k < 2; k++)
      check_partition(k, STAT_SLOT_DROPS, STAT_MESSAGE_DROPS);
  endtask

  // ---------------------------------------------------------------------------
  // RATE BEHIND BURST: requests at the rated rate while the other direction drains
  // ---------------------------------------------------------------------------
  // Two 256-byte flits of 120 data headers upstream from cycle 0, then from cycle 1 one
  // 68-byte flit a cycle downstream for 40 cycles with per_flit requests each, on both
  // links. The completions follow 300 cycles later, one flit every four cycles. Every
  // request must pair and none may be lost.
  task automatic rate_burst(int per_flit);
    beat_t       idle;
    bit [31:0]   start [2][5];
    bit [31:0]   finish [2][5];
    bit [31:0]   drops [4][2];
    int          tags [$];
    int          total;
    string       name;
    name  = per_flit == 2 ? "rate_behind_burst, two requests a cycle" :
                            "rate_behind_burst, one request a cycle";
    total = 40 * per_flit;
    idle  = '{0, '0, '0};
    for (int j = 0; j < 2; j++)
      read_link(j, start[j]);
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 2; n++)
        apb_read(ADDR_DEC + 12'(64 * k + 4 * (STAT_SLOT_DROPS + n)), drops[k][n]);

    // burst and requests
    for (int i = 0; i < total; i++)
      tags.push_back(directed_tag(0));
    @(posedge clk_core);
    for (int j = 0; j < 2; j++) begin
      send_dense(2 * j + 1, 1, 15);
      send_dense(2 * j + 1, 1, 15);
      port_queue[2 * j].push_back(idle);
      for (int c = 0; c < 40; c++) begin
        if (per_flit == 2)
          send_flit(2 * j, request_message(0, tags[2 * c]), 2, 1, request_message(0, tags[2 * c + 1]));
        else
          send_flit(2 * j, request_message(0, tags[c]));
      end
    end
    wait_ports_idle();
    wait_core(300);

    // completions, NDR and DRS in turn
    foreach (tags[i]) begin
      for (int j = 0; j < 2; j++)
        send_flit(2 * j + 1, i % 2 ? completion_message(0, tags[i]) : order_completion(0, tags[i]));
      wait_core(4);
    end
    settle();

    for (int j = 0; j < 2; j++) begin
      read_link(j, finish[j]);
      $display("note: %s: link %0d PAIRS +%0d, LOST +%0d, UNMATCHED +%0d, DISPLACED +%0d", name, j,
               finish[j][0] - start[j][0], finish[j][3] - start[j][3], finish[j][1] - start[j][1],
               finish[j][2] - start[j][2]);
      if (finish[j][0] - start[j][0] != total || finish[j][3] != start[j][3] ||
          finish[j][1] != start[j][1])
        fail($sformatf("%s: link %0d PAIRS +%0d, LOST +%0d, UNMATCHED +%0d, expected +%0d, +0, +0",
                       name, j, finish[j][0] - start[j][0], finish[j][3] - start[j][3],
                       finish[j][1] - start[j][1], total));
    end
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 2; n++) begin
        bit [31:0] value;
        apb_read(ADDR_DEC + 12'(64 * k + 4 * (STAT_SLOT_DROPS + n)), value);
        if (value != drops[k][n])
          fail($sformatf("%s: DEC%0d_STAT%0d +%0d", name, k, STAT_SLOT_DROPS + n,
                         value - drops[k][n]));
      end
    for (int j = 0; j < 2; j++)
      check_link(j);
  endtask

  task automatic test_rate_behind_burst();
    startup();
    rate_burst(2);
    rate_burst(1);
  endtask

  // ---------------------------------------------------------------------------
  // TRIGGER BEHIND FLIT: a completion beside an open 256-byte flit of the other direction
  // ---------------------------------------------------------------------------
  // The other port's flit has four data headers in generic slot 15 and data in every other
  // slot. Its first beat comes lead cycles before the completion, and its later beats gap
  // idle cycles apart. A lead below 0 leaves the other port idle. The completion beat falls
  // in the first or the second core cycle of a half-rate cycle, as phase gives.
  task automatic flit_beside(int cls, int lead, int gap, int phase);
    flit_builder f;
    bit [95:0]   messages [$];
    beat_t       idle;
    int          tag;
    string       what;
    idle = '{0, '0, '0};
    tag  = directed_tag(cls);
    f    = new(1);
    for (int m = 0; m < 4; m++)
      messages.push_back(make_message(2, $urandom % 16, $urandom % 65536, 32));
    f.set_slot(15, 1, messages);
    if (lead < 0)
      what = "other port idle";
    else if (lead == 0)
      what = $sformatf("other flit in the same cycle, %0d idle cycles between its beats", gap);
    else
      what = $sformatf("other flit one cycle ahead, %0d idle cycles between its beats", gap);
    what = $sformatf("class %0d, %s, phase %0d", cls, what, phase);

    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      send_flit(request_port(j, cls), request_message(cls, tag));
    wait_core(60);
    apb_write(ADDR_TRIG_CLEAR, 3);
    wait_config();
    wait_core(30);

    wait_word_start();
    if ((phase + (lead > 0 ? lead : 0)) % 2 != 0)
      @(posedge clk_core);
    last_rise = '{-1, -1};
    for (int j = 0; j < 2; j++) begin
      if (lead >= 0)
        for (int b = 0; b < 4; b++) begin
          if (b > 0)
            repeat (gap) port_queue[request_port(j, cls)].push_back(idle);
          port_queue[request_port(j, cls)].push_back(f.make_beat(b));
        end
      repeat (lead > 0 ? lead : 0) port_queue[completion_port(j, cls)].push_back(idle);
      send_flit(completion_port(j, cls), completion_message(cls, tag));
    end
    wait_ports_idle();
    wait_core(60);

    for (int j = 0; j < 2; j++) begin
      $display("note: trigger_behind_flit link %0d, %s: trig_out %0d cycles after the completion beat",
               j, what, last_rise[j]);
      if (last_rise[j] < 0 || last_rise[j] > TRIGGER_LIMIT)
        fail($sformatf("trigger_behind_flit link %0d, %s: trig_out %0d cycles after the completion beat, limit %0d",
                       j, what, last_rise[j], TRIGGER_LIMIT));
    end
  endtask

  task automatic test_trigger_behind_flit();
    int gaps [3] = '{0, 1, 7};
    startup();
    apb_write(ADDR_THRESH, 0);
    apb_write(ADDR_THRESH + 4, 0);
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();
    for (int cls = 0; cls < 3; cls++)
      for (int phase = 0; phase < 2; phase++) begin
        flit_beside(cls, -1, 0, phase);
        for (int lead = 1; lead >= 0; lead--)
          foreach (gaps[g])
            flit_beside(cls, lead, gaps[g], phase);
      end
    apb_write(ADDR_TRIG_CLEAR, 3);
    apb_write(ADDR_CTRL, CTRL_RESET);
    apb_write(ADDR_THRESH, THRESH_RESET);
    apb_write(ADDR_THRESH + 4, THRESH_RESET);
    wait_config();
    settle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // BANK QUEUES: lookups by bank, their issue, losses and the record queues
  // ---------------------------------------------------------------------------
  // The reference model follows each bank queue cycle by cycle, so LOST and REC_DROP are
  // checked exactly. Each case also asks the model whether the stimulus did what the case
  // is written for, so that a change of the bench cannot leave a case empty.
  task automatic read_link(int j, output bit [31:0] value [5]);
    apb_read(ADDR_PAIRS + 4 * j, value[0]);
    apb_read(ADDR_UNMATCHED + 4 * j, value[1]);
    apb_read(ADDR_DISPLACED + 4 * j, value[2]);
    apb_read(ADDR_LOST + 4 * j, value[3]);
    apb_read(ADDR_REC_DROP + 4 * j, value[4]);
  endtask

  // Tag number i of a sweep, on its own location in bank sweep.
  function automatic int swept_tag(int cls, int sweep, int i);
    int loc;
    loc = 256 + 8 * (10 * (sweep / 2) + i) + sweep;
    return loc ^ cls;
  endfunction

  // A tag of class cls at location loc, with tag bits 15:10 set to high (below 4 for
  // classes 1 and 2).
  function automatic int tag_at(int cls, int loc, int high = 0);
    return (high << 10) | (loc ^ ((high << 2) | cls));
  endfunction

  // Location i of bank b among those the cases below use.
  function automatic int bank_location(int b, int i);
    return 8 * (80 + i) + b;
  endfunction

  // One group: up to two messages from each direction of link j, compacted in one core
  // cycle. A direction with none sends an idle beat, so the groups stay in step.
  function automatic void group_beat(int p, bit [95:0] messages [$]);
    beat_t idle;
    if (messages.size() == 0) begin
      idle.valid = 0;
      idle.data  = '0;
      idle.sb    = '0;
      port_queue[p].push_back(idle);
    end else begin
      send_flit(p, messages[0], messages.size(), 1, messages.size() > 1 ? messages[1] : '0);
    end
  endfunction

  function automatic void send_group(int j, bit [95:0] down [$], bit [95:0] up [$]);
    group_beat(2 * j, down);
    group_beat(2 * j + 1, up);
  endfunction

  // A request of class cls at loc, sent alone on its port.
  function automatic void open_at(int j, int cls, int loc, int high = 0);
    send_flit(request_port(j, cls), request_message(cls, tag_at(cls, loc, high)));
  endfunction

  // Completions, one a cycle on each link, for every entry the model holds open, so that
  // the next case starts from a closed table.
  task automatic close_open();
    settle();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int loc = 0; loc < LOCATIONS; loc++)
        if (link[j].entry_valid[loc]) begin
          bit [95:0] completion [$];
          bit [95:0] none [$];
          completion.push_back(completion_message(link[j].entry_cls[loc], link[j].entry_tag[loc]));
          if (link[j].entry_cls[loc] == 1)
            send_group(j, completion, none);
          else
            send_group(j, none, completion);
        end
    settle();
    for (int j = 0; j < 2; j++)
      for (int loc = 0; loc < LOCATIONS; loc++)
        if (link[j].entry_valid[loc])
          fail($sformatf("link %0d: location %03h still open in the model", j, loc));
  endtask

  int unsigned bank_start [2][5];

  function automatic void bank_case_begin();
    for (int j = 0; j < 2; j++)
      bank_start[j] = '{link[j].pairs, link[j].unmatched, link[j].displaced, link[j].lost,
                        link[j].unpaired};
  endfunction

  // The model's counts for the case on each link, which the case states, then the
  // design's counters against the model unless the case leaves them to a later one.
  task automatic bank_case_end(string name, int pairs_made, int unmatched, int displaced, int lost,
                               bit counters = 1);
    settle();
    for (int j = 0; j < 2; j++) begin
      int made [4];
      made = '{int'(link[j].pairs - bank_start[j][0]), int'(link[j].unmatched - bank_start[j][1]),
               int'(link[j].displaced - bank_start[j][2]), int'(link[j].lost - bank_start[j][3])};
      $display("note: %s link %0d: %0d pairs, %0d unmatched, %0d displaced, %0d lost", name, j,
               made[0], made[1], made[2], made[3]);
      if (made[0] != pairs_made || made[1] != unmatched || made[2] != displaced || made[3] != lost)
        fail($sformatf("case %s link %0d: the model counts %0d pairs, %0d unmatched, %0d displaced, %0d lost, the case %0d, %0d, %0d, %0d",
                       name, j, made[0], made[1], made[2], made[3], pairs_made, unmatched,
                       displaced, lost));
      if (counters)
        check_link(j);
    end
  endtask

  // Sweep of one bank per round: two requests per cycle into one bank, and the
  // completions of the later ones while those still wait behind them.
  task automatic bank_sweep(int flits);
    for (int sweep = 0; sweep < 8; sweep++) begin
      int cls;
      cls = sweep % 2;
      @(posedge clk_core);
      for (int j = 0; j < 2; j++)
        for (int i = 0; i < flits; i++)
          send_flit(request_port(j, cls), request_message(cls, swept_tag(cls, sweep, 2 * i)), 2,
                    1, request_message(cls, swept_tag(cls, sweep, 2 * i + 1)));
      wait_core(2 + sweep % 3);
      for (int i = 2; i < flits; i++) begin
        for (int j = 0; j < 2; j++)
          send_flit(completion_port(j, cls), completion_message(cls, swept_tag(cls, sweep, 2 * i)),
                    2, 1, completion_message(cls, swept_tag(cls, sweep, 2 * i + 1)));
        wait_core(1);
      end
      wait_core(20);
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 2; j++)
          send_flit(completion_port(j, cls), completion_message(cls, swept_tag(cls, sweep, i)));
      wait_core(60);
    end
  endtask

  task automatic test_bank_conflicts();
    bit [31:0] start [2][5];
    bit [31:0] value [2][5];
    startup();

    // Two requests per cycle into one bank, and the completions of the later ones while
    // those still wait, each of which must wait behind its own request. The sweep takes
    // both classes, so the completions come from either direction and in every lane of the
    // group, every bank, and three arrival offsets. Six requests and four completions stay
    // inside a bank queue. Ten requests and six completions overflow it, and the model
    // gives which lookups are lost.
    bank_case_begin();
    bank_sweep(3);
    bank_case_end("sweep of six", 48, 0, 0, 0);
    bank_case_begin();
    bank_sweep(5);
    settle();
    for (int j = 0; j < 2; j++) begin
      check_link(j);
      if (link[j].lost == bank_start[j][3])
        fail($sformatf("link %0d: the model loses no lookup in the sweep of ten", j));
    end
    close_open();
    for (int j = 0; j < 2; j++)
      read_link(j, start[j]);

    // Both links: class 0 tags 16i and 16i + 8 and class 1 tags 512 + 16i + 1 and
    // 512 + 16i + 9 all fall in bank 0, each on its own location, four requests a cycle.
    // Then one completion per cycle for each.
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 20; i++) begin
        send_flit(2 * j, request_message(0, 16 * i), 2, 1, request_message(0, 16 * i + 8));
        send_flit(2 * j + 1, request_message(1, 512 + 16 * i + 1), 2, 1,
                  request_message(1, 512 + 16 * i + 9));
      end
    wait_ports_idle();
    wait_core(60);
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 20; i++) begin
        send_flit(2 * j + 1, completion_message(0, 16 * i));
        send_flit(2 * j, make_message(2, 0, 0, 32));
        send_flit(2 * j + 1, completion_message(0, 16 * i + 8));
        send_flit(2 * j, make_message(2, 0, 0, 32));
        send_flit(2 * j, completion_message(1, 512 + 16 * i + 1));
        send_flit(2 * j + 1, make_message(2, 0, 0, 32));
        send_flit(2 * j, completion_message(1, 512 + 16 * i + 9));
        send_flit(2 * j + 1, make_message(2, 0, 0, 32));
      end
    settle();
    for (int j = 0; j < 2; j++) begin
      read_link(j, value[j]);
      judge_losses(j, "requests", 80, start[j], value[j], 1);
      start[j] = value[j];
      check_link(j);
    end

    // Both links: requests one per cycle into bank 3, then their completions four per
    // cycle into that bank's read port.
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 32; i++) begin
        send_flit(2 * j, request_message(0, 16 * i + 3));
        send_flit(2 * j, make_message(2, 0, 0, 32));
        send_flit(2 * j + 1, make_message(2, 0, 0, 32));
        send_flit(2 * j + 1, request_message(1, 512 + 16 * i + 2));
      end
    wait_ports_idle();
    wait_core(60);
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 32; i += 2) begin
        send_flit(2 * j + 1, completion_message(0, 16 * i + 3), 2, 1,
                  completion_message(0, 16 * i + 19));
        send_flit(2 * j, completion_message(1, 512 + 16 * i + 2), 2, 1,
                  completion_message(1, 512 + 16 * i + 18));
      end
    settle();
    for (int j = 0; j < 2; j++) begin
      read_link(j, value[j]);
      judge_losses(j, "completions", 64, start[j], value[j], 0);
      check_link(j);
    end
    for (int k = 0; k < 4; k++)
      check_partition(k, STAT_FLITS, STAT_MESSAGE_DROPS);
    close_open();

    bank_queue_fill();
    bank_second_issue();
    bank_same_location();
    bank_reuse_in_queue();
    bank_records_together();
    bank_record_overflow();
    bank_reset_queued();
  endtask

  // Counters of one lossy phase of n transactions on link j.
  function automatic void judge_losses(int j, string what, int n, bit [31:0] start [5],
                                       bit [31:0] value [5], bit requests_lost);
    int pairs_made;
    int unmatched;
    int displaced;
    int lost;
    pairs_made = int'(value[0] - start[0]);
    unmatched  = int'(value[1] - start[1]);
    displaced  = int'(value[2] - start[2]);
    lost       = int'(value[3] - start[3]);
    $display("note: link %0d, %0d %s into one bank: %0d lost, %0d pairs, %0d unmatched", j, n,
             what, lost, pairs_made, unmatched);
    if (lost == 0)
      fail($sformatf("link %0d: no lookup lost with four %s per cycle into one bank", j, what));
    // A lost request leaves its completion without a request, which is held and counted as
    // unmatched when due, or lost itself when it finds the hold list full.
    if ((requests_lost ? unmatched + lost != 2 * (n - pairs_made) || pairs_made + lost < n :
                         pairs_made + lost != n || unmatched != 0) || displaced != 0)
      fail($sformatf("link %0d: %0d %s gave %0d pairs, %0d lost, %0d unmatched, %0d displaced",
                     j, n, what, pairs_made, lost, unmatched, displaced));
    if (value[4] != 0 || received_pairs[j] != value[0])
      fail($sformatf("link %0d: %0d pair records for %0d pairs, REC_DROP%0d %0d", j,
                     received_pairs[j], value[0], j, value[4]));
  endfunction

  // Four requests a cycle into bank 5: the queue takes four, then four more while one
  // issues, then two of the third group, and the two upstream requests of that group are
  // lost. Their completions are unmatched.
  task automatic bank_queue_fill();
    bank_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int g = 0; g < 3; g++) begin
        bit [95:0] down [$];
        bit [95:0] up [$];
        for (int i = 0; i < 2; i++) begin
          down.push_back(request_message(0, tag_at(0, bank_location(5, 4 * g + i))));
          up.push_back(request_message(1, tag_at(1, bank_location(5, 4 * g + 2 + i))));
        end
        send_group(j, down, up);
      end
    settle();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 12; i++) begin
        int cls;
        cls = i % 4 < 2 ? 0 : 1;
        send_flit(completion_port(j, cls), completion_message(cls, tag_at(cls, bank_location(5, i))));
      end
    bank_case_end("queue fill", 10, 2, 0, 2);
  endtask

  // Groups of two requests and two completions of other locations into bank 6. From the
  // third cycle the head and the entry behind it issue together, two a cycle. The space for
  // a group counts the entry behind the head as staying, so the third and fourth groups
  // lose two lookups each, and five would be lost at one issue a cycle.
  task automatic bank_second_issue();
    bank_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 8; i++)
        open_at(j, 0, bank_location(6, 10 + i));
    settle();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int g = 0; g < 4; g++) begin
        bit [95:0] down [$];
        bit [95:0] up [$];
        for (int i = 0; i < 2; i++) begin
          down.push_back(request_message(0, tag_at(0, bank_location(6, 2 * g + i))));
          up.push_back(completion_message(0, tag_at(0, bank_location(6, 10 + 2 * g + i))));
        end
        send_group(j, down, up);
      end
    settle();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 8; i++)
        send_flit(completion_port(j, 0), completion_message(0, tag_at(0, bank_location(6, i))));
    bank_case_end("second issue", 12, 0, 0, 4);
    close_open();
  endtask

  // The entry behind the head never issues with it when it has the head's location. First
  // a request and its own completion with one timestamp in each of six groups, then groups
  // of two requests and two completions, in which the second request and the first
  // completion share a location.
  task automatic bank_same_location();
    bank_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int g = 0; g < 6; g++) begin
        bit [95:0] down [$];
        bit [95:0] up [$];
        down.push_back(request_message(0, tag_at(0, bank_location(7, g))));
        up.push_back(completion_message(0, tag_at(0, bank_location(7, g))));
        send_group(j, down, up);
      end
    bank_case_end("request and completion in one group", 6, 0, 0, 0);

    bank_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 3; i++)
        open_at(j, 0, bank_location(7, 30 + i));
    settle();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int g = 0; g < 3; g++) begin
        bit [95:0] down [$];
        bit [95:0] up [$];
        down.push_back(request_message(0, tag_at(0, bank_location(7, 10 + g))));
        down.push_back(request_message(0, tag_at(0, bank_location(7, 20 + g))));
        up.push_back(completion_message(0, tag_at(0, bank_location(7, 20 + g))));
        up.push_back(completion_message(0, tag_at(0, bank_location(7, 30 + g))));
        send_group(j, down, up);
      end
    bank_case_end("same location behind the head", 4, 0, 0, 2);
    close_open();
  endtask

  // A completion and the reuse of its tag one cycle later, both waiting in the queue of
  // bank 2 behind four requests. The request issues in the cycle after the completion and
  // sees its pair's clear, so it is not displaced and the entry stays open for it.
  task automatic bank_reuse_in_queue();
    bank_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      open_at(j, 0, bank_location(2, 0));
    wait_core(30);
    for (int j = 0; j < 2; j++) begin
      bit [95:0] down [$];
      bit [95:0] up [$];
      bit [95:0] none [$];
      for (int i = 1; i <= 2; i++) begin
        down.push_back(request_message(0, tag_at(0, bank_location(2, i))));
        up.push_back(request_message(1, tag_at(1, bank_location(2, 2 + i))));
      end
      send_group(j, down, up);
      up.delete();
      up.push_back(completion_message(0, tag_at(0, bank_location(2, 0))));
      send_group(j, none, up);
      down.delete();
      down.push_back(request_message(0, tag_at(0, bank_location(2, 0)), 9));
      send_group(j, down, none);
    end
    wait_core(40);
    for (int j = 0; j < 2; j++)
      send_flit(completion_port(j, 0), completion_message(0, tag_at(0, bank_location(2, 0))));
    settle();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 1; i <= 4; i++) begin
        int cls;
        cls = i <= 2 ? 0 : 1;
        send_flit(completion_port(j, cls), completion_message(cls, tag_at(cls, bank_location(2, i))));
      end
    bank_case_end("reuse in the queue", 6, 0, 0, 0);
  endtask

  // Banks take roles in a staircase: role k falls on bank k + turn (modulo 8). Even roles
  // take class 1 pairs (completions downstream) and odd roles class 0 (upstream), so every
  // group holds two of each.
  function automatic int stair_bank(int role, int turn);
    return (role + turn) % BANKS;
  endfunction

  function automatic int stair_class(int role);
    return role % 2 == 0 ? 1 : 0;
  endfunction

  // Requests for a staircase at locations first and up, one a cycle on each port and never
  // two in a row to one bank.
  function automatic void stair_requests(int j, int steps [4], int first, int turn,
                                         int skip_role = -1, int skip_place = -1);
    for (int i = 0; i < 2 * steps[0]; i++)
      for (int k = 0; k < BANKS; k++)
        if (i < 2 * steps[k / 2] && !(k == skip_role && i == skip_place))
          open_at(j, stair_class(k), bank_location(stair_bank(k, turn), first + i));
  endfunction

  // Pairing completions two a cycle into each of roles 2p and 2p + 1 for steps[p] cycles,
  // pair after pair. A bank issues one completion a cycle, so a bank that took 2n pairs n
  // cycles before the last pair of banks ends its backlog with them.
  function automatic void staircase(int j, int steps [4], int first, int turn);
    for (int p = 0; p < 4; p++)
      for (int step = 0; step < steps[p]; step++) begin
        bit [95:0] down [$];
        bit [95:0] up [$];
        for (int i = 0; i < 2; i++) begin
          int place;
          place = first + 2 * step + i;
          down.push_back(completion_message(1, tag_at(1, bank_location(stair_bank(2 * p, turn), place))));
          up.push_back(completion_message(0, tag_at(0, bank_location(stair_bank(2 * p + 1, turn), place))));
        end
        send_group(j, down, up);
      end
  endfunction

  // Eight banks pair in one cycle at the end of a staircase of 4, 2, 1 and 1 cycles. The
  // record port may take the eight in any bank order, each exactly once, and one pair over
  // the threshold counts the older pairs of its cycle. Each bank takes the trigger as the
  // oldest pair of the eight and as the youngest, so that it is compared both ways with
  // every other bank. The ages are told apart by wrapping cycle numbers, so each of these
  // runs at both halves of a 64-cycle period.
  task automatic bank_records_together();
    int steps [4] = '{4, 2, 1, 1};
    int first = 14;
    apb_write(ADDR_THRESH, 100);
    apb_write(ADDR_THRESH + 4, 100);
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();
    for (int round = 0; round < 4 * BANKS; round++) begin
      int bank;
      int role;
      int turn;
      int last;
      bank = round % BANKS;
      role = (round / BANKS) % 2 == 0 ? 0 : BANKS - 1;
      turn = (bank - role + BANKS) % BANKS;
      last = first + 2 * steps[role / 2] - 1;
      bank_case_begin();
      @(posedge clk_core);
      for (int j = 0; j < 2; j++)
        open_at(j, stair_class(role), bank_location(bank, last));
      wait_core(60);
      for (int j = 0; j < 2; j++)
        stair_requests(j, steps, first, turn, role, last - first);
      wait_ports_idle();
      wait_core(40);
      while (cycle % 64 != 32 * (round / (2 * BANKS)))
        @(posedge clk_core);
      wait_word_start();
      for (int j = 0; j < 2; j++) begin
        link[j].widest = 0;
        staircase(j, steps, first, turn);
      end
      bank_case_end($sformatf("eight banks in one cycle, trigger in bank %0d as the %s", bank,
                              role == 0 ? "oldest" : "youngest"), 32, 0, 0, 0, round % BANKS == BANKS - 1);
      for (int j = 0; j < 2; j++)
        if (link[j].widest != BANKS)
          fail($sformatf("link %0d: the model makes at most %0d pairs in one cycle of the staircase",
                         j, link[j].widest));
      for (int j = 0; j < 2; j++) begin
        if (trig_out[j] !== 1'b1)
          fail($sformatf("trig_out[%0d] low after a pair over the threshold among eight", j));
        check_event(j);
        clear_trigger(j);
      end
    end
    apb_write(ADDR_THRESH, THRESH_RESET);
    apb_write(ADDR_THRESH + 4, THRESH_RESET);
    apb_write(ADDR_CTRL, CTRL_RESET);
    wait_config();
  endtask

  // A staircase of 7, 3, 2 and 1 cycles: six to eight banks pair in each of four cycles
  // while four records a cycle drain. It runs once with each bank in the first role, each
  // turn one cycle later in the drain's rotation, so that every bank's record queue
  // overflows in every phase of the drain. The records lost at the bank record queues are
  // counted in REC_DROP, and they must be the ones that one phase of the drain's rotation
  // loses.
  task automatic bank_record_overflow();
    pair_t missing_before [$];
    int    steps [4] = '{7, 3, 2, 1};
    for (int j = 0; j < 2; j++)
      for (int v = 0; v < DRAIN_VARIANTS; v++) begin
        link[j].record_dropped[v].delete();
        link[j].record_dropped_bank[v].delete();
      end
    for (int j = 0; j < 2; j++) begin
      book[j].missing(missing_before);
      if (missing_before.size() != 0)
        fail($sformatf("link %0d: %0d pair records missing before the record queue case", j,
                       missing_before.size()));
    end
    allow_drops = '{1, 1};
    for (int turn = 0; turn < BANKS; turn++) begin
      bank_case_begin();
      @(posedge clk_core);
      for (int j = 0; j < 2; j++)
        stair_requests(j, steps, 0, turn);
      settle();
      while (cycle % BANKS != turn)
        @(posedge clk_core);
      wait_word_start();
      for (int j = 0; j < 2; j++)
        staircase(j, steps, 0, turn);
      bank_case_end($sformatf("record queue overflow, turn %0d", turn), 52, 0, 0, 0);
    end

    for (int j = 0; j < 2; j++) begin
      pair_t missing [$];
      int    ids [$];
      int    matched;
      book[j].missing(missing);
      foreach (missing[i])
        ids.push_back(missing[i].completion_id);
      ids.sort();
      matched = -1;
      for (int v = 0; v < DRAIN_VARIANTS; v++) begin
        int dropped [$];
        bit banks [BANKS];
        dropped = link[j].record_dropped[v];
        dropped.sort();
        if (dropped == ids && matched < 0)
          matched = v;
        banks = '{default: 0};
        foreach (link[j].record_dropped_bank[v][i])
          banks[link[j].record_dropped_bank[v][i]] = 1;
        for (int b = 0; b < BANKS; b++)
          if (!banks[b])
            fail($sformatf("link %0d: drain variant %0d loses no record of bank %0d in the record queue case",
                           j, v, b));
      end
      $display("note: link %0d: %0d records dropped at the bank record queues, drain variant %0d",
               j, ids.size(), matched);
      if (matched < 0)
        fail($sformatf("link %0d: the %0d records missing are not those of any phase of the drain",
                       j, ids.size()));
    end

    // The pair stored next after a drop has a time record ahead of it. That pair can be
    // one of the burst from another bank, so check_link looks for the time record between
    // the pairs made well before and well after each drop.
    allow_drops = '{0, 0};
  endtask

  // A core reset while bank 1 holds a request and a completion queued behind eight
  // completions of identities that are not open: after release the counters and event
  // registers read 0, nothing that was queued reaches the table, and no record made before
  // the reset leaves.
  task automatic bank_reset_queued();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      open_at(j, 0, bank_location(1, 1));
    settle();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++) begin
      bit [95:0] down [$];
      bit [95:0] up [$];
      for (int g = 0; g < 2; g++) begin
        down.delete();
        up.delete();
        for (int i = 0; i < 2; i++) begin
          down.push_back(completion_message(1, tag_at(1, bank_location(1, 8 + 4 * g + i), 1)));
          up.push_back(completion_message(0, tag_at(0, bank_location(1, 10 + 4 * g + i), 1)));
        end
        send_group(j, down, up);
      end
      down.delete();
      up.delete();
      down.push_back(request_message(0, tag_at(0, bank_location(1, 2))));
      up.push_back(completion_message(0, tag_at(0, bank_location(1, 1))));
      send_group(j, down, up);
    end

    // The last two lookups wait about six cycles in the queue, and the reset reaches the
    // tracker in the middle of that wait.
    wait_core(13);
    core_reset(20);
    wait_core(4);
    wait_config();
    check_counters();
    check_event(0);
    check_event(1);

    bank_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      for (int i = 1; i <= 2; i++)
        send_flit(completion_port(j, 0), completion_message(0, tag_at(0, bank_location(1, i))));
    settle();
    for (int j = 0; j < 2; j++)
      send_pair(j, 0, tag_at(0, bank_location(1, 2)), 20);
    bank_case_end("after a reset with lookups queued", 1, 2, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // HOLD LISTS: the rules that the other runs leave out, in bank 5 of both links
  // ---------------------------------------------------------------------------

  int unsigned hold_start [2][6];

  function automatic int hold_location(int b, int i);
    return bank_location(b, 30 + i);
  endfunction

  // Each case starts with the trigger cleared, so the first pair of the case on each link
  // raises trig_out in the cycle that the model gives it.
  task automatic hold_case_begin();
    apb_write(ADDR_TRIG_CLEAR, 3);
    wait_config();
    bank_case_begin();
    for (int j = 0; j < 2; j++)
      hold_start[j] = '{link[j].holds, link[j].kept, link[j].overflows, link[j].stayed,
                        link[j].blocked, link[j].stale};
  endtask

  // The case's counts as bank_case_end takes them, and the model must take the hold list
  // path the case is written for: at least the given rise of holds, kept reservations, full
  // lists, entries left behind the head, cycles of a blocked retry and stale completions.
  task automatic hold_case_end(string name, int pairs_made, int unmatched, int displaced,
                               int unsigned least [6], int lost = 0);
    string what [6] = '{"holds", "kept reservations", "full lists", "entries left behind the head",
                        "blocked retries", "stale completions"};
    bank_case_end(name, pairs_made, unmatched, displaced, lost);
    for (int j = 0; j < 2; j++) begin
      int unsigned now [6];
      now = '{link[j].holds, link[j].kept, link[j].overflows, link[j].stayed, link[j].blocked,
              link[j].stale};
      for (int n = 0; n < 6; n++)
        if (now[n] - hold_start[j][n] < least[n])
          fail($sformatf("case %s link %0d: the model counts %0d %s, at least %0d expected", name, j,
                         now[n] - hold_start[j][n], what[n], least[n]));
    end
  endtask

  // Each case runs in every bank of both links, since each bank has its own hold list.
  task automatic test_hold_lists();
    hold_chain = $test$plusargs("hold_chain");
    startup();
    apb_write(ADDR_THRESH, 0);
    apb_write(ADDR_THRESH + 4, 0);
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();
    for (int b = 0; b < 8; b++) begin
      hold_cases(b);
      run_entry_cases(b);
    end
    apb_write(ADDR_TRIG_CLEAR, 3);
    apb_write(ADDR_CTRL, CTRL_RESET);
    apb_write(ADDR_THRESH, THRESH_RESET);
    apb_write(ADDR_THRESH + 4, THRESH_RESET);
    wait_config();
    settle();
    check_counters();
  endtask

  task automatic hold_cases(int b);
    int        tags [12];
    int        fill [16];
    int        ahead;
    bit [95:0] none [$];
    foreach (tags[i])
      tags[i] = tag_at(0, hold_location(b, i));
    foreach (fill[i])
      fill[i] = tag_at(0, 8 * (10 + i) + b);

    // The head request waits for an open location and takes the cycle's entry, so the
    // completion behind it stays in the queue for a cycle.
    hold_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      send_group(j, '{request_message(0, tags[0]), request_message(0, tags[1])}, none);
    wait_core(40);
    for (int j = 0; j < 2; j++)
      send_group(j, '{request_message(0, tags[0], 9)}, '{completion_message(0, tags[1])});
    wait_core(80);
    for (int j = 0; j < 2; j++)
      send_group(j, none, '{completion_message(0, tags[0])});
    hold_case_end($sformatf("completion behind a waiting request in bank %0d", b), 2, 0, 1, '{1, 0, 0, 1, 0, 0});

    // A completion and a reused class 1 request in one upstream slot: the request behind the
    // completion must wait, so it stays in the queue for a cycle.
    hold_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      send_group(j, '{request_message(0, tags[2])}, '{request_message(1, tag_at(1, hold_location(b, 3)))});
    wait_core(40);
    for (int j = 0; j < 2; j++)
      send_group(j, none, '{completion_message(0, tags[2]),
                            request_message(1, tag_at(1, hold_location(b, 3)), 9)});
    wait_core(80);
    for (int j = 0; j < 2; j++)
      send_group(j, '{completion_message(1, tag_at(1, hold_location(b, 3)))}, none);
    hold_case_end($sformatf("waiting request behind a completion in bank %0d", b), 2, 0, 1, '{1, 0, 0, 1, 0, 0});

    // A completion with no request keeps its entry, and a second one of its tag behind a
    // request stays in the queue, then waits behind the first. Both end unmatched.
    hold_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      send_group(j, none, '{completion_message(0, tags[4])});
    wait_core(4);
    for (int j = 0; j < 2; j++)
      send_group(j, '{request_message(0, tags[5])}, '{completion_message(0, tags[4])});
    wait_core(100);
    for (int j = 0; j < 2; j++)
      send_group(j, none, '{completion_message(0, tags[5])});
    hold_case_end($sformatf("completion behind a held one of its tag in bank %0d", b), 1, 2, 0, '{1, 1, 0, 1, 0, 0});

    // Two identities on one location: a class 1 request open there, a class 0 request held
    // up behind 24 dense slots in its partition and its completion 10 cycles later on an
    // idle port. The completion finds the other identity, keeps its entry and is due first,
    // but waits for the held request of its index, which displaces the open one.
    hold_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      send_group(j, none, '{request_message(1, tag_at(1, hold_location(b, 6)))});
    wait_core(30);
    @(posedge clk_core);
    for (int j = 0; j < 2; j++) begin
      dense_burst(2 * j, 24);
      ahead = port_queue[2 * j].size();
      send_flit(2 * j, request_message(0, tags[6]));
    end
    wait_core(ahead + 10);
    for (int j = 0; j < 2; j++)
      send_flit(2 * j + 1, completion_message(0, tags[6]));
    hold_case_end($sformatf("completion due before the request of its index in bank %0d", b), 1, 0, 1, '{1, 1, 0, 0, 1, 0});

    // Two identities on one location, reaching the bank out of timestamp order: a class 0
    // request at t behind 24 dense slots, its completion at t + 2 and a class 1 request to
    // the location at t + 4 on the idle port. The completion keeps its entry and the class 1
    // request waits behind it, while the class 0 request, the oldest, must not wait behind
    // the class 1 request. Both pairs are made.
    hold_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++) begin
      dense_burst(2 * j, 24);
      ahead = port_queue[2 * j].size();
      send_flit(2 * j, request_message(0, tag_at(0, hold_location(b, 12))));
    end
    wait_core(ahead + 2);
    for (int j = 0; j < 2; j++)
      send_flit(2 * j + 1, completion_message(0, tag_at(0, hold_location(b, 12))));
    wait_core(2);
    for (int j = 0; j < 2; j++)
      send_flit(2 * j + 1, request_message(1, tag_at(1, hold_location(b, 12))));
    wait_core(150);
    for (int j = 0; j < 2; j++)
      send_flit(2 * j, completion_message(1, tag_at(1, hold_location(b, 12))));
    hold_case_end($sformatf("requests of two directions out of order in bank %0d", b), 2, 0, 0, '{1, 1, 0, 0, 0, 0});

    // A completion behind 24 dense slots and a reuse of its tag on an idle port: the request
    // is written, and the completion, older than it, is unmatched at its first read.
    hold_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++) begin
      dense_burst(2 * j + 1, 24);
      ahead = port_queue[2 * j + 1].size();
      send_flit(2 * j + 1, completion_message(0, tags[7]));
    end
    wait_core(ahead + 5);
    for (int j = 0; j < 2; j++)
      send_flit(2 * j, request_message(0, tags[7]));
    wait_core(120);
    for (int j = 0; j < 2; j++)
      send_flit(2 * j + 1, completion_message(0, tags[7]));
    hold_case_end($sformatf("stale completion in bank %0d", b), 1, 1, 0, '{0, 0, 0, 0, 0, 1});

    // Sixteen completions with no request, in two flits six cycles apart, fill the list
    // while 24 dense slots hold the other direction's bound, and a seventeenth behind one of
    // them must wait and is lost.
    hold_case_begin();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      dense_burst(2 * j, 24);
    for (int n = 0; n < 2; n++) begin
      for (int j = 0; j < 2; j++) begin
        flit_builder f;
        bit [95:0]   messages [$];
        f = new(0);
        for (int s = 1; s <= 2; s++) begin
          messages.delete();
          for (int i = 0; i < 4; i++)
            messages.push_back(completion_message(0, fill[8 * n + 4 * (s - 1) + i]));
          f.set_slot(s, 1, messages);
        end
        port_queue[2 * j + 1].push_back(f.make_beat(0));
      end
      wait_core(6);
    end
    wait_core(2);
    for (int j = 0; j < 2; j++)
      send_flit(2 * j + 1, completion_message(0, fill[0]));
    hold_case_end($sformatf("completion that must wait on a full list in bank %0d", b), 0, 16, 0, '{0, 16, 1, 0, 0, 0}, 1);
  endtask

  // ---------------------------------------------------------------------------
  // HOLD LIST ENTRIES: each entry number with each kind and order
  // ---------------------------------------------------------------------------
  // The design takes the lowest free entry of a bank's hold list, while the model keeps its
  // list in age order, so the bench follows the entry of each lookup beside the model.
  typedef struct {
    int     kind;
    int     loc;
    int     entry;
    longint due;
    longint left;           // cycle of its retry or its outcome
  } entry_use_t;

  int         entry_message [2][BANKS][HOLD];   // message id + 1 in each entry, 0 when free
  int         entry_record [2][BANKS][HOLD];    // its place in entry_uses
  entry_use_t entry_uses [2][BANKS][$];
  bit         entry_following = 0;          // a case records the entries it takes

  // Called after each model cycle. Entries that left are free in the same cycle, and a
  // new entry takes the lowest free one.
  function automatic void follow_entries(int j);
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < HOLD; e++)
        if (entry_message[j][b][e] != 0) begin
          bit present;
          int place;
          present = 0;
          place   = entry_record[j][b][e];
          foreach (link[j].hold[b][i])
            if (link[j].hold[b][i].l.m.id + 1 == entry_message[j][b][e]) begin
              present = 1;
              if (place >= 0)
                entry_uses[j][b][place].due = link[j].hold[b][i].due;
            end
          if (!present) begin
            if (place >= 0)
              entry_uses[j][b][place].left = link[j].stepped - 1;
            entry_message[j][b][e] = 0;
          end
        end
      foreach (link[j].hold[b][i]) begin
        bit known;
        known = 0;
        for (int e = 0; e < HOLD; e++)
          known |= entry_message[j][b][e] == link[j].hold[b][i].l.m.id + 1;
        if (!known)
          for (int e = 0; e < HOLD; e++)
            if (entry_message[j][b][e] == 0) begin
              entry_use_t fresh;
              fresh.kind  = link[j].hold[b][i].l.m.kind;
              fresh.loc   = location(link[j].hold[b][i].l.m.cls, link[j].hold[b][i].l.m.tag);
              fresh.entry = e;
              fresh.due   = link[j].hold[b][i].due;
              fresh.left  = -1;
              entry_message[j][b][e] = link[j].hold[b][i].l.m.id + 1;
              entry_record[j][b][e]  = entry_following ? entry_uses[j][b].size() : -1;
              if (entry_following)
                entry_uses[j][b].push_back(fresh);
              break;
            end
      end
    end
  endfunction

  // Use n (from 0) of location loc by a lookup of the kind since the case began.
  function automatic int entry_use(int j, int b, int kind, int loc, int n);
    foreach (entry_uses[j][b][i])
      if (entry_uses[j][b][i].kind == kind && entry_uses[j][b][i].loc == loc) begin
        if (n == 0)
          return i;
        n--;
      end
    return -1;
  endfunction

  // What a case expects of the model: its counts, and the entry that use n of a location
  // by a lookup of the kind takes, where delay (if not negative) is the number of cycles
  // from its due cycle to its retry.
  typedef struct {
    int kind;
    int loc;
    int n;
    int entry;
    int delay;
  } entry_expect_t;

  string         entry_name;
  int            entry_counts [3];          // pairs, unmatched, displaced
  int unsigned   entry_least [6];           // as hold_case_end takes them
  entry_expect_t entry_expects [$];

  function automatic void expect_entry(int kind, int loc, int n, int entry, int delay = -1);
    entry_expects.push_back('{kind, loc, n, entry, delay});
  endfunction

  function automatic void check_entries(int b);
    foreach (entry_expects[x]) begin
      entry_expect_t e;
      string         what;
      e    = entry_expects[x];
      what = $sformatf("%s %0d of location %03h", e.kind == KIND_REQUEST ? "request" : "completion",
                       e.n, e.loc);
      for (int j = 0; j < 2; j++) begin
        int place;
        place = entry_use(j, b, e.kind, e.loc, e.n);
        if (place < 0)
          fail($sformatf("case %s link %0d: the model takes no hold list entry for %s", entry_name,
                         j, what));
        else if (entry_uses[j][b][place].entry != e.entry)
          fail($sformatf("case %s link %0d: %s takes entry %0d, the case is written for %0d",
                         entry_name, j, what, entry_uses[j][b][place].entry, e.entry));
        else if (e.delay >= 0 &&
                 entry_uses[j][b][place].left - entry_uses[j][b][place].due != e.delay)
          fail($sformatf("case %s link %0d: %s is retried %0d cycles after its due cycle %0d, the case is written for %0d",
                         entry_name, j, what,
                         entry_uses[j][b][place].left - entry_uses[j][b][place].due,
                         entry_uses[j][b][place].due, e.delay));
      end
    end
  endfunction

  // Location i of bank b among those the entry cases use.
  function automatic int entry_location(int b, int i);
    return 8 * (40 + i) + b;
  endfunction

  // Beats queued while a port is idle go out from the next cycle, one a cycle, so place n
  // of the queue is n cycles later.
  function automatic void idle_to(int p, int at);
    beat_t idle;
    idle.valid = 0;
    idle.data  = '0;
    idle.sb    = '0;
    while (port_queue[p].size() < at)
      port_queue[p].push_back(idle);
  endfunction

  function automatic void beat_at(int p, int at, beat_t beat);
    idle_to(p, at);
    port_queue[p].push_back(beat);
  endfunction

  // One 68-byte flit with up to four 32-bit messages in generic slot 1.
  function automatic beat_t slot_beat(bit [95:0] messages [$]);
    int          layouts [5] = '{0, 10, 9, 8, 1};
    flit_builder f;
    f = new(0);
    f.set_slot(1, layouts[messages.size()], messages);
    return f.make_beat(0);
  endfunction

  // The entry cases run in a process of their own, as the composite checks do, which keeps
  // them out of the routine that the simulator builds from all tests.
  int entry_bank;
  bit hold_chain = 0;
  int entry_requests = 0;
  int entry_served = 0;

  initial begin : entry_server
    forever begin
      wait (entry_requests > entry_served);
      entry_cases(entry_bank);
      entry_served++;
    end
  end

  task automatic run_entry_cases(int b);
    entry_bank = b;
    entry_requests++;
    wait (entry_served == entry_requests);
  endtask

  // A completion behind the burst in its partition may make the first pair of a case. It
  // rises exactly when the model says, but later than the limit without contention.
  task automatic entry_cases(int b);
    int     stale [8][6] = '{'{0, 0, 0, 1, 0, 1}, '{0, 0, 1, 1, 0, 2}, '{0, 0, 2, 1, 0, 3},
                             '{0, 1, 0, 3, 1, 0}, '{1, 0, 0, 1, 1, 2}, '{1, 1, 0, 3, 2, 1},
                             '{0, 2, 0, 3, 2, 0}, '{2, 0, 0, 1, 2, 3}};
    longint limit;
    longint due;
    trig_limit = 200;
    for (int n = 0; n < (hold_chain ? 35 : 34); n++) begin
      int pair;
      hold_case_begin();
      entry_case_begin(b);
      pair = n - 4;
      @(posedge clk_core);
      if (n < 4) begin
        // the DRS once the model has written the request
        entry_second_completion(b, n);
        limit = cycle + 400;
        while (!entry_open(b) && cycle < limit)
          @(posedge clk_core);
        entry_second_drs(b);
      end else if (n < 16) begin
        entry_completion_first(b, pair / 3, pair % 3 < pair / 3 ? pair % 3 : pair % 3 + 1);
      end else if (n == 16 || n == 17) begin
        // lookups that issue from the cycle before the due cycle: three requests, or ten
        // completions of requests written before the case's burst
        if (n == 16)
          entry_due_while_busy(b);
        else
          entry_due_while_read_busy(b);
        due   = NEVER;
        limit = cycle + 400;
        while (due == NEVER && cycle < limit) begin
          @(posedge clk_core);
          due = entry_due(b);
        end
        if (due == NEVER || due < cycle + 10)
          fail($sformatf("case %s: no due cycle in time from the model", entry_name));
        while (cycle + 8 < due)
          @(posedge clk_core);
        if (n == 16)
          entry_busy_queue(b);
        else
          entry_read_busy_queue(b);
      end else if (n < 26) begin
        entry_stale(b, stale[n - 18][0], stale[n - 18][1], stale[n - 18][2], stale[n - 18][3],
                    stale[n - 18][4], stale[n - 18][5]);
      end else if (n < 28) begin
        entry_order_case(b, n - 26, 0);
      end else if (n < 30) begin
        entry_equal_halves(b, n - 28);
      end else if (n < 32) begin
        entry_request_halves(b, n - 30);
      end else if (n == 32) begin
        // a completion first and its request in one half of the list, above and below it
        entry_completion_first(b, 2, 7);
      end else if (n == 33) begin
        entry_completion_first(b, 7, 6);
      end else begin
        entry_chain_mixed(b);
      end

      entry_case_finish(b);
    end
    trig_limit = TRIGGER_LIMIT;
  endtask

  // The requests that keep the write port busy follow the model's first due request.
  task automatic entry_order_case(int b, bit upper, int shift);
    longint limit;
    longint due;
    entry_order_halves(b, upper, shift);
    due   = NEVER;
    limit = cycle + 400;
    while (due == NEVER && cycle < limit) begin
      @(posedge clk_core);
      due = request_due(b, upper);
    end
    if (due == NEVER || due < cycle + 8)
      fail($sformatf("case %s: no due cycle in time from the model", entry_name));
    while (cycle + 6 < due)
      @(posedge clk_core);
    entry_write_busy(b);
  endtask

  // Every lookup taken and decided, the trigger past, and every record delivered. With
  // +case_trace each case prints its name and last cycle, so that an error reported by the
  // port checks can be placed in its case.
  task automatic entry_case_finish(int b);
    longint limit;
    do
      @(posedge clk_core);
    while (entry_busy());
    wait_core(TRIGGER_AFTER_ISSUE + 4);
    entry_following = 0;
    limit = cycle + 300;
    while ((book[0].pending > 0 || book[1].pending > 0) && cycle < limit)
      @(posedge clk_core);
    if (cycle >= limit)
      fail($sformatf("case %s: %0d and %0d pair records still to come 300 cycles after the model made them",
                     entry_name, book[0].pending, book[1].pending));
    entry_case_end(b);
    if ($test$plusargs("case_trace"))
      $display("CASE %s ended in cycle %0d", entry_name, cycle);
  endtask

  int unsigned swaps_start [2];
  int unsigned entry_least_swaps;

  function automatic void entry_case_begin(int b);
    swaps_start       = '{link[0].swaps, link[1].swaps};
    entry_least_swaps = 0;
    for (int j = 0; j < 2; j++) begin
      entry_uses[j][b].delete();
      for (int e = 0; e < HOLD; e++)
        entry_record[j][b][e] = -1;
    end
    entry_expects.delete();
    entry_following = 1;
  endfunction

  function automatic bit entry_busy();
    for (int p = 0; p < 4; p++)
      if (source[p].busy() || port_queue[p].size() > 0)
        return 1;
    for (int j = 0; j < 2; j++) begin
      if (link[j].pending[0].size() > 0 || link[j].pending[1].size() > 0)
        return 1;
      for (int k = 0; k < BANKS; k++)
        if (link[j].queue[k].size() > 0 || link[j].hold[k].size() > 0)
          return 1;
    end
    return 0;
  endfunction

  // The model's counts and entries as the case expects them. The counters are read once
  // after all banks.
  function automatic void entry_case_end(int b);
    string what [6] = '{"holds", "kept reservations", "full lists", "entries left behind the head",
                        "blocked retries", "stale completions"};
    for (int j = 0; j < 2; j++) begin
      int          made [4];
      int unsigned now [6];
      made = '{int'(link[j].pairs - bank_start[j][0]), int'(link[j].unmatched - bank_start[j][1]),
               int'(link[j].displaced - bank_start[j][2]), int'(link[j].lost - bank_start[j][3])};
      if (made[0] != entry_counts[0] || made[1] != entry_counts[1] ||
          made[2] != entry_counts[2] || made[3] != 0)
        fail($sformatf("case %s link %0d: the model counts %0d pairs, %0d unmatched, %0d displaced, %0d lost, the case %0d, %0d, %0d, 0",
                       entry_name, j, made[0], made[1], made[2], made[3], entry_counts[0],
                       entry_counts[1], entry_counts[2]));
      now = '{link[j].holds, link[j].kept, link[j].overflows, link[j].stayed, link[j].blocked,
              link[j].stale};
      for (int n = 0; n < 6; n++)
        if (now[n] - hold_start[j][n] < entry_least[n])
          fail($sformatf("case %s link %0d: the model counts %0d %s, at least %0d expected",
                         entry_name, j, now[n] - hold_start[j][n], what[n], entry_least[n]));
      if (link[j].swaps - swaps_start[j] < entry_least_swaps)
        fail($sformatf("case %s link %0d: the model holds %0d heads for a late retry, at least %0d expected",
                       entry_name, j, link[j].swaps - swaps_start[j], entry_least_swaps));
    end
    check_entries(b);
  endfunction

  // A request behind 24 dense slots and two completions of its tag on an idle port (an NDR,
  // then a DRS). The NDR overtakes the request and keeps entry p, behind p class 1
  // completions with no request that are retried before the request comes. The DRS comes
  // once the request is written and must wait behind the NDR, which pairs at its retry, so
  // the DRS is unmatched.
  function automatic void entry_second_completion(int b, int p);
    int        loc;
    int        tag;
    int        ahead;
    bit [95:0] messages [$];
    loc          = entry_location(b, 0);
    tag          = tag_at(0, loc);
    entry_name   = $sformatf("second completion behind the first in entry %0d of bank %0d", p, b);
    entry_counts = '{1, p + 1, 0};
    entry_least  = '{1, p + 1, 0, 0, 0, 0};
    expect_entry(KIND_COMPLETION, loc, 0, p);
    expect_entry(KIND_COMPLETION, loc, 1, p == 0 ? 1 : 0);
    for (int j = 0; j < 2; j++) begin
      if (p > 0) begin
        messages.delete();
        for (int i = 0; i < p; i++)
          messages.push_back(completion_message(1, tag_at(1, entry_location(b, 4 + i))));
        port_queue[2 * j].push_back(slot_beat(messages));
      end
      dense_burst(2 * j, 24);
      ahead = port_queue[2 * j].size();
      send_flit(2 * j, request_message(0, tag));
      messages = '{make_message(3, 0, tag, 32)};
      beat_at(2 * j + 1, ahead + 2, slot_beat(messages));
    end
  endfunction

  function automatic bit entry_open(int b);
    return link[0].entry_valid[entry_location(b, 0)] && link[1].entry_valid[entry_location(b, 0)];
  endfunction

  function automatic void entry_second_drs(int b);
    for (int j = 0; j < 2; j++)
      send_flit(2 * j + 1, make_message(4, 0, tag_at(0, entry_location(b, 0)), 32));
  endfunction

  // A class 1 request open at a location, a class 0 request to it behind 24 dense slots and
  // its completion on an idle port. The completion overtakes the request, finds the other
  // identity and keeps entry q, and the request waits for the open location in entry p.
  // The completion is due first but must wait for the request, which displaces the open
  // one, and then pairs. Class 0 completions with no request fill the entries below that
  // stay taken; stamped with the request, they wait for the burst. The entries between p
  // and q must be free again when the request comes: class 0 completions with no request
  // stamped before the burst take them when p is 0, else transactions whose completions
  // pair at their first read, just ahead of the overtaking one.
  function automatic void entry_completion_first(int b, int q, int p);
    int        loc;
    int        tag;
    int        start;
    int        below;
    int        between;
    int        moved;
    int        paired;
    int        pairing;    // first location of the transactions that pair at their first read
    bit [95:0] messages [$];
    loc     = entry_location(b, 1);
    tag     = tag_at(0, loc);
    below   = q < p ? q : p;
    between = q < p ? p - q - 1 : 0;
    moved   = q < p ? 0 : q - p;
    paired  = p > 0 ? moved : 0;
    pairing = below > 4 ? 30 : 12;
    entry_name   = $sformatf("completion in entry %0d first, its request in entry %0d of bank %0d",
                             q, p, b);
    entry_counts = '{1 + paired, below + between + moved - paired, 1};
    entry_least  = '{1, 1 + below + between + moved - paired, 0, 0, 1, 0};
    expect_entry(KIND_COMPLETION, loc, 0, q);
    expect_entry(KIND_REQUEST, loc, 0, p);
    for (int j = 0; j < 2; j++) begin
      messages = '{request_message(1, tag_at(1, loc))};
      beat_at(2 * j + 1, 0, packed_beat(messages));
      if (paired > 0) begin
        messages.delete();
        for (int i = 0; i < paired; i++)
          messages.push_back(request_message(0, tag_at(0, entry_location(b, pairing + i))));
        beat_at(2 * j, 0, packed_beat(messages));
      end
      if (p == 0 && moved > 0) begin
        messages.delete();
        for (int i = 0; i < moved; i++)
          messages.push_back(completion_message(0, tag_at(0, entry_location(b, pairing + i))));
        beat_at(2 * j + 1, 21, packed_beat(messages));
      end
      idle_to(2 * j, 22);
      dense_burst(2 * j, 24);
      start = port_queue[2 * j].size();
      send_flit(2 * j, request_message(0, tag));
      if (below > 0) begin
        messages.delete();
        for (int i = 0; i < below; i++)
          messages.push_back(completion_message(0, tag_at(0, entry_location(b, 8 + i))));
        beat_at(2 * j + 1, start, packed_beat(messages));
      end
      messages.delete();
      for (int i = 0; i < paired; i++)
        messages.push_back(completion_message(0, tag_at(0, entry_location(b, pairing + i))));
      messages.push_back(completion_message(0, tag));
      beat_at(2 * j + 1, start + 2, packed_beat(messages));
      if (between > 0) begin
        messages.delete();
        for (int i = 0; i < between; i++)
          messages.push_back(completion_message(0, tag_at(0, entry_location(b, 16 + i))));
        beat_at(2 * j + 1, start + 4, packed_beat(messages));
      end
    end
  endfunction

  // Four requests behind 24 dense slots and their completions on an idle port, which
  // overtake them and keep entries 0 to 3. All four are due in one cycle, in which three
  // requests to other locations of the bank keep its write port busy. The completions take
  // the free read port one a cycle from two cycles after their due cycle, since each is
  // found ready, then chosen, before it issues. A completion of one of those
  // requests comes after the retries, so that a retry at another cycle also shows in the
  // bank's record order.
  function automatic void entry_due_while_busy(int b);
    entry_name   = $sformatf("entries due while the queue of bank %0d is busy", b);
    entry_counts = '{7, 0, 0};
    entry_least  = '{0, 4, 0, 0, 0, 0};
    for (int i = 0; i < 4; i++)
      expect_entry(KIND_COMPLETION, entry_location(b, 20 + i), 0, i, i + 2);
    entry_overtaking_four(b);
  endfunction

  // As above, with ten requests to other locations of the bank written before the burst,
  // and their completions one a cycle from the cycle before the due cycle, which keep the
  // read port busy. The held completions wait PORT_WAIT cycles and two more to be found
  // and chosen, then take the read port one a cycle, and a completion at the head of the
  // queue is held in each such cycle and pairs when it is due.
  function automatic void entry_due_while_read_busy(int b);
    bit [95:0] messages [$];
    entry_name   = $sformatf("entries due while the read port of bank %0d is busy", b);
    entry_counts = '{14, 0, 0};
    entry_least  = '{4, 4, 0, 0, 0, 0};
    for (int i = 0; i < 4; i++)
      expect_entry(KIND_COMPLETION, entry_location(b, 20 + i), 0, i, PORT_WAIT + 2 + i);
    entry_least_swaps = 1;
    for (int j = 0; j < 2; j++) begin
      messages.delete();
      for (int i = 0; i < 4; i++)
        messages.push_back(request_message(0, tag_at(0, entry_location(b, 44 + i))));
      port_queue[2 * j].push_back(slot_beat(messages));
      messages.delete();
      for (int i = 4; i < 8; i++)
        messages.push_back(request_message(0, tag_at(0, entry_location(b, 44 + i))));
      port_queue[2 * j].push_back(slot_beat(messages));
      messages.delete();
      for (int i = 8; i < 10; i++)
        messages.push_back(request_message(0, tag_at(0, entry_location(b, 44 + i))));
      port_queue[2 * j].push_back(slot_beat(messages));
    end
    entry_overtaking_four(b);
  endfunction

  function automatic void entry_read_busy_queue(int b);
    bit [95:0] messages [$];
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 10; i++) begin
        messages = '{completion_message(0, tag_at(0, entry_location(b, 44 + i)))};
        beat_at(2 * j + 1, i, slot_beat(messages));
      end
  endfunction

  function automatic void entry_overtaking_four(int b);
    int        ahead;
    bit [95:0] messages [$];
    for (int j = 0; j < 2; j++) begin
      dense_burst(2 * j, 24);
      ahead = port_queue[2 * j].size();
      messages.delete();
      for (int i = 0; i < 4; i++)
        messages.push_back(request_message(0, tag_at(0, entry_location(b, 20 + i))));
      beat_at(2 * j, ahead, slot_beat(messages));
      messages.delete();
      for (int i = 0; i < 4; i++)
        messages.push_back(completion_message(0, tag_at(0, entry_location(b, 20 + i))));
      beat_at(2 * j + 1, ahead + 2, slot_beat(messages));
    end
  endfunction

  // The due cycle the model sets for an entry of the bank when the bound passes it, 16
  // cycles ahead.
  function automatic longint entry_due(int b);
    foreach (link[0].hold[b][i])
      if (link[0].hold[b][i].passed)
        return link[0].hold[b][i].due;
    return NEVER;
  endfunction

  // A lookup queued here is registered at its port in the next cycle c and issues from its
  // bank queue in c + 6 at the earliest. The completion of the first request follows the
  // retries, the others come later.
  function automatic void entry_busy_queue(int b);
    bit [95:0] messages [$];
    for (int j = 0; j < 2; j++) begin
      messages.delete();
      for (int i = 0; i < 3; i++)
        messages.push_back(request_message(0, tag_at(0, entry_location(b, 24 + i))));
      beat_at(2 * j, 0, slot_beat(messages));
      messages = '{completion_message(0, tag_at(0, entry_location(b, 24)))};
      beat_at(2 * j + 1, 8, slot_beat(messages));
      messages = '{completion_message(0, tag_at(0, entry_location(b, 25))),
                   completion_message(0, tag_at(0, entry_location(b, 26)))};
      beat_at(2 * j + 1, 28, slot_beat(messages));
    end
  endfunction

  // Three transactions of one tag in turn: R0 open, its completion C0 behind 24 dense
  // slots, and the tag reused by R1 and R2 on the idle request port, gap cycles apart, with
  // C1 in the cycle of R1 and C2 behind a slot of data headers, so that C0 has settled its
  // entry when C2 comes. R1 and R2 wait for the open location, C1 and C2 for their
  // requests, and each lookup that leaves the list leaves its contents in its entry. A
  // later lookup of the tag must not wait for those. Lookups of other locations move R1
  // and R2 to the entries given: class 0 completions with no request ahead of everything
  // (lone), and class 1 transactions whose completions pair at their first read just ahead
  // of R1 (ahead) or behind it (behind), which hold their entries for three cycles.
  function automatic void entry_stale(int b, int lone, int ahead, int behind, int gap,
                                     int first, int second);
    int        loc;
    int        tag;
    int        burst;
    bit [95:0] messages [$];
    loc          = entry_location(b, 2);
    tag          = tag_at(0, loc);
    entry_name   = $sformatf("stale entries of a reused tag in entries %0d and %0d of bank %0d",
                             first, second, b);
    entry_counts = '{3 + ahead + behind, lone, 0};
    entry_least  = '{4, lone, 0, 0, 0, 0};
    expect_entry(KIND_REQUEST, loc, 0, first);
    expect_entry(KIND_REQUEST, loc, 1, second);
    for (int j = 0; j < 2; j++) begin
      send_flit(2 * j, request_message(0, tag));
      if (lone + ahead + behind > 0) begin
        messages.delete();
        for (int i = 0; i < lone; i++)
          messages.push_back(completion_message(0, tag_at(0, entry_location(b, 30 + i))));
        for (int i = 0; i < ahead + behind; i++)
          messages.push_back(request_message(1, tag_at(1, entry_location(b, 34 + i))));
        port_queue[2 * j + 1].push_back(slot_beat(messages));
      end
      dense_burst(2 * j + 1, 24);
      burst = port_queue[2 * j + 1].size();
      send_flit(2 * j + 1, completion_message(0, tag));
      send_flit(2 * j + 1, completion_message(0, tag));
      send_dense(2 * j + 1, 0, 1);
      idle_to(2 * j + 1, burst + 1 + gap);
      send_flit(2 * j + 1, completion_message(0, tag));
      messages.delete();
      for (int i = 0; i < ahead; i++)
        messages.push_back(completion_message(1, tag_at(1, entry_location(b, 34 + i))));
      messages.push_back(request_message(0, tag, 9));
      for (int i = ahead; i < ahead + behind; i++)
        messages.push_back(completion_message(1, tag_at(1, entry_location(b, 34 + i))));
      beat_at(2 * j, burst + 1, slot_beat(messages));
      messages = '{request_message(0, tag, 10)};
      beat_at(2 * j, burst + 1 + gap, slot_beat(messages));
    end
  endfunction

  // Location k of set s among those the cases over both halves of the list use. No earlier
  // case of the run leaves these indexes in an entry.
  function automatic int half_location(int b, int s, int k);
    return entry_location(b, 54 + 8 * s + k);
  endfunction

  // One 68-byte flit with eight 32-bit messages, four in each of generic slots 1 and 2.
  function automatic beat_t eight_beat(bit [95:0] messages [$]);
    flit_builder f;
    bit [95:0]   part [$];
    f = new(0);
    for (int s = 0; s < 2; s++) begin
      part.delete();
      for (int i = 0; i < 4; i++)
        part.push_back(messages[4 * s + i]);
      f.set_slot(s + 1, 1, part);
    end
    return f.make_beat(0);
  endfunction

  // Eight class 0 completions with no request, sent at place 8 of the upstream port. They
  // keep entries 0 to 7 while the case's first eight lookups are taken, and are retried
  // unmatched about 20 cycles after their reads, before the burst of the case drains.
  function automatic void half_fillers(int b);
    bit [95:0] messages [$];
    for (int k = 0; k < 8; k++) begin
      messages.push_back(completion_message(0, tag_at(0, 8 * (10 + k) + b)));
      expect_entry(KIND_COMPLETION, 8 * (10 + k) + b, 0, k);
    end
    for (int j = 0; j < 2; j++)
      beat_at(2 * j + 1, 8, eight_beat(messages));
  endfunction

  // Eight requests of class cls in one flit, one at each location of the set, with tag
  // bits 15:10 at high.
  function automatic beat_t half_requests(int b, int s, int cls, int high = 0);
    bit [95:0] messages [$];
    for (int k = 0; k < 8; k++)
      messages.push_back(request_message(cls, tag_at(cls, half_location(b, s, k), high)));
    return eight_beat(messages);
  endfunction

  // With a shift, place m of the flit holds the completion of location m - shift (mod 8).
  function automatic beat_t half_completions(int b, int s, int shift = 0);
    bit [95:0] messages [$];
    for (int m = 0; m < 8; m++)
      messages.push_back(completion_message(0, tag_at(0, half_location(b, s, (m + 8 - shift) % 8))));
    return eight_beat(messages);
  endfunction

  // Location i of bank b among the other locations that these cases use.
  function automatic int other_location(int b, int i);
    return 8 * (26 + i) + b;
  endfunction

  // Eight locations with another identity open, and eight class 0 requests to them sent at
  // place 16 behind 24 dense slots, with their completions one cycle later on the idle port.
  // The completions overtake the requests and keep eight entries, and the requests, which
  // wait for the open identities, take the other eight. Each request goes first, since its
  // stamp is older, though its completion is older in the list, so the order term written
  // when the request is taken decides the retry. A request to a ninth location follows the
  // eight, so that an order term rewritten after the take would differ. With upper set,
  // fillers keep entries 0 to 7 while the completions are read and leave before the
  // requests come, so the completions take entries 8 to 15 and the requests 0 to 7. A
  // shift moves the completion of the request in entry 8 * !upper + k to entry
  // 8 * upper + (k + shift) mod 8, so the eight shifts give every pair across the halves.
  function automatic void entry_order_halves(int b, bit upper, int shift = 0);
    int        last;
    bit [95:0] messages [$];
    last         = other_location(b, 8 + upper);
    entry_name   = $sformatf("completions in entries %0d to %0d first, their requests in the other half of bank %0d, shifted by %0d",
                             8 * upper, 8 * upper + 7, b, shift);
    entry_counts = '{17, upper ? 8 : 0, 8};
    entry_least  = '{8, upper ? 16 : 8, 0, 0, 1, 0};
    for (int k = 0; k < 8; k++) begin
      expect_entry(KIND_COMPLETION, half_location(b, upper, k), 0, 8 * upper + (k + shift) % 8);
      expect_entry(KIND_REQUEST, half_location(b, upper, k), 0, 8 * !upper + k);
    end
    for (int j = 0; j < 2; j++)
      beat_at(2 * j, 0, half_requests(b, upper, 0, 1));
    if (upper)
      half_fillers(b);
    for (int j = 0; j < 2; j++) begin
      idle_to(2 * j, 9);
      dense_burst(2 * j, 24);
      beat_at(2 * j, 16, half_requests(b, upper, 0));
      messages = '{request_message(0, tag_at(0, last))};
      beat_at(2 * j, 17, slot_beat(messages));
      beat_at(2 * j + 1, 17, half_completions(b, upper, shift));
      messages = '{completion_message(0, tag_at(0, last))};
      beat_at(2 * j + 1, 120, slot_beat(messages));
    end
  endfunction

  // The cycle in which the first request held at a location of set s is due, as the model
  // sets it when the bound passes the request.
  function automatic longint request_due(int b, int s);
    longint due;
    due = NEVER;
    foreach (link[0].hold[b][i])
      if (link[0].hold[b][i].passed && link[0].hold[b][i].l.m.kind == KIND_REQUEST &&
          link[0].hold[b][i].due < due)
        for (int k = 0; k < 8; k++)
          if (location(link[0].hold[b][i].l.m.cls, link[0].hold[b][i].l.m.tag) == half_location(b, s, k))
            due = link[0].hold[b][i].due;
    return due;
  endfunction

  // The first held requests are due about when the completions are, and would leave before
  // the completions are found ready. Eight requests to other locations of the bank, queued
  // six cycles before that due cycle, issue one a cycle from the cycle after it and keep
  // the write port busy, so the retries of the held requests wait while the read port is
  // free for any completion that the order terms let go. Their completions come later.
  function automatic void entry_write_busy(int b);
    bit [95:0] messages [$];
    for (int j = 0; j < 2; j++) begin
      if (port_queue[2 * j].size() > 0)
        fail($sformatf("case %s: port %0d still busy when the write port must be kept busy", entry_name,
                       2 * j));
      for (int n = 0; n < 2; n++) begin
        messages.delete();
        for (int i = 0; i < 4; i++)
          messages.push_back(request_message(0, tag_at(0, other_location(b, 4 * n + i))));
        port_queue[2 * j].push_back(slot_beat(messages));
      end
      idle_to(2 * j + 1, 60);
      for (int n = 0; n < 2; n++) begin
        messages.delete();
        for (int i = 0; i < 4; i++)
          messages.push_back(completion_message(0, tag_at(0, other_location(b, 4 * n + i))));
        port_queue[2 * j + 1].push_back(slot_beat(messages));
      end
    end
  endfunction

  // Eight locations with a class 0 identity (high 1) open, and two requests to each with
  // equal stamps: a class 1 request on the idle upstream port and a class 0 request sent in
  // the same cycle behind 24 dense slots. Both wait for the open identity, the class 1
  // request is taken first and goes first, so each class 0 request is left open and pairs
  // with its completion, sent once both have been retried. With upper set, the class 1
  // requests take entries 8 to 15 behind the fillers and the class 0 requests 0 to 7.
  function automatic void entry_equal_halves(int b, bit upper);
    entry_name   = $sformatf("requests with equal stamps, the first in entries %0d to %0d of bank %0d",
                             8 * upper, 8 * upper + 7, b);
    entry_counts = '{8, upper ? 8 : 0, 16};
    entry_least  = '{16, upper ? 8 : 0, 0, 0, 0, 0};
    for (int k = 0; k < 8; k++) begin
      expect_entry(KIND_REQUEST, half_location(b, upper, k), 0, 8 * upper + k);
      expect_entry(KIND_REQUEST, half_location(b, upper, k), 1, 8 * !upper + k);
    end
    for (int j = 0; j < 2; j++)
      beat_at(2 * j, 0, half_requests(b, upper, 0, 1));
    if (upper)
      half_fillers(b);
    for (int j = 0; j < 2; j++) begin
      idle_to(2 * j, 9);
      dense_burst(2 * j, 24);
      beat_at(2 * j, 16, half_requests(b, upper, 0));
      beat_at(2 * j + 1, 16, half_requests(b, upper, 1));
      beat_at(2 * j + 1, 120, half_completions(b, upper));
    end
  endfunction

  // Eight locations with a class 1 identity open, class 0 requests to them on the idle
  // downstream port, which wait for the open identities, and their completions one cycle
  // later behind 24 dense slots upstream. The completions must wait behind the held
  // requests, which are passed only when the burst drains, and each pairs after its
  // request is retried. With upper set, the requests take entries 8 to 15 behind the
  // fillers and the completions 0 to 7.
  function automatic void entry_request_halves(int b, bit upper);
    entry_name   = $sformatf("requests in entries %0d to %0d first, their completions in the other half of bank %0d",
                             8 * upper, 8 * upper + 7, b);
    entry_counts = '{8, upper ? 8 : 0, 8};
    entry_least  = '{16, upper ? 8 : 0, 0, 0, 0, 0};
    for (int k = 0; k < 8; k++) begin
      expect_entry(KIND_REQUEST, half_location(b, upper, k), 0, 8 * upper + k);
      expect_entry(KIND_COMPLETION, half_location(b, upper, k), 0, 8 * !upper + k);
    end
    for (int j = 0; j < 2; j++)
      beat_at(2 * j + 1, 0, half_requests(b, upper, 1));
    if (upper)
      half_fillers(b);
    for (int j = 0; j < 2; j++) begin
      idle_to(2 * j + 1, 9);
      dense_burst(2 * j + 1, 24);
      beat_at(2 * j + 1, 17, half_completions(b, upper));
      beat_at(2 * j, 16, half_requests(b, upper, 0));
    end
  endfunction

  // One 68-byte flit with up to twelve 32-bit messages, four to a generic slot.
  function automatic beat_t packed_beat(bit [95:0] messages [$]);
    int          layouts [5] = '{0, 10, 9, 8, 1};
    flit_builder f;
    bit [95:0]   part [$];
    f = new(0);
    for (int s = 0; 4 * s < messages.size(); s++) begin
      part.delete();
      for (int i = 4 * s; i < messages.size() && i < 4 * s + 4; i++)
        part.push_back(messages[i]);
      f.set_slot(s + 1, layouts[part.size()], part);
    end
    return f.make_beat(0);
  endfunction

  // Fifteen lookups of one location sent in two flits on the idle upstream port, class 0
  // completions and class 1 requests in turn, which wait for a third identity open there,
  // and then a class 0 request stamped before them, which comes behind 24 dense slots and
  // goes first. All sixteen are due within a few cycles, and each retry waits for the one
  // before it. The case runs only with +hold_chain, outside the bench's list: its last
  // retry comes 50 cycles after its due cycle, more than the 34 that the run's end allows.
  function automatic void entry_chain_mixed(int b);
    int        loc;
    bit [95:0] first [$];
    bit [95:0] second [$];
    loc          = half_location(b, 2, 1);
    entry_name   = $sformatf("completions and requests of one location in turn in bank %0d", b);
    entry_counts = '{1, 8, 8};
    entry_least  = '{14, 1, 0, 0, 0, 0};
    for (int n = 0; n < 15; n++)
      expect_entry(n % 2 ? KIND_REQUEST : KIND_COMPLETION, loc, n / 2, n);
    expect_entry(KIND_REQUEST, loc, 7, 15);
    for (int n = 0; n < 15; n++) begin
      bit [95:0] m;
      m = n % 2 ? request_message(1, tag_at(1, loc)) : completion_message(0, tag_at(0, loc));
      if (n < 8)
        first.push_back(m);
      else
        second.push_back(m);
    end
    for (int j = 0; j < 2; j++) begin
      beat_at(2 * j, 0, slot_beat('{request_message(0, tag_at(0, loc, 1))}));
      idle_to(2 * j, 9);
      dense_burst(2 * j, 24);
      beat_at(2 * j, 16, slot_beat('{request_message(0, tag_at(0, loc))}));
      beat_at(2 * j + 1, 17, packed_beat(first));
      beat_at(2 * j + 1, 25, packed_beat(second));
      beat_at(2 * j, 140, slot_beat('{completion_message(1, tag_at(1, loc))}));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // HOLD TIMING: order terms across the halves of a list, and a due cycle after a reservation
  // ---------------------------------------------------------------------------
  // These cases run in a process of their own for the reason given for the entry cases.
  int timing_bank;
  bit timing_due;
  int timing_requests = 0;
  int timing_served = 0;

  initial begin : timing_server
    forever begin
      wait (timing_requests > timing_served);
      if (timing_due)
        due_cases(timing_bank);
      else
        order_cases(timing_bank);
      timing_served++;
    end
  end

  task automatic run_timing_cases(int b, bit due);
    timing_bank = b;
    timing_due  = due;
    timing_requests++;
    wait (timing_served == timing_requests);
  endtask

  task automatic timing_begin();
    startup();
    apb_write(ADDR_THRESH, 0);
    apb_write(ADDR_THRESH + 4, 0);
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();
  endtask

  task automatic timing_end();
    apb_write(ADDR_TRIG_CLEAR, 3);
    apb_write(ADDR_CTRL, CTRL_RESET);
    apb_write(ADDR_THRESH, THRESH_RESET);
    apb_write(ADDR_THRESH + 4, THRESH_RESET);
    wait_config();
    settle();
    check_counters();
  endtask

  // The order case of hold_lists with the seven other shifts in every bank. A fault of one
  // order term between a request in one half and a completion in the other lets the
  // completion retry first, so it is unmatched and its request stays open.
  task automatic test_hold_order();
    timing_begin();
    for (int b = 0; b < 8; b++)
      run_timing_cases(b, 0);
    timing_end();
  endtask

  task automatic order_cases(int b);
    trig_limit = 200;
    for (int upper = 0; upper < 2; upper++)
      for (int shift = 1; shift < 8; shift++) begin
        hold_case_begin();
        entry_case_begin(b);
        @(posedge clk_core);
        entry_order_case(b, upper, shift);
        entry_case_finish(b);
      end
    trig_limit = TRIGGER_LIMIT;
  endtask

  // A held completion's due cycle decides when it pairs, and the trigger of the case's first
  // pair rises in the cycle that the model gives it, so these cases judge the due count of
  // one entry to the cycle, at each entry of every bank.
  task automatic test_hold_due();
    timing_begin();
    for (int b = 0; b < 8; b++)
      run_timing_cases(b, 1);
    timing_end();
  endtask

  task automatic due_cases(int b);
    trig_limit = 200;
    for (int k = 0; k < HOLD; k++) begin
      hold_case_begin();
      entry_case_begin(b);
      @(posedge clk_core);
      entry_reserved_pass(b, k);
      entry_case_finish(b);
    end
    trig_limit = TRIGGER_LIMIT;
  endtask

  function automatic int pass_location(int b, int i);
    return 8 * (100 + i) + b;
  endfunction

  // A request behind a 256-byte dense flit and three 68-byte ones, and its completion on the
  // idle port, timed to reach the bank queue two cycles before the request. The completion
  // reads first and keeps entry k, while the request's direction passes the completion's
  // stamp in the two cycles of its reservation. It is due 16 cycles after its outcome and
  // pairs at its retry, which makes the case's first pair. Class 0 completions with no
  // request, one a beat before the dense flits end, keep entries 0 to k - 1. They are passed
  // when the 256-byte flit drains and retried before the completion is due, so no older
  // entry is ready with it.
  task automatic entry_reserved_pass(int b, int k);
    int     loc;
    int     tag;
    longint arrive [2];
    longint limit;
    loc          = pass_location(b, HOLD);
    tag          = tag_at(0, loc);
    entry_name   = $sformatf("completion reserved as its bound passes, in entry %0d of bank %0d", k, b);
    entry_counts = '{1, k, 0};
    entry_least  = '{0, k + 1, 0, 0, 0, 0};
    for (int i = 0; i < k; i++)
      expect_entry(KIND_COMPLETION, pass_location(b, i), 0, i);
    expect_entry(KIND_COMPLETION, loc, 0, k, 2);
    for (int j = 0; j < 2; j++) begin
      send_dense(2 * j, 1, 15);
      for (int i = 0; i < k; i++)
        beat_at(2 * j + 1, i, slot_beat('{completion_message(0, tag_at(0, pass_location(b, i)))}));
      idle_to(2 * j, HOLD - 1);
      send_dense(2 * j, 0, 3);
      send_dense(2 * j, 0, 3);
      send_dense(2 * j, 0, 2);
      send_flit(2 * j, request_message(0, tag));
    end

    // the request's compaction cycle, from the model once its beat is registered
    arrive = '{-1, -1};
    limit  = cycle + 100;
    while ((arrive[0] < 0 || arrive[1] < 0) && cycle < limit) begin
      @(posedge clk_core);
      for (int j = 0; j < 2; j++)
        foreach (link[j].pending[0][i])
          if (link[j].pending[0][i].kind == KIND_REQUEST && link[j].pending[0][i].tag == tag)
            arrive[j] = link[j].pending[0][i].arrive;
    end
    for (int j = 0; j < 2; j++) begin
      if (arrive[j] < cycle + COMPACT_STAGE + 4)
        fail($sformatf("case %s link %0d: the request is compacted in cycle %0d, too soon after %0d",
                       entry_name, j, arrive[j], cycle));
      else
        beat_at(2 * j + 1, int'(arrive[j] - 1 - COMPACT_STAGE - cycle - 2),
                slot_beat('{completion_message(0, tag)}));
    end

    // the completion must be compacted two cycles before the request
    limit = cycle + 100;
    for (int j = 0; j < 2; j++) begin
      longint seen;
      seen = -1;
      while (seen < 0 && cycle < limit) begin
        foreach (link[j].pending[1][i])
          if (link[j].pending[1][i].kind == KIND_COMPLETION && link[j].pending[1][i].tag == tag)
            seen = link[j].pending[1][i].arrive;
        if (seen < 0)
          @(posedge clk_core);
      end
      if (seen != arrive[j] - 1)
        fail($sformatf("case %s link %0d: the completion is compacted in cycle %0d, the request in %0d",
                       entry_name, j, seen, arrive[j]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // HOLD CAPACITY: more waiting reuses and overtakes in a bank than its hold list has places
  // ---------------------------------------------------------------------------
  localparam int CAPACITY_BANK = 3;

  bit [31:0]   exact_start [2][5];
  int          exact_records [2];
  int unsigned exact_drops [4][2];

  // Tag i at index 24 + i of one bank, or at location 192 + i over all banks. Class 0 with
  // tag bits 15:10 at 0, so the tag is the location.
  function automatic int capacity_tag(int i, bit one_bank);
    return one_bank ? 8 * (24 + i) + CAPACITY_BANK : 192 + i;
  endfunction

  // Counters at the start of a case whose every transaction must pair.
  task automatic exact_begin();
    for (int j = 0; j < 2; j++) begin
      read_link(j, exact_start[j]);
      exact_records[j] = received_pairs[j];
      case_pairs[j].delete();
      case_made[j].delete();
    end
    for (int k = 0; k < 4; k++)
      exact_drops[k] = '{partition[k].stat[STAT_SLOT_DROPS], partition[k].stat[STAT_MESSAGE_DROPS]};
    case_expected.delete();
    case_logging = 1;
    @(posedge clk_core);
    case_base = cycle + 1;
  endtask

  // Every transaction pairs, none is unmatched, displaced or lost, and every pair record
  // arrives. The model must make the pairs the case lists, and no partition may drop.
  task automatic exact_end(string name, int transactions);
    settle();
    case_logging = 0;
    for (int j = 0; j < 2; j++) begin
      bit [31:0] now [5];
      int        change [5];
      int        records;
      read_link(j, now);
      foreach (change[n])
        change[n] = int'(now[n] - exact_start[j][n]);
      records = received_pairs[j] - exact_records[j];
      $display("note: %s link %0d: PAIRS +%0d of %0d, UNMATCHED +%0d, DISPLACED +%0d, LOST +%0d, REC_DROP +%0d, %0d pair records",
               name, j, change[0], transactions, change[1], change[2], change[3], change[4], records);
      if (change[0] != transactions || change[1] != 0 || change[2] != 0 || change[3] != 0)
        fail($sformatf("%s link %0d: PAIRS%0d +%0d, UNMATCHED%0d +%0d, DISPLACED%0d +%0d, LOST%0d +%0d, expected +%0d, +0, +0, +0",
                       name, j, j, change[0], j, change[1], j, change[2], j, change[3], transactions));
      if (records != change[0] || change[4] != 0 || book[j].pending != 0)
        fail($sformatf("%s link %0d: %0d pair records for PAIRS%0d +%0d, REC_DROP%0d +%0d, %0d records never delivered",
                       name, j, records, j, change[0], j, change[4], book[j].pending));
      if (case_expected.size() > 0) begin
        int        unmade;
        int        extra;
        bit [63:0] first;
        compare_case_pairs(j, unmade, extra, first);
        if (unmade > 0 || extra > 0)
          fail($sformatf("%s link %0d: the model makes %0d of the case's %0d pairs and %0d others, first missing %s",
                         name, j, case_expected.size() - unmade, case_expected.size(), extra,
                         unmade > 0 ? describe(first) : "none"));
      end
      book[j].set_aside();
    end
    for (int k = 0; k < 4; k++)
      if (partition[k].stat[STAT_SLOT_DROPS] != exact_drops[k][0] ||
          partition[k].stat[STAT_MESSAGE_DROPS] != exact_drops[k][1])
        fail($sformatf("%s: the model drops on port %0d", name, k));
  endtask

  // The case's pairs that the model does not make on link j, matched as match_case_pairs
  // matches them, and the model's pairs left over.
  function automatic void compare_case_pairs(int j, output int unmade, output int extra,
                                             output bit [63:0] first);
    bit [63:0] mask;
    bit [63:0] made [$];
    mask   = 64'h0000_01ff_ffff_fe1f;
    unmade = 0;
    first  = '0;
    foreach (case_pairs[j][i])
      made.push_back(case_pairs[j][i] & mask);
    foreach (case_expected[i]) begin
      int found;
      found = -1;
      foreach (made[k])
        if (found < 0 && made[k] == (case_expected[i] & mask))
          found = k;
      if (found >= 0) begin
        made.delete(found);
      end else begin
        if (unmade == 0)
          first = case_expected[i];
        unmade++;
      end
    end
    extra = made.size();
  endfunction

  // Two 256-byte flits of four 32-bit messages in every generic slot: data headers, and the
  // completions as the last messages of the second.
  function automatic void completions_behind_headers(int p, bit [95:0] completions [$]);
    for (int n = 0; n < 2; n++) begin
      flit_builder f;
      f = new(1);
      for (int g = 1; g <= 15; g++) begin
        bit [95:0] messages [$];
        for (int m = 0; m < 4; m++) begin
          int k;
          k = 60 * n + 4 * (g - 1) + m - (120 - completions.size());
          messages.push_back(k >= 0 ? completions[k] :
                             make_message(2, $urandom % 16, $urandom % 65536, 32));
        end
        f.set_slot(g, 1, messages);
      end
      for (int b = 0; b < 4; b++)
        port_queue[p].push_back(f.make_beat(b));
    end
  endfunction

  // R1 on every tag two a flit, then 100 idle cycles. From cycle 0 upstream, two 256-byte
  // flits whose last messages are the completions C1 (stamped with cycle 4), and from cycle
  // 8 the reuses R2 while C1 waits in its lane queues: one a flit every four cycles in one
  // bank, two a flit in every cycle over all banks. Each R2 must wait until C1 has paired
  // R1. The completions C2 follow from cycle 300, one every four cycles.
  task automatic capacity_reuse(bit one_bank);
    bit [95:0] completions [$];
    int        count;
    int        start;
    string     name;
    count = one_bank ? 6 : 60;
    start = count / 2 + 100;
    name  = one_bank ? "hold_capacity reuse in one bank" : "hold_capacity reuse at the rated rate";
    for (int i = 0; i < count; i++)
      completions.push_back(order_completion(0, capacity_tag(i, one_bank)));
    exact_begin();

    // R1
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < count; i += 2)
        send_flit(2 * j, request_message(0, capacity_tag(i, one_bank)), 2, 1,
                  request_message(0, capacity_tag(i + 1, one_bank)));

    // C1 behind data headers
    at_ts(start);
    for (int j = 0; j < 2; j++)
      completions_behind_headers(2 * j + 1, completions);

    // R2
    for (int i = 0; i < count; i += one_bank ? 1 : 2) begin
      at_ts(start + 8 + (one_bank ? 4 * i : i / 2));
      for (int j = 0; j < 2; j++)
        if (one_bank)
          send_flit(2 * j, request_message(0, capacity_tag(i, 1), 9));
        else
          send_flit(2 * j, request_message(0, capacity_tag(i, 0), 9), 2, 1,
                    request_message(0, capacity_tag(i + 1, 0), 9));
    end

    // C2
    for (int i = 0; i < count; i++) begin
      at_ts(start + 300 + 4 * i);
      for (int j = 0; j < 2; j++)
        send_flit(2 * j + 1, order_completion(0, capacity_tag(i, one_bank)));
    end

    for (int i = 0; i < count; i++) begin
      case_pair(0, capacity_tag(i, one_bank), 1, start + 4 - i / 2);
      case_pair(0, capacity_tag(i, one_bank), 1, 300 + 4 * i - 8 - (one_bank ? 4 * i : i / 2));
    end
    exact_end(name, 2 * count);
  endtask

  // Two 256-byte flits of 120 data headers on the request port from cycle 0, then from cycle
  // 8 one request a flit every interval cycles, and on the idle port each one's completion
  // two cycles after it, NDR and DRS in turn. Each completion reaches its bank ahead of its
  // request and must wait for it.
  task automatic capacity_overtake(string name, int tags [$], int interval);
    int last;
    last = 10 + interval * (tags.size() - 1);
    exact_begin();
    for (int j = 0; j < 2; j++) begin
      send_dense(2 * j, 1, 15);
      send_dense(2 * j, 1, 15);
    end
    for (int t = 8; t <= last; t++) begin
      at_ts(t);
      foreach (tags[i])
        for (int j = 0; j < 2; j++) begin
          if (t == 8 + interval * i)
            send_flit(2 * j, request_message(0, tags[i]));
          if (t == 10 + interval * i)
            send_flit(2 * j + 1, i % 2 ? completion_message(0, tags[i]) : order_completion(0, tags[i]));
        end
    end
    foreach (tags[i])
      case_pair(0, tags[i], 1, 2);
    exact_end(name, tags.size());
  endtask

  // A request and then a completion on every tag of a case. A request that the case left
  // open is displaced, and the sweep leaves every location closed.
  task automatic open_sweep(string name, int tags [$]);
    bit [31:0] opened [2][5];
    bit [31:0] closed [2][5];
    for (int j = 0; j < 2; j++)
      read_link(j, opened[j]);
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      foreach (tags[i])
        send_flit(2 * j, request_message(0, tags[i], 12));
    settle();
    @(posedge clk_core);
    for (int j = 0; j < 2; j++)
      foreach (tags[i])
        send_flit(2 * j + 1, order_completion(0, tags[i]));
    settle();
    for (int j = 0; j < 2; j++) begin
      int change [5];
      read_link(j, closed[j]);
      foreach (change[n])
        change[n] = int'(closed[j][n] - opened[j][n]);
      $display("note: %s link %0d: requests left open %0d", name, j, change[2]);
      if (change[2] != 0)
        fail($sformatf("%s link %0d: requests left open %0d (DISPLACED%0d +%0d at the sweep)", name, j,
                       change[2], j, change[2]));
      if (change[0] != tags.size() || change[1] != 0 || change[3] != 0 || change[4] != 0)
        fail($sformatf("%s link %0d sweep: PAIRS%0d +%0d of %0d, UNMATCHED%0d +%0d, LOST%0d +%0d, REC_DROP%0d +%0d",
                       name, j, j, change[0], tags.size(), j, change[1], j, change[3], j, change[4]));
      book[j].set_aside();
    end
  endtask

  // Overtakes at one in two cycles take random tags of all banks, drawn from a fixed seed,
  // so that some banks get more of them than others, as at a tap.
  task automatic test_hold_capacity();
    int tags [$];
    int drawn [$];
    startup();
    close_open();

    // reuse
    capacity_reuse(1);
    capacity_reuse(0);

    // overtake in one bank
    for (int i = 0; i < 6; i++)
      tags.push_back(capacity_tag(i, 1));
    capacity_overtake("hold_capacity overtake in one bank", tags, 4);
    open_sweep("hold_capacity overtake in one bank", tags);

    // overtakes at one in two cycles, three draws of 24 tags made ahead
    void'($urandom(4113));
    for (int draw = 0; draw < 3; draw++) begin
      bit taken [LOCATIONS];
      taken = '{default: 0};
      while (drawn.size() < 24 * (draw + 1)) begin
        int tag;
        tag = $urandom % 65536;
        if (!taken[location(0, tag)]) begin
          taken[location(0, tag)] = 1;
          drawn.push_back(tag);
        end
      end
    end
    for (int draw = 0; draw < 3; draw++) begin
      int    banks [BANKS];
      string name;
      tags  = drawn[24 * draw : 24 * draw + 23];
      banks = '{default: 0};
      foreach (tags[i])
        banks[location(0, tags[i]) % BANKS]++;
      name = $sformatf("hold_capacity overtake at one in two cycles, draw %0d", draw);
      $display("note: %s: banks 0 to 7 take %p", name, banks);
      capacity_overtake(name, tags, 2);
      open_sweep(name, tags);
    end
    for (int k = 0; k < 4; k++)
      check_partition(k, STAT_SLOT_DROPS, STAT_MESSAGE_DROPS);
    for (int j = 0; j < 2; j++)
      check_link(j);
  endtask

  // ---------------------------------------------------------------------------
  // BANK ISSUE: a request and a completion of another index in one bank every cycle
  // ---------------------------------------------------------------------------
  localparam int ISSUE_BANK = 3;
  localparam int LOAD_OPEN  = 256;   // open transactions per link in the random load

  typedef struct {
    longint due;
    int     channel;
    int     tag;
    int     id;
  } answer_t;

  answer_t load_answers [2][2][$];   // by link and by the direction that sends them
  int      load_left [2][int];       // completions still to send, by identity
  longint  load_closed [2][int];     // cycle of an identity's last completion

  // Requests at 400 indexes of one bank in turn (cycling over 100), one a cycle, and each
  // one's NDR ten cycles later. The last ten completions follow in cycles 400 to 409.
  task automatic issue_stream();
    exact_begin();
    for (int c = 0; c < 410; c++)
      for (int j = 0; j < 2; j++) begin
        bit [95:0] down [$];
        bit [95:0] up [$];
        if (c < 400)
          down.push_back(request_message(0, 8 * (c % 100) + ISSUE_BANK));
        if (c >= 10)
          up.push_back(order_completion(0, 8 * ((c - 10) % 100) + ISSUE_BANK));
        send_group(j, down, up);
      end
    for (int c = 0; c < 400; c++)
      case_pair(0, 8 * (c % 100) + ISSUE_BANK, 1, 10);
    exact_end("bank_issue stream in one bank", 400);
  endtask

  function automatic int identity(int cls, int raw_tag);
    return (cls << 16) | (cls == 0 ? raw_tag : raw_tag % 4096);
  endfunction

  function automatic void load_schedule(int j, int dir, answer_t a);
    int i;
    i = load_answers[j][dir].size();
    while (i > 0 && load_answers[j][dir][i - 1].due > a.due)
      i--;
    load_answers[j][dir].insert(i, a);
  endfunction

  // One lookup of direction dir on link j for the beat of cycle at: a completion that is
  // due, else a new request while fewer than LOAD_OPEN are open, else a data header. An
  // identity is reused no earlier than the cycle after its last completion. Completions are
  // due 8 to 15 cycles after their request, and the upstream ports' backlog delays most of
  // them further. An M2S Req gets a DRS, in 30% of cases with an NDR due in the same cycle,
  // and an M2S RwD gets an NDR.
  function automatic bit [95:0] load_message(int j, int dir, longint at, bit requests);
    if (load_answers[j][dir].size() > 0 && load_answers[j][dir][0].due <= at) begin
      answer_t a;
      a = load_answers[j][dir].pop_front();
      load_left[j][a.id]--;
      if (load_left[j][a.id] == 0) begin
        load_left[j].delete(a.id);
        load_closed[j][a.id] = at;
      end
      return make_message(a.channel, $urandom % 16, a.tag, 32);
    end
    if (requests && load_left[j].num() < LOAD_OPEN)
      for (int attempt = 0; attempt < 8; attempt++) begin
        int      cls;
        int      tag;
        int      id;
        int      channel;
        answer_t a;
        cls = dir == 1 ? 1 : ($urandom % 2 ? 0 : 2);
        tag = $urandom % 65536;
        id  = identity(cls, tag);
        if (load_left[j].exists(id) || (load_closed[j].exists(id) && load_closed[j][id] >= at))
          continue;
        channel = cls == 0 ? 3 + $urandom % 2 : 0;
        a.tag   = tag;
        a.id    = id;
        load_left[j][id] = 0;
        a.due   = at + 8 + $urandom % 8;
        if (cls == 0 && channel == 3 && $urandom % 100 < 30) begin
          a.channel = 3;
          load_schedule(j, 1, a);
          load_left[j][id]++;
        end
        a.channel = cls == 0 ? (channel == 3 ? 4 : 3) : 1;
        load_schedule(j, cls == 1 ? 0 : 1, a);
        load_left[j][id]++;
        return make_message(channel, $urandom % 16, tag, 32);
      end
    return make_message(2, $urandom % 16, $urandom % 65536, 32);
  endfunction

  // Every port sends a 68-byte flit with two lookups in every core cycle, with random tags,
  // until the open transactions are answered. The upstream ports carry more completions
  // than the downstream ones, so they set the rate below eight lookups per half-rate cycle.
  // The model's pairs and counts hold the design to it, and no lookup may be lost. The load
  // draws from a seed of its own, so the runs ahead of it leave it unchanged.
  task automatic issue_load(int cycles, int seed);
    bit [31:0] start [2][5];
    bit [31:0] finish [2][5];
    int        records [2];
    int        sent [2];
    int        full [2];
    int        loss_from [2][3];
    int        record_drops_from [2][DRAIN_VARIANTS];
    longint    first;
    for (int j = 0; j < 2; j++) begin
      full[j] = link[j].overflows;
      loss_from[j] = '{link[j].lost_queue, link[j].lost_hold, link[j].losses.size()};
      for (int v = 0; v < DRAIN_VARIANTS; v++)
        record_drops_from[j][v] = link[j].record_dropped[v].size();
      read_link(j, start[j]);
      records[j] = received_pairs[j];
      load_answers[j][0].delete();
      load_answers[j][1].delete();
      load_left[j].delete();
      load_closed[j].delete();
    end
    @(posedge clk_core);
    void'($urandom(seed));
    first = cycle;
    sent  = lookups_sent;
    for (int c = 0; c < cycles || load_left[0].num() > 0 || load_left[1].num() > 0; c++) begin
      if (c == cycles)
        for (int j = 0; j < 2; j++) begin
          sent[j] = lookups_sent[j] - sent[j];
          $display("note: bank_issue random load link %0d: %0d lookups in %0d core cycles, %0.2f per half-rate cycle",
                   j, sent[j], cycles, 2.0 * real'(sent[j]) / real'(cycles));
        end
      for (int j = 0; j < 2; j++)
        for (int d = 0; d < 2; d++) begin
          bit [95:0] first_message;
          first_message = load_message(j, d, cycle + 1, c < cycles);
          send_flit(2 * j + d, first_message, 2, 1 + $urandom % 3,
                    load_message(j, d, cycle + 1, c < cycles));
        end
      @(posedge clk_core);
    end
    settle();
    for (int j = 0; j < 2; j++) begin
      int change [5];
      int received;
      read_link(j, finish[j]);
      foreach (change[n])
        change[n] = int'(finish[j][n] - start[j][n]);
      received = received_pairs[j] - records[j];
      $display("note: bank_issue random load link %0d over %0d core cycles: PAIRS +%0d, UNMATCHED +%0d, DISPLACED +%0d, LOST +%0d, REC_DROP +%0d, %0d pair records",
               j, cycle - first, change[0], change[1], change[2], change[3], change[4], received);
      $display("note: bank_issue random load link %0d: the model finds a hold list full for %0d lookups",
               j, link[j].overflows - full[j]);
      show_losses("bank_issue random load", j, loss_from[j]);
      begin
        int fewest;
        int most;
        fewest = 1 << 30;
        most   = 0;
        for (int v = 0; v < DRAIN_VARIANTS; v++) begin
          int n;
          n = link[j].record_dropped[v].size() - record_drops_from[j][v];
          fewest = n < fewest ? n : fewest;
          most   = n > most ? n : most;
        end
        $display("note: bank_issue random load link %0d: the model's eight drain phases drop %0d to %0d pair records",
                 j, fewest, most);
      end
      if (change[3] != 0)
        fail($sformatf("bank_issue random load link %0d: LOST%0d +%0d, expected +0", j, j, change[3]));
      if (received != change[0] || change[4] != 0 || book[j].pending != 0)
        fail($sformatf("bank_issue random load link %0d: %0d pair records for PAIRS%0d +%0d, REC_DROP%0d +%0d, %0d records never delivered",
                       j, received, j, change[0], j, change[4], book[j].pending));
    end
  endtask

  // The model's losses on link j since the counts in from were taken (bank queue, hold list
  // and the length of its log), and the first few of them by bank and cycle.
  function automatic void show_losses(string name, int j, int from [3]);
    string kinds [3] = '{"message", "request", "completion"};
    $display("note: %s link %0d: the model loses %0d lookups on a full bank queue and %0d on a full hold list",
             name, j, link[j].lost_queue - from[0], link[j].lost_hold - from[1]);
    for (int i = from[2]; i < link[j].losses.size() && i < from[2] + 6; i++) begin
      string place;
      place = "bank queue";
      if (link[j].losses[i].hold_full)
        place = "hold list";
      $display("note: %s link %0d: a %s lost in bank %0d on a full %s in cycle %0d", name, j,
               kinds[link[j].losses[i].kind], link[j].losses[i].bank, place,
               link[j].losses[i].cycle);
    end
  endfunction

  // The random load runs 20,000 core cycles unless +issue_cycles and +issue_seed give another
  // length and seed.
  task automatic test_bank_issue();
    int cycles;
    int load_seed;
    cycles    = 20000;
    load_seed = 1;
    void'($value$plusargs("issue_cycles=%d", cycles));
    void'($value$plusargs("issue_seed=%d", load_seed));
    startup();
    close_open();
    issue_stream();
    issue_load(cycles, load_seed);
    for (int k = 0; k < 4; k++)
      check_partition(k, STAT_SLOT_DROPS, STAT_MESSAGE_DROPS);
    for (int j = 0; j < 2; j++)
      check_link(j);
  endtask

  // ---------------------------------------------------------------------------
  // HOLD LAG: one direction about 60 core cycles behind the other at the rated rate
  // ---------------------------------------------------------------------------
  // Neither case is in the bench's list of runs. Each sends legal traffic at four lookups a
  // core cycle on both links while one direction's lane queues stay as full as a burst of
  // data headers left them. About 19 lookups a bank then wait in its hold list at once on
  // average, more than its 16 places, and the tracker loses lookups there, so both cases
  // fail on the current RTL (verification note, Misses). Pairing must be exact.
  // +lag_seed sets the seed of the tag draw, +lag_flits the number of 256-byte flits of data
  // headers (1 or 2), and +lag_draws runs that many draws from the seed on, each judged alone.
  localparam int LAG_TAGS = 240;

  // 240 class 0 tags at different locations, with tag bits 15:10 at 0, so each tag is its
  // location.
  function automatic void lag_tags(int draw_seed, output int tags [$], output int banks [BANKS]);
    bit taken [LOCATIONS];
    taken = '{default: 0};
    banks = '{default: 0};
    tags.delete();
    void'($urandom(draw_seed));
    while (tags.size() < LAG_TAGS) begin
      int tag;
      tag = $urandom % LOCATIONS;
      if (!taken[tag]) begin
        taken[tag] = 1;
        tags.push_back(tag);
        banks[tag % BANKS]++;
      end
    end
  endfunction

  // Flit k of the lagging direction carries tags 4k to 4k + 3 at place at + 2k of its queue,
  // and the other direction answers or reuses them two a flit in every cycle from at + 2, so
  // each message of the second follows its tag's in the first by two or three core cycles.
  function automatic int lag_place(int at, int i);
    return at + 2 + 2 * (i / 4) + (i % 4) / 2;
  endfunction

  // One 68-byte flit with the requests of tags first to first + count - 1
  function automatic beat_t lag_requests(int tags [$], int first, int count, int opcode);
    bit [95:0] messages [$];
    for (int i = first; i < first + count; i++)
      messages.push_back(request_message(0, tags[i], opcode));
    return slot_beat(messages);
  endfunction

  // The same with their completions, an NDR for an even place and a DRS for an odd one
  function automatic beat_t lag_completions(int tags [$], int first, int count);
    bit [95:0] messages [$];
    for (int i = first; i < first + count; i++)
      messages.push_back(i % 2 ? completion_message(0, tags[i]) : order_completion(0, tags[i]));
    return slot_beat(messages);
  endfunction

  function automatic void lag_headers(int p, int flits);
    for (int n = 0; n < flits; n++)
      send_dense(p, 1, 15);
  endfunction

  // The requests lag behind the data headers on the downstream port, so every completion
  // reaches its bank ahead of its request and must wait for it.
  function automatic void lag_overtake_case(int tags [$], int flits);
    for (int j = 0; j < 2; j++) begin
      lag_headers(2 * j, flits);
      for (int k = 0; k < LAG_TAGS / 4; k++)
        beat_at(2 * j, 8 + 2 * k, lag_requests(tags, 4 * k, 4, 5));
      for (int i = 0; i < LAG_TAGS; i += 2)
        beat_at(2 * j + 1, lag_place(8, i), lag_completions(tags, i, 2));
    end
    foreach (tags[i])
      case_pair(0, tags[i], 1, lag_place(8, i) - 8 - 2 * (i / 4));
  endfunction

  // R1 on every tag long before, one flit every two cycles and then 100 idle cycles. The
  // completions C1 lag behind the data headers on the upstream port, so the reuses R2 reach
  // their banks while R1 is still open and must wait for C1. The DRS C2 of each R2 follows
  // much later, one every two cycles.
  localparam int LAG_REUSE_START = 219;
  localparam int LAG_REUSE_C2    = 400;

  function automatic void lag_reuse_case(int tags [$], int flits);
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < LAG_TAGS / 4; k++)
        beat_at(2 * j, 2 * k, lag_requests(tags, 4 * k, 4, 5));
      idle_to(2 * j + 1, LAG_REUSE_START);
      lag_headers(2 * j + 1, flits);
      for (int k = 0; k < LAG_TAGS / 4; k++)
        beat_at(2 * j + 1, LAG_REUSE_START + 8 + 2 * k, lag_completions(tags, 4 * k, 4));
      for (int i = 0; i < LAG_TAGS; i += 2)
        beat_at(2 * j, LAG_REUSE_START + lag_place(8, i), lag_requests(tags, i, 2, 9));
      for (int i = 0; i < LAG_TAGS; i++)
        beat_at(2 * j + 1, LAG_REUSE_START + LAG_REUSE_C2 + 2 * i,
                slot_beat('{completion_message(0, tags[i])}));
    end
    foreach (tags[i]) begin
      case_pair(0, tags[i], 1, LAG_REUSE_START + 8);
      case_pair(0, tags[i], 1, LAG_REUSE_C2 + 2 * i - lag_place(8, i));
    end
  endfunction

  // Each draw starts from a closed table. The verdict of every draw stands in the run's.
  task automatic lag_cases(bit reuse);
    int    draw_seed;
    int    flits;
    int    draws;
    string test;
    draw_seed = 1;
    flits     = 2;
    draws     = 1;
    void'($value$plusargs("lag_seed=%d", draw_seed));
    void'($value$plusargs("lag_flits=%d", flits));
    void'($value$plusargs("lag_draws=%d", draws));
    test = reuse ? "lag_reuse" : "lag_overtake";
    if (flits < 1 || flits > 2)
      fail($sformatf("%s: +lag_flits=%0d, 1 or 2 expected", test, flits));
    startup();
    close_open();
    for (int d = 0; d < draws; d++) begin
      int    tags [$];
      int    banks [BANKS];
      int    loss_from [2][3];
      int    errors_before;
      string name;
      lag_tags(draw_seed + d, tags, banks);
      name = $sformatf("%s seed %0d flits %0d", test, draw_seed + d, flits);
      $display("note: %s: banks 0 to 7 take %p", name, banks);
      errors_before = errors;
      exact_begin();

      // Every draw starts at the same phase of the clocks and of the drain.
      while ((cycle + 1 - strobe_for(cycle + 1) - 3) % 8 != 0)
        @(posedge clk_core);
      for (int j = 0; j < 2; j++)
        loss_from[j] = '{link[j].lost_queue, link[j].lost_hold, link[j].losses.size()};
      if (reuse)
        lag_reuse_case(tags, flits);
      else
        lag_overtake_case(tags, flits);
      exact_end(name, reuse ? 2 * LAG_TAGS : LAG_TAGS);
      for (int j = 0; j < 2; j++)
        show_losses(name, j, loss_from[j]);
      for (int k = 0; k < 4; k++)
        check_partition(k, STAT_SLOT_DROPS, STAT_MESSAGE_DROPS);
      for (int j = 0; j < 2; j++)
        check_link(j);
      $display("note: %s: %s", name, errors == errors_before ? "exact" : "not exact");
      close_open();
    end
  endtask

  task automatic test_lag_overtake();
    lag_cases(0);
  endtask

  task automatic test_lag_reuse();
    lag_cases(1);
  endtask

  // ---------------------------------------------------------------------------
  // LIMITS: saturated latency, credit balances that wrap, TRIG_CLEAR meeting a trigger
  // ---------------------------------------------------------------------------
  // Edge number of the next sample of trig_out, as the monitor counts it.
  task automatic sample_trigger(int j, output bit value, output longint at);
    @(negedge clk_core);
    #(core_period / 4.0);
    value = trig_out[j];
    at    = cycle + 1;
  endtask

  // Raise trig_out[0] with a pair over the threshold, under the bench's own judgment.
  task automatic raise_trigger();
    trigger_free = 0;
    send_pair(0, 0, directed_tag(0), 60);
    wait_core(100);
    if (trig_out[0] !== 1'b1)
      fail("trig_out[0] low after a latency of 60 with threshold 40");
    trigger_free = 1;
  endtask

  // One TRIG_CLEAR whose access starts at a fixed pclk phase and in a core cycle of the given
  // clk_half parity, with a completion over the threshold registered delay core edges after
  // the access starts. Outcome 0: the trigger came first and was ignored, 1: both in one
  // cycle, 2: the clear came first.
  task automatic clear_meets_trigger(int delay, int parity, output int outcome,
                                     output longint fall_at, output int rise_after);
    bit [31:0] old_time;
    bit [31:0] new_time;
    bit [31:0] new_count;
    bit        value;
    bit        fell;
    longint    at;
    longint    beat;
    int        tag;
    trigger_t  event_made;
    apb_read(ADDR_EVENT_TIME, old_time);
    trig_events[0].delete();
    tag = directed_tag(0);
    send_flit(request_port(0, 0), request_message(0, tag));
    wait_core(45);

    // The trigger can rise only in core cycles of one clk_half parity, so the clear is placed
    // in both. Four pclk cycles are 45 core cycles, which changes the parity.
    forever begin
      while (int'($realtime / 10.0) % 4 != 0)
        @(negedge pclk);
      if ((cycle + 1 - strobe_for(cycle + 1) - 3) % 2 == parity)
        break;
      @(negedge pclk);
    end
    fork
      apb_write(ADDR_TRIG_CLEAR, 1);
    join_none
    wait (apb_psel);
    beat = apb_start_cycle + delay;
    if (delay >= 0) begin
      wait (cycle == beat - 1);
      send_flit(completion_port(0, 0), completion_message(0, tag));
    end
    fell    = 0;
    fall_at = -1;
    value   = 1;
    at      = 0;
    while (at < apb_start_cycle + 200) begin
      sample_trigger(0, value, at);
      if (!value && !fell) begin
        fell    = 1;
        fall_at = at;
      end
      if (value && fell && rise_after < 0)
        rise_after = int'(at - beat);
    end
    wait (apb_served == apb_requests);
    if (delay < 0) begin
      outcome = -1;
      return;
    end
    apb_read(ADDR_EVENT_TIME, new_time);
    apb_read(ADDR_EVENT_COUNT, new_count);
    if (trig_events[0].size() != 1) begin
      fail($sformatf("the model made %0d triggers for one pair after TRIG_CLEAR",
                     trig_events[0].size()));
      outcome = -1;
      return;
    end
    event_made = trig_events[0].pop_front();
    if (!value && fell && new_time == old_time)
      outcome = 0;
    else if (value && !fell && new_time == event_made.ts + ts_offset && new_count == event_made.count)
      outcome = 1;
    else if (value && fell && new_time == event_made.ts + ts_offset && new_count == event_made.count)
      outcome = 2;
    else begin
      fail($sformatf("TRIG_CLEAR with a trigger %0d edges after it: trig_out %b, fell %b, EVENT_TIME0 %08h (before %08h, pair %08h)",
                     delay, value, fell, new_time, old_time, event_made.ts + ts_offset));
      outcome = -1;
    end
    link[0].trig_state = value;
  endtask

  task automatic test_limits();
    int        tag;
    int        outcome;
    int        seen [3];
    int        last;
    int        fall_delay [2];
    int        rise_delay;
    longint    fall_at;
    longint    saturated_start;
    startup();
    apb_write(ADDR_CTRL, 32'h3f);
    wait_config();

    // latencies above 65,535 saturate and meet the largest threshold
    saturated_start = cycle;
    send_pair(0, 0, directed_tag(0), 65600);
    send_pair(1, 1, directed_tag(1), 65601);

    // meanwhile a pair in every bank whose timestamps straddle 65,536, so that the lower
    // halves borrow from the upper ones without a saturated latency
    while (timestamp(cycle + 1) < 65536 - 30)
      @(posedge clk_core);
    for (int b = 0; b < BANKS; b++)
      for (int j = 0; j < 2; j++)
        send_pair(j, 0, tag_at(0, bank_location(b, 46)), 40);
    wait_core(int'(saturated_start + 65660 - cycle));
    for (int j = 0; j < 2; j++) begin
      if (trig_out[j] !== 1'b1)
        fail($sformatf("trig_out[%0d] low after a saturated latency with threshold 65,535", j));
      check_event(j);
      clear_trigger(j);
    end

    // credit balances of every partition pass 32,767 and wrap
    for (int i = 0; i < 132; i++)
      for (int p = 0; p < 4; p++) begin
        flit_builder f;
        f = new(0);
        f.set_credits(255, 255, 200 + i % 2, 255, 129);
        port_queue[p].push_back(f.make_beat(0));
      end
    settle();
    check_counters(1);

    // TRIG_CLEAR and a new trigger in one cycle: the clear acts first and the trigger fires.
    // The clear's delay across the crossing is measured first at both clk_half parities, then
    // completions are placed around the cycle in which it acts.
    apb_write(ADDR_THRESH, 40);
    wait_config();
    for (int parity = 0; parity < 2; parity++) begin
      trigger_free = 1;
      if (trig_out[0] !== 1'b1)
        raise_trigger();
      rise_delay = -1;
      clear_meets_trigger(-1, parity, outcome, fall_at, rise_delay);
      fall_delay[parity] = int'(fall_at - apb_start_cycle);
    end
    trigger_free = 0;
    clear_pending[0] = 0;
    send_pair(0, 0, directed_tag(0), 60);
    wait_core(100);
    rise_delay = trigger_latency[trigger_latency.size() - 1];
    $display("note: trig_out falls %0d and %0d edges after a TRIG_CLEAR access starts at each clk_half parity and rises %0d edges after a completion beat",
             fall_delay[0], fall_delay[1], rise_delay);
    seen = '{0, 0, 0};
    for (int parity = 0; parity < 2; parity++) begin
      last = 0;
      for (int offset = -3; offset <= 3; offset++) begin
        int ignored;
        trigger_free = 1;
        if (trig_out[0] !== 1'b1)
          raise_trigger();
        ignored = -1;
        clear_meets_trigger(fall_delay[parity] - rise_delay + offset, parity, outcome, fall_at, ignored);
        $display("note: parity %0d, completion %0d edges from the clear: outcome %0d", parity, offset,
                 outcome);
        if (outcome >= 0) begin
          seen[outcome]++;
          if (outcome < last)
            fail($sformatf("TRIG_CLEAR outcome %0d after outcome %0d at a later completion", outcome, last));
          last = outcome;
        end
      end
    end
    if (seen[1] == 0)
      fail("no completion met TRIG_CLEAR in its cycle");
    trigger_free = 0;
    clear_pending = '{0, 0};
    if (trig_out[0] === 1'b1)
      clear_trigger(0);
    settle();
    check_counters(1);

    // A core reset alone after each of two threshold writes, so that one of them leaves the
    // configuration toggle at its reset value: the threshold in effect is the one APB reads.
    for (int i = 0; i < 2; i++) begin
      apb_write(ADDR_THRESH, 300 + 20 * i);
      wait_config();
      core_reset(20);
      wait_core(4);
      wait_config();
      check_threshold(0, 300 + 20 * i);
    end

    // an access held across the APB reset release completes only after the synchronizer
    @(negedge pclk);
    presetn = 0;
    repeat (4) @(negedge pclk);
    apb_psel   = 1;
    apb_pwrite = 0;
    apb_paddr  = ADDR_ID;
    @(negedge pclk);
    apb_penable = 1;
    repeat (2) @(negedge pclk);
    presetn = 1;
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge pclk);
      #1.0;
      if (apb_pready)
        fail($sformatf("apb_pready high %0d pclk edges after presetn rose", edge_count));
    end
    for (int waits = 0; waits < 10 && !apb_pready; waits++) begin
      @(posedge pclk);
      #1.0;
    end
    if (!apb_pready || apb_pslverr || apb_prdata != ID_VALUE)
      fail($sformatf("read of ID held across the APB reset release: pready %b, pslverr %b, data %08h",
                     apb_pready, apb_pslverr, apb_prdata));
    @(negedge pclk);
    apb_psel      = 0;
    apb_penable   = 0;
    apb_ctrl      = CTRL_RESET;
    apb_thresh    = '{THRESH_RESET, THRESH_RESET};
    core_ctrl     = CTRL_RESET;
    for (int j = 0; j < 2; j++)
      link[j].set_config(0, 16'hffff);
    apb_idle_since = $realtime;
    wait_config();
  endtask
