package fdt_ref_model_pkg;

  // SIZES
  localparam int LANE_QUEUE_DEPTH  = 8;
  localparam int LANES             = 4;
  localparam int LOCATIONS         = 1024;
  localparam int LATENCY_MAX       = 65535;
  localparam int BANKS             = 8;
  localparam int BANK_QUEUE_DEPTH  = 8;
  localparam int BANK_RECORD_DEPTH = 2;
  localparam int DRAIN_WIDTH       = 4;
  localparam int HOLD              = 16;   // hold list entries of a bank
  localparam int DUE_DELAY         = 16;   // cycles from a passed bound to a retry
  localparam int PORT_WAIT         = 4;    // cycles a due entry waits for a free port
  localparam int DRAIN_VARIANTS    = 8;
  localparam longint NEVER_CYCLE   = 64'h3fff_ffff_ffff_ffff;
  localparam int FLIT_GAP          = 8;    // idle core cycles that close an open flit

  // Stage offsets from the input register edge. Only their difference between
  // the two directions of a link matters, so they order lookups at the tracker.
  localparam int QUEUE_WRITE_STAGE = 3;
  localparam int COMPACT_STAGE     = 5;
  localparam int BEAT_STAGE        = 3;    // beat register, two cycles ahead of the compactor

  // MESSAGE KINDS
  localparam int KIND_OTHER      = 0;
  localparam int KIND_REQUEST    = 1;
  localparam int KIND_COMPLETION = 2;

  // RECORD TYPES
  localparam bit [1:0] RECORD_PAIR = 2'd0;
  localparam bit [1:0] RECORD_TIME = 2'd1;
  localparam bit [1:0] RECORD_FILL = 2'd3;

  // PARTITION COUNTERS
  localparam int STAT_FLITS          = 0;
  localparam int STAT_BEATS          = 1;
  localparam int STAT_SENT           = 2;
  localparam int STAT_SLOT_DROPS     = 3;
  localparam int STAT_MESSAGE_DROPS  = 4;
  localparam int STAT_RESERVED_SLOTS = 5;
  localparam int STAT_BEAT_DROPS     = 6;
  localparam int STAT_OTHER_PROTOCOL = 7;
  localparam int STAT_CREDIT         = 8;

  typedef struct {
    int          id;
    int          port;
    int          link;
    int          dir;            // 0 downstream, 1 upstream
    longint      beat_cycle;     // core edge at which the beat was registered
    longint      arrive;         // compaction cycle, then the first in which the tracker can take it
    int unsigned ts;
    bit [95:0]   bits;
    int          channel;
    int          opcode;
    int          tag;            // identity tag, bits 15:12 cleared for classes 1 and 2
    int          kind;
    int          cls;
    bit          dropped;
  } message_t;

  // What a partition holds for its bound, in compaction cycles: a message from its beat
  // register to its choice (or to the lane write that drops it), an accepted beat in the beat
  // register, or an open 256-byte flit whose later slots may carry messages.
  typedef struct {
    longint      from;
    longint      last;
    int unsigned ts;
    bit          sent;
  } span_t;

  typedef struct {
    bit [63:0]   record;         // time field taken from the model timestamp
    int unsigned ts;
    int          latency;
    longint      arrive;         // compaction cycle of the completion
    longint      taken;          // cycle in which the merge took the completion
    longint      made;           // issue cycle of the completion
    int          bank;
    int          rank;
    longint      beat_cycle;
    int          request_id;
    int          completion_id;
    int unsigned count;          // pairs made on the link before this one
  } pair_t;

  typedef struct {
    int unsigned ts;
    int unsigned count;
    int          latency;
    longint      beat_cycle;
    longint      arrive;
    int          delay;          // cycles the completion waited in its bank queue
  } trigger_t;

  // LAYOUT TABLE
  function automatic int layout_count(int code);
    case (code)
      1:       return 4;
      2:       return 2;
      3:       return 3;
      4:       return 3;
      5:       return 1;
      6:       return 2;
      7:       return 2;
      8:       return 3;
      9:       return 2;
      10:      return 1;
      11:      return 1;
      12:      return 2;
      default: return 0;
    endcase
  endfunction

  function automatic bit layout_reserved(int code);
    return code >= 13;
  endfunction

  // Offset and size in bits of message i of a layout.
  function automatic void layout_message(int code, int i, output int offset, output int size);
    int offsets[4];
    int sizes[4];
    offsets = '{0, 0, 0, 0};
    sizes   = '{0, 0, 0, 0};
    case (code)
      1:  begin offsets = '{0, 32, 64, 96}; sizes = '{32, 32, 32, 32}; end
      2:  begin offsets = '{0, 64, 0, 0};   sizes = '{64, 64, 0, 0};   end
      3:  begin offsets = '{0, 64, 96, 0};  sizes = '{64, 32, 32, 0};  end
      4:  begin offsets = '{0, 32, 64, 0};  sizes = '{32, 32, 64, 0};  end
      5:  begin offsets = '{0, 0, 0, 0};    sizes = '{96, 0, 0, 0};    end
      6:  begin offsets = '{0, 96, 0, 0};   sizes = '{96, 32, 0, 0};   end
      7:  begin offsets = '{0, 32, 0, 0};   sizes = '{32, 96, 0, 0};   end
      8:  begin offsets = '{0, 32, 64, 0};  sizes = '{32, 32, 32, 0};  end
      9:  begin offsets = '{0, 32, 0, 0};   sizes = '{32, 32, 0, 0};   end
      10: begin offsets = '{0, 0, 0, 0};    sizes = '{32, 0, 0, 0};    end
      11: begin offsets = '{0, 0, 0, 0};    sizes = '{64, 0, 0, 0};    end
      12: begin offsets = '{0, 64, 0, 0};   sizes = '{64, 32, 0, 0};   end
      default: ;
    endcase
    offset = offsets[i];
    size   = sizes[i];
  endfunction

  function automatic bit [95:0] extract_message(bit [127:0] slot, int offset, int size);
    bit [127:0] shifted;
    bit [95:0]  message;
    shifted = slot >> offset;
    message = shifted[95:0];
    if (size == 32)
      message[95:32] = '0;
    else if (size == 64)
      message[95:64] = '0;
    return message;
  endfunction

  // PAIRING CLASSES
  function automatic void classify(int dir, int channel, int raw_tag,
                                   output int kind, output int cls, output int tag);
    kind = KIND_OTHER;
    cls  = 0;
    tag  = raw_tag & 16'hffff;
    if (channel == 3 || channel == 4) begin
      cls  = 0;
      kind = dir ? KIND_COMPLETION : KIND_REQUEST;
    end else if (channel == 0) begin
      cls  = dir ? 1 : 2;
      kind = KIND_REQUEST;
      tag  = raw_tag & 12'hfff;
    end else if (channel == 1) begin
      cls  = dir ? 2 : 1;
      kind = KIND_COMPLETION;
      tag  = raw_tag & 12'hfff;
    end
  endfunction

  function automatic int location(int cls, int tag);
    bit [15:0] t;
    bit [1:0]  c;
    bit [9:0]  loc;
    t   = tag[15:0];
    c   = cls[1:0];
    loc = t[9:0] ^ {2'b00, t[15:10], c};
    return int'(loc);
  endfunction

  function automatic bit [63:0] pair_record(int cls, int dir, int opcode, int tag, int latency,
                                            int unsigned ts);
    bit [63:0] record;
    bit [31:0] time_stamp;
    time_stamp      = ts;
    record          = '0;
    record[1:0]     = RECORD_PAIR;
    record[3:2]     = cls[1:0];
    record[4]       = dir[0];
    record[8:5]     = opcode[3:0];
    record[24:9]    = tag[15:0];
    record[40:25]   = latency[15:0];
    record[63:41]   = time_stamp[22:0];
    return record;
  endfunction

  // ---------------------------------------------------------------------------
  // PARTITION: framing, decode, lane queues and counters of one flit port
  // ---------------------------------------------------------------------------
  class fdt_partition_model;
    int          port;
    int          link;
    int          dir;

    // framing
    bit          flit_open;
    bit          flit_cxl;       // the open flit's first beat carries CXL.cache/mem
    int          next_beat;
    int          idle_cycles;    // since the open flit's last beat
    bit [59:0]   layouts;
    int unsigned flit_ts;

    // counters
    int unsigned stat[8];
    int          credit[5];

    // bound
    bit          flit_later;     // the open flit's header gives slots 4 to 15 a code
    span_t       held[$];        // messages, in flit order
    span_t       beats[$];
    span_t       open_flits[$];

    // lane queues, each entry the cycle its slot is popped
    longint      queue_pop[LANES][$];
    int          write_lane;
    longint      compact_last;
    longint      compact_before_last;
    int          compact_stage;

    static int   next_id = 0;

    function new(int port, int compact_stage = COMPACT_STAGE);
      this.port          = port;
      this.compact_stage = compact_stage;
      link      = port / 2;
      dir       = port % 2;
      reset();
    endfunction

    function void reset();
      flit_open           = 0;
      flit_cxl            = 0;
      flit_later          = 0;
      held.delete();
      beats.delete();
      open_flits.delete();
      next_beat           = 0;
      idle_cycles         = 0;
      layouts             = '0;
      flit_ts             = 0;
      write_lane          = 0;
      compact_last        = -10;
      compact_before_last = -10;
      foreach (stat[n])
        stat[n] = 0;
      foreach (credit[c])
        credit[c] = 0;
      foreach (queue_pop[l])
        queue_pop[l].delete();
    endfunction

    function int unsigned counter(int n);
      bit [15:0] balance;
      if (n < 8)
        return stat[n];
      if (n < 13) begin
        balance = credit[n - STAT_CREDIT][15:0];
        return {{16{balance[15]}}, balance};
      end
      return 0;
    endfunction

    // An open flit stops holding the bound from the stage after the cycle that closes it.
    function void close_flit(longint cycle);
      if (open_flits.size() > 0 && open_flits[$].last == NEVER_CYCLE)
        open_flits[$].last = cycle + BEAT_STAGE - 1;
    endfunction

    // The compactor's bound in cycle k: the oldest message it holds, the beat register, an
    // open flit with later slots, else the counter. The beat registered in cycle origin
    // takes timestamp 0, and the counter reaches the compactor two cycles after the beat.
    function int unsigned bound_at(longint k, longint origin);
      foreach (held[i])
        if (held[i].from <= k && k <= held[i].last)
          return held[i].ts;
      foreach (beats[i])
        if (beats[i].from == k)
          return beats[i].ts;
      foreach (open_flits[i])
        if (open_flits[i].from <= k && k <= open_flits[i].last)
          return open_flits[i].ts;
      return int'(k - 2 - origin);
    endfunction

    // Timestamp field of lane 3 of the word whose second compaction cycle is c: the second
    // record chosen in c, else the bound of the next cycle.
    function int unsigned lane3_stamp(longint c, longint origin);
      int chosen;
      while (held.size() > 0 && held[0].last < c - 4)
        void'(held.pop_front());
      while (beats.size() > 0 && beats[0].from < c - 4)
        void'(beats.pop_front());
      while (open_flits.size() > 1 && open_flits[0].last < c - 4)
        void'(open_flits.pop_front());
      chosen = 0;
      foreach (held[i])
        if (held[i].sent && held[i].last == c) begin
          chosen++;
          if (chosen == 2)
            return held[i].ts;
        end
      return bound_at(c + 1, origin);
    endfunction

    // Slots queued in a lane when a write is judged in cycle write_cycle.
    function int occupancy(int lane, longint write_cycle);
      while (queue_pop[lane].size() > 0 && queue_pop[lane][0] < write_cycle)
        void'(queue_pop[lane].pop_front());
      return queue_pop[lane].size();
    endfunction

    // A registered cycle without a beat. The open flit closes at once while the port is
    // disabled, which is not counted, and on its FLIT_GAP-th idle cycle, which counts as a
    // framing event.
    function void idle(longint cycle, bit enable);
      if (!flit_open)
        return;
      idle_cycles++;
      if (!enable) begin
        flit_open = 0;
        close_flit(cycle);
      end else if (idle_cycles == FLIT_GAP) begin
        flit_open = 0;
        close_flit(cycle);
        stat[STAT_BEAT_DROPS]++;
      end
    endfunction

    // One registered beat. Messages of the beat, dropped ones included, go to out.
    function void beat(longint cycle, int unsigned ts, bit enable, bit [511:0] data, bit [15:0] sb,
                       ref message_t out[$]);
      bit         first;
      int         beat_number;
      int         protocol;
      int         generic[4];
      bit [127:0] slot;
      first       = sb[0];
      beat_number = int'(sb[3:2]);
      protocol    = int'(sb[5:4]);
      idle_cycles = 0;

      if (!enable) begin
        stat[STAT_BEAT_DROPS]++;
        flit_open = 0;
        close_flit(cycle);
        return;
      end

      // framing, for every protocol
      if (first) begin
        if (flit_open || beat_number != 0) begin
          stat[STAT_BEAT_DROPS]++;
          flit_open = 0;
          close_flit(cycle);
          return;
        end
        flit_open  = sb[1];
        flit_cxl   = protocol == 1;
        flit_later = flit_open && flit_cxl && data[59:12] != 0;
        next_beat  = 1;
        if (flit_later)
          open_flits.push_back('{cycle + BEAT_STAGE, NEVER_CYCLE, ts, 0});
      end else begin
        if (!flit_open || beat_number != next_beat) begin
          stat[STAT_BEAT_DROPS]++;
          flit_open = 0;
          close_flit(cycle);
          return;
        end
        next_beat = next_beat + 1;
        if (next_beat == 4) begin
          flit_open = 0;
          close_flit(cycle);
        end
      end
      if (protocol != 1) begin
        stat[STAT_OTHER_PROTOCOL]++;
        return;
      end

      // header and generic slots of the beat
      stat[STAT_BEATS]++;
      beats.push_back('{cycle + BEAT_STAGE, cycle + BEAT_STAGE, first ? ts : flit_ts, 0});
      if (first) begin
        layouts = data[59:0];
        flit_ts = ts;
        stat[STAT_FLITS]++;
        for (int c = 0; c < 5; c++)
          credit[c] += int'(data[60 + 8 * c +: 8]);
        generic = '{0, 1, 2, 3};
      end else begin
        generic = '{4 * beat_number, 4 * beat_number + 1, 4 * beat_number + 2, 4 * beat_number + 3};
      end

      // slots
      for (int s = 0; s < 4; s++) begin
        int code;
        int count;
        int g;
        g = generic[s];
        if (g == 0)
          continue;
        code  = int'(layouts[4 * g - 4 +: 4]);
        count = layout_count(code);
        slot  = data[128 * s +: 128];
        if (layout_reserved(code)) begin
          stat[STAT_RESERVED_SLOTS]++;
          continue;
        end
        if (count == 0)
          continue;
        queue_slot(cycle, ts, slot, code, count, out);
      end
    endfunction

    function void queue_slot(longint cycle, int unsigned ts, bit [127:0] slot, int code, int count,
                             ref message_t out[$]);
      longint write_cycle;
      bit     drop;
      write_cycle = cycle + QUEUE_WRITE_STAGE;
      drop        = occupancy(write_lane, write_cycle) >= LANE_QUEUE_DEPTH;
      if (drop) begin
        stat[STAT_SLOT_DROPS]++;
        stat[STAT_MESSAGE_DROPS] += count;
      end
      for (int i = 0; i < count; i++) begin
        message_t m;
        int       offset;
        int       size;
        int       raw_tag;
        layout_message(code, i, offset, size);
        m.id         = next_id++;
        m.port       = port;
        m.link       = link;
        m.dir        = dir;
        m.beat_cycle = cycle;
        m.ts         = flit_ts;
        m.bits       = extract_message(slot, offset, size);
        m.channel    = int'(m.bits[2:0]);
        m.opcode     = int'(m.bits[6:3]);
        raw_tag      = int'(m.bits[22:7]);
        classify(dir, m.channel, raw_tag, m.kind, m.cls, m.tag);
        m.dropped    = drop;
        m.arrive     = -1;
        if (drop)
          held.push_back('{cycle + BEAT_STAGE, cycle + BEAT_STAGE + 1, flit_ts, 0});
        if (!drop) begin
          longint at;
          at = cycle + compact_stage;
          if (at < compact_last)
            at = compact_last;
          if (at < compact_before_last + 1)
            at = compact_before_last + 1;
          compact_before_last = compact_last;
          compact_last        = at;
          m.arrive            = at;
          held.push_back('{cycle + BEAT_STAGE, at, flit_ts, 1});
          stat[STAT_SENT]++;
          if (m.channel < 5)
            credit[m.channel] -= 1;
        end
        out.push_back(m);
      end
      if (!drop) begin
        queue_pop[write_lane].push_back(compact_last);
        write_lane = (write_lane + 1) % LANES;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // LINK: tag tracker by bank, pair records, counters and latency trigger
  // ---------------------------------------------------------------------------
  // Cycles are counted in compaction cycles of the partitions. The group of cycle a holds the
  // lookups compacted in cycle a, is written to the bank queues at the end of cycle a and
  // issues from cycle a + 1. In cycle a the banks see the lane 3 stamp of each direction's
  // word that holds compaction cycle a. Only differences of these cycles reach the checks.
  typedef struct {
    message_t m;
    int       rank;           // place in its group, which orders one cycle's pairs by age
    int       index;          // loc[9:3]
    longint   taken;          // cycle of its group
  } lookup_t;

  // Hold list entry. A reservation is a completion read from the queue whose outcome is not
  // known before the end of reserved_until.
  typedef struct {
    lookup_t  l;
    longint   visible;        // first cycle in which the rules see it
    longint   reserved_until;
    longint   check_from;     // first cycle in which its bound is judged
    longint   free_from;      // first cycle in which its entry is free again
    bit       passed;
    longint   due;
  } hold_t;

  // A lost lookup, for the runs' diagnostics
  typedef struct {
    longint   cycle;
    int       bank;
    int       kind;
    bit       hold_full;      // 1 on a full hold list, 0 on a full bank queue
  } loss_t;

  class fdt_link_model;
    int          link;

    // tracker entries
    bit          entry_valid[LOCATIONS];
    int          entry_cls[LOCATIONS];
    int          entry_tag[LOCATIONS];
    int          entry_opcode[LOCATIONS];
    int          entry_id[LOCATIONS];
    int unsigned entry_ts[LOCATIONS];
    longint      entry_closed[LOCATIONS];   // issue cycle of the completion that closed it

    // bank lookup queues and hold lists, and the entries each queue counts as staying
    lookup_t     queue[BANKS][$];
    hold_t       hold[BANKS][$];
    int          chosen[BANKS];   // message id of the entry chosen to retry in this cycle, or -1
    bit          chosen_late[BANKS];
    int          ready_ids[BANKS][$];   // entries found ready in the cycle before, by message id
    int          ready_late_ids[BANKS][$];
    int          staying[BANKS];
    longint      stepped;
    longint      stamp_origin;    // cycle of the beat that takes timestamp 0

    // bank record queues, one copy for each drain variant
    int          record_level[DRAIN_VARIANTS][BANKS];
    int          record_dropped[DRAIN_VARIANTS][$];   // completion ids
    int          record_dropped_bank[DRAIN_VARIANTS][$];

    // counters
    int unsigned pairs;
    int unsigned unmatched;
    int unsigned displaced;
    int unsigned unpaired;
    int unsigned lost;
    int unsigned lost_queue;      // lost on a full bank queue
    int unsigned lost_hold;       // lost on a full hold list
    loss_t       losses[$];       // the first 100 losses since the reset
    int unsigned stale;           // unmatched completions older than their identity's request
    int unsigned holds;           // lookups taken into a hold list to wait
    int unsigned kept;            // reservations kept as held completions
    int unsigned overflows;       // lookups that waited or reserved and found the hold list full
    int unsigned stayed;          // entries behind the head kept in the queue by the hold list
    int unsigned blocked;         // cycles in which a due entry waits for an older one of its index
    int unsigned swaps;           // heads held because a late retry took their port
    int          longest_retry;   // most cycles from due to retry of an entry free to go
    int          widest;          // most pairs made in one cycle, cleared by the bench

    // configuration in effect and trigger state
    bit          trig_enable;
    int          threshold;
    bit          trig_state;

    message_t    pending[2][$];   // by direction, in flit order
    fdt_partition_model port_model[2];   // by direction, for the bounds
    pair_t       new_pairs[$];
    trigger_t    new_triggers[$];

    function new(int link);
      this.link    = link;
      trig_enable  = 0;
      threshold    = 16'hffff;
      stepped      = 0;
      stamp_origin = 0;
      reset();
    endfunction

    function void reset();
      foreach (entry_valid[i]) begin
        entry_valid[i]  = 0;
        entry_closed[i] = -10;
      end
      for (int b = 0; b < BANKS; b++) begin
        queue[b].delete();
        hold[b].delete();
        chosen[b] = -1;
        chosen_late[b] = 0;
        ready_ids[b].delete();
        ready_late_ids[b].delete();
        staying[b] = 0;
      end
      for (int v = 0; v < DRAIN_VARIANTS; v++) begin
        for (int b = 0; b < BANKS; b++)
          record_level[v][b] = 0;
        record_dropped[v].delete();
        record_dropped_bank[v].delete();
      end
      pairs      = 0;
      unmatched  = 0;
      displaced  = 0;
      unpaired   = 0;
      lost       = 0;
      lost_queue = 0;
      lost_hold  = 0;
      losses.delete();
      stale      = 0;
      holds      = 0;
      kept       = 0;
      overflows  = 0;
      stayed     = 0;
      blocked    = 0;
      swaps      = 0;
      longest_retry = 0;
      widest     = 0;
      trig_state = 0;
      pending[0].delete();
      pending[1].delete();
      new_pairs.delete();
      new_triggers.delete();
    endfunction

    function void set_config(bit enable, int thresh);
      trig_enable = enable;
      threshold   = thresh;
    endfunction

    function void clear_trigger();
      trig_state = 0;
    endfunction

    // Order within a group: the older timestamp, then the request, then downstream.
    function bit precedes(message_t a, message_t b);
      if (a.ts != b.ts)
        return $signed(a.ts - b.ts) < 0;
      if (a.kind != b.kind)
        return a.kind == KIND_REQUEST;
      return a.dir == 0;
    endfunction

    // Hold lists compare the low 10 stamp bits by the sign of their difference.
    function bit stamp_before(int unsigned a, int unsigned b);
      bit [9:0] difference;
      difference = 10'(a - b);
      return difference[9];
    endfunction

    function void add(message_t m);
      if (!m.dropped)
        pending[m.dir].push_back(m);
    endfunction

    // The bound of cycle a needs every beat registered up to cycle a - 1, so the model runs
    // one cycle ahead of the driver.
    function void advance(longint now);
      while (stepped < now + 1) begin
        stepped++;
        step(stepped);
      end
    endfunction

    // Lane 3 stamp of direction d that the banks see in cycle a. Compaction cycle a is the
    // first of its half-rate cycle when it lies an even number of cycles after the origin.
    function int unsigned bound(int d, longint a);
      longint second;
      second = (a - stamp_origin) % 2 == 0 ? a + 1 : a;
      return port_model[d].lane3_stamp(second, stamp_origin);
    endfunction

    // One core cycle: issue in every bank, then the group of cycle a written.
    function void step(longint a);
      pair_t       made[$];
      int unsigned bounds[2];
      bounds[0] = bound(0, a);
      bounds[1] = bound(1, a);
      for (int b = 0; b < BANKS; b++)
        bank_cycle(b, a, bounds, made);
      for (int i = 1; i < made.size(); i++)
        for (int k = i; k > 0 && older(made[k], made[k - 1]); k--) begin
          pair_t swap;
          swap        = made[k];
          made[k]     = made[k - 1];
          made[k - 1] = swap;
        end
      take_pairs(made, a);
      write_group(a);
    endfunction

    function bit older(pair_t a, pair_t b);
      return a.taken < b.taken || (a.taken == b.taken && a.rank < b.rank);
    endfunction

    // HOLD RULES
    // A location counts as open at issue while its valid bit is set, including the two cycles
    // before a closing pair reaches the valid bits.
    function bit open_at(int loc, longint a);
      return entry_valid[loc] || entry_closed[loc] >= a - 2;
    endfunction

    function bit is_request(lookup_t l);
      return l.m.kind == KIND_REQUEST;
    endfunction

    function void count_loss(longint a, int b, int kind, bit hold_full);
      lost++;
      if (hold_full)
        lost_hold++;
      else
        lost_queue++;
      if (losses.size() < 100)
        losses.push_back('{a, b, kind, hold_full});
    endfunction

    // Lookups of one index go in one order: by timestamp, a request before a completion on
    // equal stamps, and by age within a kind on equal stamps. Waits at issue and retries both
    // follow it, so held entries never wait on each other in a cycle.
    function bit goes_first(lookup_t o, lookup_t l, bit o_older);
      if (10'(o.m.ts) != 10'(l.m.ts))
        return stamp_before(o.m.ts, l.m.ts);
      if (is_request(o) != is_request(l))
        return is_request(o);
      return o_older;
    endfunction

    function bit request_waits(int b, lookup_t r, longint a);
      if (open_at(location(r.m.cls, r.m.tag), a))
        return 1;
      foreach (hold[b][i])
        if (hold[b][i].visible <= a && hold[b][i].l.index == r.index &&
            goes_first(hold[b][i].l, r, 1))
          return 1;
      return 0;
    endfunction

    function bit completion_waits(int b, lookup_t c, longint a);
      foreach (hold[b][i])
        if (hold[b][i].visible <= a && hold[b][i].l.index == c.index &&
            goes_first(hold[b][i].l, c, 1))
          return 1;
      return 0;
    endfunction

    function bit retry_eligible(int b, int n);
      lookup_t l;
      l = hold[b][n].l;
      foreach (hold[b][i]) begin
        lookup_t o;
        o = hold[b][i].l;
        if (i == n || o.index != l.index)
          continue;
        // The order of two entries is fixed when the younger is taken, against the older.
        if (i < n ? goes_first(o, l, 1) : !goes_first(l, o, 1))
          return 0;
      end
      return 1;
    endfunction

    function void take_hold(int b, lookup_t l, longint a, bit reserve);
      hold_t h;
      h.l              = l;
      h.visible        = a + 1;
      h.reserved_until = reserve ? a + 2 : a;
      h.check_from     = reserve ? a + 3 : a + 1;
      h.free_from      = NEVER_CYCLE;
      h.passed         = 0;
      h.due            = NEVER_CYCLE;
      hold[b].push_back(h);
      if (!reserve)
        holds++;
    endfunction

    // ISSUE
    // Entries taken in this cycle are seen from the next, and at most one is taken a cycle. The
    // due entries that may go are found in one cycle, the oldest of them is chosen in the
    // next, and it retries in the cycle after when the queue leaves its port free, or in any
    // case once a due entry that may go was PORT_WAIT cycles late when it was found; a head
    // of its kind is then held. The entry behind the head is checked as the head is. The
    // table is taken whole at issue, in issue order, since a lookup issued in the cycle after
    // another to its location sees that lookup's write or clear. Only the hold rules see a
    // closing pair late.
    function void bank_cycle(int b, longint a, int unsigned bounds[2], ref pair_t made[$]);
      bit free;
      int retry;
      int next;
      bit late;
      bit stuck;
      bit retry_go;
      bit retry_request;
      bit other;
      bit swap;
      for (int i = hold[b].size() - 1; i >= 0; i--)
        if (hold[b][i].free_from <= a)
          hold[b].delete(i);
      foreach (hold[b][i]) begin
        hold_t h;
        h = hold[b][i];
        if (!h.passed && a >= h.check_from) begin
          int unsigned limit;
          limit = bounds[1 - h.l.m.dir];
          if (is_request(h.l) ? !stamp_before(limit, h.l.m.ts) : stamp_before(h.l.m.ts, limit)) begin
            hold[b][i].passed = 1;
            hold[b][i].due    = a + DUE_DELAY;
          end
        end
      end
      free       = hold[b].size() < HOLD;
      staying[b] = queue[b].size() > 0 ? queue[b].size() - 1 : 0;

      // the entry chosen in the cycle before, if the queue leaves its port free or it is late
      other = queue[b].size() > 1 && queue[b][1].m.kind != queue[b][0].m.kind &&
              queue[b][1].index != queue[b][0].index;
      retry = -1;
      foreach (hold[b][i])
        if (hold[b][i].l.m.id == chosen[b])
          retry = i;
      retry_request = retry >= 0 && is_request(hold[b][retry].l);
      if (retry >= 0 && !chosen_late[b] && queue[b].size() > 0 &&
          (retry_request == is_request(queue[b][0]) || other))
        retry = -1;
      retry_go = retry >= 0;

      // the entry chosen for the next cycle: the oldest of those found ready in the cycle
      // before, less the one that goes now
      next = -1;
      late = 0;
      foreach (hold[b][i])
        if (i != retry && hold[b][i].l.m.id inside {ready_ids[b]}) begin
          if (next < 0)
            next = i;
          if (hold[b][i].l.m.id inside {ready_late_ids[b]})
            late = 1;
        end
      chosen[b]      = next >= 0 ? hold[b][next].l.m.id : -1;
      chosen_late[b] = late;

      // the due entries that may go, found for the next cycle
      ready_ids[b].delete();
      ready_late_ids[b].delete();
      stuck = 0;
      foreach (hold[b][i])
        if (i != retry && a > hold[b][i].reserved_until && hold[b][i].passed && a >= hold[b][i].due) begin
          if (!retry_eligible(b, i)) begin
            stuck = 1;
          end else begin
            ready_ids[b].push_back(hold[b][i].l.m.id);
            if (a >= hold[b][i].due + PORT_WAIT)
              ready_late_ids[b].push_back(hold[b][i].l.m.id);
          end
        end
      blocked += stuck;

      swap  = retry_go && queue[b].size() > 0 && retry_request == is_request(queue[b][0]);
      if (retry_go) begin
        if (a - hold[b][retry].due > longest_retry)
          longest_retry = a - hold[b][retry].due;
        hold[b][retry].free_from = a + 1;
        if (retry_request)
          write(hold[b][retry].l);
        else
          void'(read(b, hold[b][retry].l, a, 0, 0, made));
      end

      if (queue[b].size() > 0) begin
        lookup_t head;
        bit      room;
        bit      took;
        bit      head_wait;
        head      = queue[b].pop_front();
        room      = free || retry_go;
        took      = 0;
        head_wait = is_request(head) ? request_waits(b, head, a) : completion_waits(b, head, a);
        swaps += swap && !head_wait;
        if (head_wait || swap) begin
          if (room) begin
            take_hold(b, head, a, 0);
            took = 1;
          end else begin
            overflows++;
            count_loss(a, b, head.m.kind, 1);
          end
        end else if (is_request(head)) begin
          write(head);
        end else begin
          overflows += !room;
          took = read(b, head, a, room, !room, made);
        end

        // The entry behind the head goes to a port that the retry leaves free, and a
        // completion only when the head takes no entry.
        if (other) begin
          lookup_t second;
          second = queue[b][0];
          if (retry_go && retry_request == is_request(second)) begin
            stayed++;
          end else if (is_request(second) && !request_waits(b, second, a)) begin
            void'(queue[b].pop_front());
            write(second);
          end else if (!is_request(second) && !completion_waits(b, second, a) && room && !took) begin
            void'(queue[b].pop_front());
            void'(read(b, second, a, 1, 0, made));
          end else begin
            stayed++;
          end
        end
      end
    endfunction

    function void write(lookup_t l);
      message_t m;
      int       loc;
      m   = l.m;
      loc = location(m.cls, m.tag);
      if (entry_valid[loc])
        displaced++;
      entry_valid[loc]  = 1;
      entry_cls[loc]    = m.cls;
      entry_tag[loc]    = m.tag;
      entry_opcode[loc] = m.opcode;
      entry_id[loc]     = m.id;
      entry_ts[loc]     = m.ts;
    endfunction

    // A completion read in cycle a, with a reservation where reserve is set. The outcome
    // stands at T2, two cycles later: a reservation that neither pairs nor meets an older
    // completion of its identity's request becomes a held completion. A completion that had
    // to read without a free entry (unplaced) and finds no request of its identity is lost.
    // Returns the reservation.
    function bit read(int b, lookup_t l, longint a, bit reserve, bit unplaced, ref pair_t made[$]);
      message_t m;
      int       loc;
      bit       same;
      m    = l.m;
      loc  = location(m.cls, m.tag);
      same = entry_valid[loc] && entry_cls[loc] == m.cls && entry_tag[loc] == m.tag;
      if (reserve) begin
        take_hold(b, l, a, 1);
        if (same)
          hold[b][$].free_from = a + 3;
      end
      if (same && $signed(m.ts - entry_ts[loc]) >= 0) begin
        pair_t       p;
        int unsigned difference;
        difference      = m.ts - entry_ts[loc];
        p.latency       = difference > LATENCY_MAX ? LATENCY_MAX : int'(difference);
        p.ts            = m.ts;
        p.record        = pair_record(m.cls, m.dir, entry_opcode[loc], m.tag, p.latency, m.ts);
        p.arrive        = m.arrive;
        p.taken         = l.taken;
        p.made          = a;
        p.bank          = b;
        p.rank          = l.rank;
        p.beat_cycle    = m.beat_cycle;
        p.request_id    = entry_id[loc];
        p.completion_id = m.id;
        p.count         = 0;
        entry_valid[loc]  = 0;
        entry_closed[loc] = a;
        made.push_back(p);
      end else if (same) begin
        unmatched++;
        stale++;
      end else if (reserve) begin
        kept++;
      end else if (unplaced) begin
        count_loss(a, b, m.kind, 1);
      end else begin
        unmatched++;
      end
      return reserve;
    endfunction

    // Pairs of one cycle in age order: each counts the pairs made before it.
    function void take_pairs(pair_t made[$], longint a);
      if (made.size() > widest)
        widest = made.size();
      for (int v = 0; v < DRAIN_VARIANTS; v++)
        drain(v, a, made);
      foreach (made[i]) begin
        pair_t p;
        p       = made[i];
        p.count = pairs;
        if (trig_enable && !trig_state && p.latency >= threshold) begin
          trigger_t t;
          t.ts         = p.ts;
          t.count      = pairs;
          t.latency    = p.latency;
          t.beat_cycle = p.beat_cycle;
          t.arrive     = p.arrive;
          t.delay      = int'(p.made - p.arrive - 1);
          trig_state   = 1;
          new_triggers.push_back(t);
        end
        pairs++;
        new_pairs.push_back(p);
      end
    endfunction

    // Record queues of two and a drain of four in rotation from a pointer that moves one
    // bank a cycle. A queue counts the place that the drain frees in the same cycle as
    // space. The variants cover the pointer's eight phases.
    function void drain(int v, longint a, pair_t made[$]);
      int taken;
      int pointer;
      pointer = int'((a + v) % BANKS);
      taken   = 0;
      for (int i = 0; i < BANKS && taken < DRAIN_WIDTH; i++)
        if (record_level[v][(pointer + i) % BANKS] > 0) begin
          record_level[v][(pointer + i) % BANKS]--;
          taken++;
        end
      foreach (made[i]) begin
        if (record_level[v][made[i].bank] >= BANK_RECORD_DEPTH) begin
          record_dropped[v].push_back(made[i].completion_id);
          record_dropped_bank[v].push_back(made[i].bank);
        end else
          record_level[v][made[i].bank]++;
      end
    endfunction

    // The group of cycle a: the lookups compacted in cycle a, each direction in flit order and
    // the two merged by precedes. Messages that are not lookups take no part in the order.
    // Each bank takes its lookups while it has space, counting its head as gone and the entry
    // behind the head as staying even when that issues too, and the rest are lost.
    function void write_group(longint a);
      message_t group [$];
      forever begin
        bit       ready [2];
        int       d;
        message_t m;
        for (int k = 0; k < 2; k++)
          while (pending[k].size() > 0 && pending[k][0].arrive <= a &&
                 pending[k][0].kind == KIND_OTHER) begin
            m = pending[k].pop_front();
            if (m.channel == 2 || m.channel >= 5)
              unpaired++;
          end
        for (int k = 0; k < 2; k++)
          ready[k] = pending[k].size() > 0 && pending[k][0].arrive <= a;
        if (ready[0] && (!ready[1] || precedes(pending[0][0], pending[1][0])))
          d = 0;
        else if (ready[1])
          d = 1;
        else
          break;
        group.push_back(pending[d].pop_front());
      end

      foreach (group[i]) begin
        lookup_t l;
        int      loc;
        loc     = location(group[i].cls, group[i].tag);
        l.m     = group[i];
        l.rank  = i;
        l.index = loc >> 3;
        l.taken = a;
        if (staying[loc % BANKS] >= BANK_QUEUE_DEPTH) begin
          count_loss(a, loc % BANKS, l.m.kind, 0);
        end else begin
          queue[loc % BANKS].push_back(l);
          staying[loc % BANKS]++;
        end
      end
    endfunction
  endclass

endpackage
