  // ---------------------------------------------------------------------------
  // WORKLOAD: full ingress, then random flits as fast as the queues drain
  // ---------------------------------------------------------------------------
  // A flit whose every beat carries two messages, in one slot or in two, the rest data slots.
  function automatic flit_builder two_message_flit(bit wide);
    flit_builder f;
    int          two [5] = '{2, 6, 7, 9, 12};
    int          one [3] = '{5, 10, 11};
    f = new(wide);
    f.set_credits($urandom % 256, $urandom % 256, $urandom % 256, $urandom % 256, $urandom % 256);
    for (int b = 0; b < f.beats(); b++) begin
      int positions [$];
      int codes [$];
      for (int s = 0; s < 4; s++)
        if (4 * b + s != 0)
          positions.push_back(4 * b + s);
      positions.shuffle();
      if ($urandom % 2) begin
        codes.push_back(two[$urandom % 5]);
      end else begin
        codes.push_back(one[$urandom % 3]);
        codes.push_back(one[$urandom % 3]);
      end
      foreach (codes[i]) begin
        bit [95:0] messages [$];
        for (int m = 0; m < layout_count(codes[i]); m++) begin
          int offset;
          int size;
          layout_message(codes[i], m, offset, size);
          messages.push_back(random_message(size));
        end
        f.set_slot(positions[i], codes[i], messages);
      end
    end
    return f;
  endfunction

  task automatic test_workload();
    real    rate;
    longint window_start;
    int     window_beats;
    startup();

    // full ingress, a beat in every cycle with two messages, as the top's workload drives it
    window_start = cycle;
    window_beats = model.stat[STAT_BEATS];
    while (cycle < window_start + 1600) begin
      flit_builder f;
      f = two_message_flit(($urandom % 100) < 40);
      while (beats.size() > 4)
        @(posedge clk_core);
      queue_flit(f);
    end
    window_beats = model.stat[STAT_BEATS] - window_beats;
    rate = real'(window_beats) * 64.0 / (real'(cycle - window_start) * core_period);
    $display("FIGURE ingress_gbps %0.3f", rate);
    if (rate < 72.0)
      fail($sformatf("ingress %0.3f GB/s is below 72 GB/s", rate));
    settle();
    check_stats("after full ingress");

    paced_traffic(120, 15);

    // a strobe outside reset changes neither the phase nor the timestamps
    strobe_length = 1;
    paced_traffic(120, 15);
    strobe_length = 3;
    paced_traffic(60, 12, 100);
    settle();
    check_stats("after the workload");

    // alternating slots of three and one messages keep two messages leaving per core cycle
    first_output = -1;
    for (int f = 0; f < 200; f++) begin
      flit_builder flit;
      bit [95:0]   messages [$];
      int          code;
      code = (f % 2 == 0) ? 3 + 5 * ($urandom % 2) : 10 + $urandom % 2;
      flit = new(0);
      for (int i = 0; i < layout_count(code); i++) begin
        int offset;
        int size;
        layout_message(code, i, offset, size);
        messages.push_back(random_message(size));
      end
      flit.set_slot(1 + $urandom % 3, code, messages);
      queue_flit(flit);
    end
    settle();
    rate = 400.0 / real'(last_output - first_output + 2);
    $display("FIGURE messages_per_core_cycle %0.3f", rate);
    if (rate < 1.98)
      fail($sformatf("%0.3f messages per core cycle from alternating slots, 2 expected", rate));
    check_stats("after the alternating slots");
  endtask

  // ---------------------------------------------------------------------------
  // LAYOUTS: each code in each generic slot, of both flit sizes
  // ---------------------------------------------------------------------------
  task automatic test_layouts();
    startup();
    for (int code = 0; code < 16; code++)
      for (int g = 1; g <= 15; g++) begin
        flit_builder f;
        f = random_flit(1, 15);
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
        while (beats.size() > 0 || queue_level() > LANE_QUEUE_DEPTH - 5)
          @(posedge clk_core);
        queue_flit(f);
        if (g <= 3) begin
          f.wide = 0;
          queue_flit(f);
        end
      end
    settle();
    check_stats("after every layout in every slot");
  endtask

  // ---------------------------------------------------------------------------
  // BURSTS: queue depth, overflow and the drop counters
  // ---------------------------------------------------------------------------
  // Take the observed drops of one overflow burst, bounded by the two models, into the model.
  task automatic take_drops(int burst, int unsigned plan_start, int unsigned early_start,
                            int skipped_start);
    bit [31:0] slots;
    bit [31:0] messages;
    int        plan;
    int        near;
    int        observed;
    int        missed;
    read_stat(STAT_SLOT_DROPS, slots);
    read_stat(STAT_MESSAGE_DROPS, messages);
    plan     = int'(model.stat[STAT_SLOT_DROPS] - plan_start);
    near     = int'(early.stat[STAT_SLOT_DROPS] - early_start);
    observed = int'(slots - plan_start);
    $display("note: burst %0d dropped %0d slots, %0d to %0d expected", burst, observed, near, plan);
    if (observed < 1 || observed < near || observed > plan)
      fail($sformatf("burst %0d: %0d slots dropped, %0d to %0d expected", burst, observed, near,
                     plan));
    if (4 * observed != skipped_messages - skipped_start)
      fail($sformatf("burst %0d: %0d slots counted as dropped, %0d messages missing", burst,
                     observed, skipped_messages - skipped_start));
    missed = observed - plan;
    model.stat[STAT_SLOT_DROPS]    += missed;
    model.stat[STAT_MESSAGE_DROPS] += 4 * missed;
    model.stat[STAT_SENT]          -= 4 * missed;
    model.credit[2]                += 4 * missed;
    if (messages != model.stat[STAT_MESSAGE_DROPS])
      fail($sformatf("burst %0d: %0d messages counted as dropped with %0d slots", burst, messages,
                     slots));
  endtask

  function automatic void dense_burst(int slots);
    while (slots >= 15) begin
      queue_flit(dense_flit(1, 15));
      slots -= 15;
    end
    while (slots > 0) begin
      queue_flit(dense_flit(0, slots < 3 ? slots : 3));
      slots -= 3;
    end
  endfunction

  task automatic test_bursts();
    startup();

    // 4 * LANE_QUEUE_DEPTH dense slots at the highest rate are absorbed
    dense_burst(4 * LANE_QUEUE_DEPTH);
    settle();
    check_stats("after a burst the queues absorb");

    // overflow from each place of the lane rotation, then 68-byte flits that lose two or
    // three slots in one cycle
    allow_drops = 1;
    for (int burst = 0; burst < 5; burst++) begin
      int unsigned plan_start;
      int unsigned early_start;
      int          skipped_start;
      plan_start    = model.stat[STAT_SLOT_DROPS];
      early_start   = early.stat[STAT_SLOT_DROPS];
      skipped_start = skipped_messages;
      @(negedge clk_core);
      if (burst < 4) begin
        if (burst > 0)
          queue_flit(dense_flit(0, burst));
        dense_burst(4 * LANE_QUEUE_DEPTH + 20);
      end else begin
        for (int i = 0; i < 3 * LANE_QUEUE_DEPTH; i++)
          queue_flit(dense_flit(0, 3));
      end
      settle();
      take_drops(burst, plan_start, early_start, skipped_start);
      early.stat = model.stat;
      early.credit = model.credit;
    end
    allow_drops = 0;

    // no drop once the queues have drained
    paced_traffic(80);
    settle();
    check_stats("after the overflow bursts");
  endtask

  // ---------------------------------------------------------------------------
  // FRAMING: beat order, other protocols, reserved layouts and the port enable
  // ---------------------------------------------------------------------------
  function automatic flit_builder message_flit(bit wide, int slots);
    flit_builder f;
    f = new(wide);
    for (int g = 1; g <= slots; g++) begin
      bit [95:0] messages [$];
      messages.push_back(random_message(64));
      messages.push_back(random_message(32));
      f.set_slot(g, 12, messages);
    end
    return f;
  endfunction

  task automatic test_framing();
    flit_builder f;
    flit_builder g;
    beat_t       b;
    beat_t       idle;
    startup();

    // other protocols, of both sizes
    for (int protocol = 0; protocol < 4; protocol++)
      if (protocol != 1) begin
        f = message_flit(0, 3);
        f.protocol = protocol;
        queue_flit(f);
        f = message_flit(1, 15);
        f.protocol = protocol;
        queue_flit(f);
      end
    queue_flit(message_flit(0, 3));

    // a continuation with no open flit, and a first beat numbered 1
    f = message_flit(1, 15);
    beats.push_back(f.make_beat(2));
    f = message_flit(0, 3);
    b = f.make_beat(0);
    b.sb[3:2] = 2'd1;
    beats.push_back(b);

    // beats numbered 0, 1, 3, 3: the last two are dropped
    f = message_flit(1, 15);
    beats.push_back(f.make_beat(0));
    beats.push_back(f.make_beat(1));
    beats.push_back(f.make_beat(3));
    beats.push_back(f.make_beat(3));

    // a first beat inside an open 256-byte flit closes it
    f = message_flit(1, 15);
    g = message_flit(0, 3);
    beats.push_back(f.make_beat(0));
    beats.push_back(f.make_beat(1));
    beats.push_back(g.make_beat(0));
    beats.push_back(f.make_beat(2));

    // a 256-byte flit with idle cycles between its beats
    f = message_flit(1, 15);
    idle.valid = 0;
    idle.data  = {16{$urandom}};
    idle.sb    = 16'h0001;
    for (int n = 0; n < 4; n++) begin
      beats.push_back(f.make_beat(n));
      for (int i = 0; i < n; i++)
        beats.push_back(idle);
    end
    settle();
    check_stats("after the framing errors");

    // beats while the port is disabled are dropped and close the open flit, the first of
    // them in the first cycle with cfg_enable 0
    f = message_flit(1, 15);
    g = message_flit(0, 3);
    queue_flit(message_flit(0, 3));
    settle();
    @(posedge clk_core);
    beats.push_back(f.make_beat(0));
    beats.push_back(f.make_beat(1));
    beats.push_back(g.make_beat(0));
    wait_core(2);
    enable_request = 0;
    queue_flit(message_flit(0, 3));
    queue_flit(random_flit(1));
    settle();
    enable_request = 1;
    wait_core(2);
    beats.push_back(f.make_beat(2));
    beats.push_back(f.make_beat(3));
    queue_flit(message_flit(1, 15));

    // the enable falls and rises in the middle of traffic
    settle();
    fork
      paced_traffic(40);
      begin
        wait_core(25);
        enable_request = 0;
        wait_core(7);
        enable_request = 1;
      end
    join
    settle();
    check_stats("after beats with the port disabled");
  endtask

  // ---------------------------------------------------------------------------
  // RESETS: in traffic, the first beat after release and the divider strobe
  // ---------------------------------------------------------------------------
  task automatic test_resets();
    flit_builder f;
    startup();
    paced_traffic(40, 15);
    settle();
    check_stats("before any reset");

    // reset in traffic with beats arriving throughout, then the strobe at each phase
    for (int trial = 0; trial < 4; trial++) begin
      fork
        paced_traffic(60, 15);
        begin
          wait_core(30 + trial);
          core_reset(12 + trial, trial < 2 ? 3 + trial : -1);
        end
      join
      settle();
      check_stats($sformatf("after reset %0d in traffic", trial));
    end

    // counters restart from 0 and beats in reset are not counted
    paced_traffic(20, 15);
    settle();
    @(negedge clk_core);
    reset_request = 1;
    queue_flit(random_flit(1));
    queue_flit(random_flit(0));
    wait_core(12);
    check_stats("in core reset");
    reset_request = 0;

    // a beat in the first cycle after release is taken
    @(negedge clk_core);
    f = message_flit(0, 3);
    queue_flit(f);
    queue_flit(message_flit(1, 15));
    settle();
    check_stats("after a beat in the first cycle after release");

    // a 256-byte flit cut by a reset: its later beats are framing errors afterwards
    f = message_flit(1, 15);
    beats.push_back(f.make_beat(0));
    beats.push_back(f.make_beat(1));
    settle();
    core_reset(6, 2);
    wait_core(4);
    beats.push_back(f.make_beat(2));
    beats.push_back(f.make_beat(3));
    queue_flit(message_flit(0, 3));
    settle();
    check_stats("after a flit cut by a reset");

    // a long strobe across the release: the last honoured cycle counts
    @(negedge clk_core);
    reset_request = 1;
    wait_core(6);
    strobe_length = 5;
    wait_core(3);
    reset_request = 0;
    wait_core(8);
    paced_traffic(30);
    settle();
    check_stats("after a strobe across the release");
  endtask

  // ---------------------------------------------------------------------------
  // STATS: every select, reads in traffic and the credit balances
  // ---------------------------------------------------------------------------
  task automatic test_stats();
    bit [31:0] value;
    startup();
    check_stats("after reset");

    // reads in traffic give the count of one cycle between the two bounds
    for (int i = 0; i < 6; i++) begin
      int unsigned low;
      int unsigned high;
      fork
        paced_traffic(30, 15);
        begin
          wait_core(20);
          low = model.stat[i % 2 == 0 ? STAT_BEATS : STAT_FLITS];
          read_stat(i % 2 == 0 ? STAT_BEATS : STAT_FLITS, value);
          high = model.stat[i % 2 == 0 ? STAT_BEATS : STAT_FLITS];
          if (value + 12 < low || value > high)
            fail($sformatf("counter read in traffic gives %0d, outside %0d to %0d", value, low, high));
        end
      join
    end
    settle();
    check_stats("after reads in traffic");

    // channel 0 credits pass 32,767 and wrap, channel 1 goes negative
    for (int i = 0; i < 140; i++) begin
      flit_builder f;
      bit [95:0]   messages [$];
      f = new(0);
      f.set_credits(255, 0, i % 2, 0, 128);
      for (int m = 0; m < 2; m++)
        messages.push_back(make_message(1, $urandom % 16, $urandom % 65536, 32));
      f.set_slot(1 + i % 3, 9, messages);
      queue_flit(f);
    end
    settle();
    check_stats("after the credit balances wrapped");
  endtask

  // ---------------------------------------------------------------------------
  // BOUND: the timestamp carried by lanes without a record
  // ---------------------------------------------------------------------------
  // A 256-byte flit whose only message is in the last slot of its last beat.
  function automatic flit_builder late_message_flit();
    flit_builder f;
    bit [95:0]   messages [$];
    f = new(1);
    messages.push_back(random_message(32));
    f.set_slot(15, 10, messages);
    return f;
  endfunction

  task automatic test_bound();
    flit_builder f;
    exact_bound = 1;
    startup();
    wait_core(30);

    // single flits with idle time after each: one message, a message in the last beat only,
    // data slots only, another protocol, a reserved layout
    queue_flit(message_flit(0, 1), 30);
    queue_flit(late_message_flit(), 30);
    f = new(1);
    queue_flit(f, 30);
    f = message_flit(1, 15);
    f.protocol = 2;
    queue_flit(f, 30);
    f = random_flit(0);
    f.set_reserved(2, 14);
    queue_flit(f, 30);
    settle();

    // a backlog in the lane queues kept up by beats with idle cycles between them
    dense_burst(4 * LANE_QUEUE_DEPTH);
    for (int i = 0; i < 12; i++) begin
      while (beats.size() > 0 || queue_level() > LANE_QUEUE_DEPTH - 3)
        @(posedge clk_core);
      queue_flit(message_flit(0, 3), i % 4);
    end
    queue_flit(late_message_flit());
    settle();
    wait_core(20);

    // beats dropped while the port is disabled, and framing errors
    enable_request = 0;
    wait_core(2);
    queue_flit(message_flit(1, 15));
    settle();
    enable_request = 1;
    wait_core(2);
    f = message_flit(1, 15);
    beats.push_back(f.make_beat(2));
    beats.push_back(f.make_beat(0));
    beats.push_back(f.make_beat(1));
    beats.push_back(f.make_beat(3));
    settle();
    wait_core(20);

    // random traffic as fast as the queues drain, with idle gaps
    paced_traffic(60, 15);
    settle();
    wait_core(20);

    // after a core reset with a strobe the timestamps start again
    core_reset(8, 2);
    wait_core(30);
    queue_flit(message_flit(0, 3), 30);
    settle();
    wait_core(20);
    check_stats("after the bound run");

    $display("note: %0d bounds held to later messages, %0d with nothing held", bounds_judged,
             empty_bounds_judged);
    if (bounds_judged == 0 || empty_bounds_judged == 0)
      fail("bound: no lane without a record was judged");
  endtask

  // ---------------------------------------------------------------------------
  // OPEN FLIT: a port that stops inside a 256-byte flit
  // ---------------------------------------------------------------------------
  // Bounds traced since the stop after the last beat at edge last. Each lane pair carries the
  // bound of the input cycle its lag before, which is the flit's stamp up to held_to and
  // the timestamp counter after it.
  function automatic void judge_stop(string what, int unsigned stamp, longint last,
                                     longint held_to);
    int held;
    int free;
    int wrong;
    held  = 0;
    free  = 0;
    wrong = 0;
    foreach (trace[i]) begin
      longint      input_edge;
      int unsigned expected_value;
      input_edge = trace[i].at - bound_lag[trace[i].lane / 2];
      if (input_edge <= last)
        continue;
      expected_value = input_edge <= held_to ? stamp : timestamp(input_edge);
      if (input_edge <= held_to)
        held++;
      else
        free++;
      if (trace[i].value != expected_value) begin
        if (wrong == 0)
          fail($sformatf("%s: lane %0d at edge %0d carries %0d for input edge %0d, expected %0d (flit stamped %0d, held to edge %0d)",
                         what, trace[i].lane, trace[i].at, trace[i].value, input_edge,
                         expected_value, stamp, held_to));
        wrong++;
      end
    end
    if (wrong > 1)
      fail($sformatf("%s: %0d of %0d traced bounds differ", what, wrong, held + free));
    if (held == 0 || free == 0)
      fail($sformatf("%s: %0d bounds traced while held and %0d after", what, held, free));
  endfunction

  task automatic test_open_flit();
    flit_builder f;
    bit [31:0]   framing;
    bit [31:0]   start_count;
    int unsigned stamp;
    longint      last;
    exact_bound = 1;
    startup();
    wait_core(30);

    // lag of each lane pair with nothing held
    queue_flit(message_flit(0, 1), 30);
    settle();
    wait_core(20);
    if (!lag_known[0] || !lag_known[1])
      fail("open flit: the bound lag of a lane pair was never measured");
    exact_bound = 0;

    // the flit closes on its FLIT_GAP-th idle cycle, as one framing event
    read_stat(STAT_BEAT_DROPS, start_count);
    f = late_message_flit();
    trace.delete();
    tracing = 1;
    beats.push_back(f.make_beat(0));
    beats.push_back(f.make_beat(1));
    while (beats.size() > 0)
      @(posedge clk_core);
    last  = last_beat_edge;
    stamp = timestamp(last - 1);
    wait_core(FLIT_GAP + 30);
    tracing = 0;
    judge_stop("stop inside a flit", stamp, last, last + FLIT_GAP);
    read_stat(STAT_BEAT_DROPS, framing);
    if (framing != start_count + 1)
      fail($sformatf("stop inside a flit: counter 6 rose by %0d, 1 expected",
                     framing - start_count));

    // its late beats are dropped and counted
    beats.push_back(f.make_beat(2));
    beats.push_back(f.make_beat(3));
    settle();
    read_stat(STAT_BEAT_DROPS, framing);
    if (framing != start_count + 3)
      fail($sformatf("late beats of a closed flit: counter 6 rose by %0d, 3 expected",
                     framing - start_count));
    check_stats("after a stop inside a flit");
    wait_core(20);

    // cfg_enable 0 three idle cycles into the stop closes the flit without a count
    read_stat(STAT_BEAT_DROPS, start_count);
    f = late_message_flit();
    trace.delete();
    tracing = 1;
    beats.push_back(f.make_beat(0));
    beats.push_back(f.make_beat(1));
    while (beats.size() > 0)
      @(posedge clk_core);
    last  = last_beat_edge;
    stamp = timestamp(last - 1);
    wait_core(2);
    enable_request = 0;
    wait_core(FLIT_GAP + 30);
    tracing = 0;
    judge_stop("stop inside a flit, then cfg_enable 0", stamp, last, disable_edge);
    if (disable_edge - last >= FLIT_GAP)
      fail($sformatf("cfg_enable fell %0d cycles after the last beat, after the gap closure",
                     disable_edge - last));
    enable_request = 1;
    wait_core(2);
    beats.push_back(f.make_beat(2));
    beats.push_back(f.make_beat(3));
    settle();
    read_stat(STAT_BEAT_DROPS, framing);
    if (framing != start_count + 2)
      fail($sformatf("stop and cfg_enable 0: counter 6 rose by %0d, 2 expected for the late beats",
                     framing - start_count));
    check_stats("after a stop inside a flit and cfg_enable 0");

    // the same gap before every later beat: six or seven idle cycles keep the flit open,
    // and a beat in the cycle after the seventh is taken without a count; eight close it,
    // so its later beats are dropped
    for (int gap = FLIT_GAP - 2; gap <= FLIT_GAP; gap++) begin
      bit [31:0] beats_start;
      bit [31:0] beats_taken;
      beat_t     idle;
      read_stat(STAT_BEAT_DROPS, start_count);
      read_stat(STAT_BEATS, beats_start);
      f = message_flit(1, 15);
      idle.valid = 0;
      idle.data  = {16{$urandom}};
      idle.sb    = 16'h0001;
      for (int n = 0; n < 4; n++) begin
        beats.push_back(f.make_beat(n));
        if (n < 3)
          repeat (gap) beats.push_back(idle);
      end
      settle();
      read_stat(STAT_BEAT_DROPS, framing);
      read_stat(STAT_BEATS, beats_taken);
      if (framing - start_count != (gap < FLIT_GAP ? 0 : 4))
        fail($sformatf("%0d idle cycles before each beat: counter 6 rose by %0d, %0d expected",
                       gap, framing - start_count, gap < FLIT_GAP ? 0 : 4));
      if (beats_taken - beats_start != (gap < FLIT_GAP ? 4 : 1))
        fail($sformatf("%0d idle cycles before each beat: counter 1 rose by %0d, %0d expected",
                       gap, beats_taken - beats_start, gap < FLIT_GAP ? 4 : 1));
    end
    check_stats("after idle cycles before every beat");

    // cfg_enable 0 registered in the seventh, eighth or ninth idle cycle of a stop. The
    // first registered 0 closes the flit without a count, also in the eighth idle cycle,
    // and a 0 after the eighth finds the flit already closed and counted.
    for (int at = FLIT_GAP - 1; at <= FLIT_GAP + 1; at++) begin
      longint held_to;
      int     rise;
      read_stat(STAT_BEAT_DROPS, start_count);
      f = late_message_flit();
      trace.delete();
      tracing = 1;
      beats.push_back(f.make_beat(0));
      beats.push_back(f.make_beat(1));
      while (beats.size() > 0)
        @(posedge clk_core);
      last  = last_beat_edge;
      stamp = timestamp(last - 1);
      wait_core(at - 1);
      enable_request = 0;
      wait_core(2);
      enable_request = 1;
      if (disable_edge - last != at)
        fail($sformatf("cfg_enable 0 registered %0d cycles after the last beat, %0d intended",
                       disable_edge - last, at));
      wait_core(FLIT_GAP + 30);
      tracing = 0;
      held_to = at <= FLIT_GAP ? disable_edge : last + FLIT_GAP;
      judge_stop($sformatf("cfg_enable 0 in idle cycle %0d", at), stamp, last, held_to);
      beats.push_back(f.make_beat(2));
      beats.push_back(f.make_beat(3));
      settle();
      read_stat(STAT_BEAT_DROPS, framing);
      rise = at <= FLIT_GAP ? 2 : 3;
      if (framing - start_count != rise)
        fail($sformatf("cfg_enable 0 in idle cycle %0d: counter 6 rose by %0d, %0d expected",
                       at, framing - start_count, rise));
    end
    check_stats("after cfg_enable 0 around the gap closure");

    // traffic afterwards is taken as before
    paced_traffic(20, 15);
    settle();
    check_stats("after the open flit run");
  endtask
