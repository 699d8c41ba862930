package fdt_tb_traffic_pkg;

  import fdt_ref_model_pkg::*;

  typedef struct {
    bit         valid;
    bit [511:0] data;
    bit [15:0]  sb;
  } beat_t;

  function automatic bit [127:0] random_slot();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [95:0] make_message(int channel, int opcode, int tag, int size);
    bit [95:0] m;
    m        = {$urandom, $urandom, $urandom};
    m[2:0]   = channel[2:0];
    m[6:3]   = opcode[3:0];
    m[22:7]  = tag[15:0];
    if (size == 32)
      m[95:32] = '0;
    else if (size == 64)
      m[95:64] = '0;
    return m;
  endfunction

  function automatic bit [15:0] sideband(bit first, bit size, int beat_number, int protocol);
    bit [15:0] sb;
    sb       = 16'($urandom);
    sb[0]    = first;
    sb[1]    = size;
    sb[3:2]  = beat_number[1:0];
    sb[5:4]  = protocol[1:0];
    return sb;
  endfunction

  // ---------------------------------------------------------------------------
  // FLIT BUILDER
  // ---------------------------------------------------------------------------
  class flit_builder;
    bit          wide;          // 256-byte flit
    int          protocol;
    bit [3:0]    code[16];
    bit [127:0]  slot[16];
    bit [127:0]  header;

    function new(bit wide);
      this.wide = wide;
      protocol   = 1;
      header     = random_slot();
      for (int g = 1; g < 16; g++) begin
        code[g] = 4'd0;
        slot[g] = random_slot();
      end
    endfunction

    function int generic_slots();
      return wide ? 15 : 3;
    endfunction

    function void set_credits(int c0, int c1, int c2, int c3, int c4);
      header[67:60] = c0[7:0];
      header[75:68] = c1[7:0];
      header[83:76] = c2[7:0];
      header[91:84] = c3[7:0];
      header[99:92] = c4[7:0];
    endfunction

    // Place up to four messages of a layout into generic slot g.
    function void set_slot(int g, int layout, bit [95:0] messages[$]);
      code[g] = layout[3:0];
      slot[g] = random_slot();
      for (int i = 0; i < layout_count(layout); i++) begin
        int offset;
        int size;
        layout_message(layout, i, offset, size);
        for (int b = 0; b < size; b++)
          slot[g][offset + b] = messages[i][b];
      end
    endfunction

    function void set_reserved(int g, int layout);
      code[g] = layout[3:0];
      slot[g] = random_slot();
    endfunction

    function int beats();
      return wide ? 4 : 1;
    endfunction

    function beat_t make_beat(int b);
      beat_t     result;
      bit [59:0] layouts;
      layouts = header[59:0];
      for (int g = 1; g <= generic_slots(); g++)
        layouts[4 * g - 4 +: 4] = code[g];
      result.valid = 1;
      result.sb    = sideband(b == 0, wide, b, protocol);
      for (int s = 0; s < 4; s++) begin
        int g;
        g = 4 * b + s;
        if (g == 0)
          result.data[127:0] = {header[127:60], layouts};
        else
          result.data[128 * s +: 128] = slot[g];
      end
      return result;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // PAIRED MESSAGES OF ONE LINK
  // ---------------------------------------------------------------------------
  typedef struct {
    longint due;
    longint sent;
    int     cls;
    int     tag;
    int     loc;
  } open_t;

  class paired_source;
    int          link;
    int          min_delay;
    int          max_delay;
    int          guard;
    longint      free_at[LOCATIONS];    // first cycle at which a location may open again
    open_t       waiting[2][$];         // completions by the direction that sends them
    int          requests;
    int          completions;

    function new(int link);
      this.link  = link;
      min_delay  = 24;
      max_delay  = 96;
      guard      = 40;
      requests   = 0;
      completions = 0;
      foreach (free_at[i])
        free_at[i] = 0;
    endfunction

    function bit completion_due(int dir, longint cycle);
      return waiting[dir].size() > 0 && waiting[dir][0].due <= cycle;
    endfunction

    // Any waiting completion sent at least min_age cycles after its request.
    function bit completion_ready(int dir, longint cycle, int min_age);
      return waiting[dir].size() > 0 && waiting[dir][0].sent + min_age <= cycle;
    endfunction

    function int open_count();
      return waiting[0].size() + waiting[1].size();
    endfunction

    function void schedule(open_t o, int dir);
      int i;
      i = waiting[dir].size();
      while (i > 0 && waiting[dir][i - 1].due > o.due)
        i--;
      waiting[dir].insert(i, o);
    endfunction

    // A request of a class sent in direction dir, on a location that is free.
    function bit request(int dir, longint cycle, int size, output bit [95:0] message);
      int    cls;
      int    tag;
      int    raw_tag;
      int    channel;
      open_t o;
      if (dir == 0) begin
        cls     = ($urandom % 2) ? 0 : 2;
        channel = (cls == 0) ? 3 + $urandom % 2 : 0;
      end else begin
        cls     = 1;
        channel = 0;
      end
      for (int attempt = 0; attempt < 64; attempt++) begin
        raw_tag = $urandom % 65536;
        tag     = (cls == 0) ? raw_tag : raw_tag % 4096;
        o.loc   = location(cls, tag);
        if (free_at[o.loc] <= cycle) begin
          free_at[o.loc] = 64'h7fff_ffff_ffff_ffff;
          o.cls  = cls;
          o.tag  = tag;
          o.sent = cycle;
          o.due  = cycle + min_delay + $urandom % (max_delay - min_delay + 1);
          schedule(o, 1 - dir);
          message = make_message(channel, $urandom % 16, raw_tag, size);
          requests++;
          return 1;
        end
      end
      return 0;
    endfunction

    function void completion(int dir, longint cycle, int size, output bit [95:0] message);
      open_t o;
      int    channel;
      int    raw_tag;
      o = waiting[dir].pop_front();
      if (o.cls == 0)
        channel = 3 + $urandom % 2;
      else
        channel = 1;
      raw_tag = (o.cls == 0) ? o.tag : o.tag + 4096 * ($urandom % 16);
      message = make_message(channel, $urandom % 16, raw_tag, size);
      free_at[o.loc] = cycle + guard;
      completions++;
    endfunction

    // Forget every open transaction, as a core reset does in the tracker.
    function void forget(longint cycle);
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < waiting[d].size(); i++)
          free_at[waiting[d][i].loc] = cycle + guard;
        waiting[d].delete();
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // BEAT SOURCE OF ONE FLIT PORT
  // ---------------------------------------------------------------------------
  localparam int MODE_OFF         = 0;
  localparam int MODE_PAIRED      = 1;   // two lookups per beat, mixed flits
  localparam int MODE_DRAIN       = 2;   // one completion per beat while any is open
  localparam int MODE_REQUESTS    = 3;   // two requests per beat
  localparam int MODE_COMPLETIONS = 4;   // two completions per beat while any is open
  localparam int MODE_ALTERNATE   = 5;   // 3 then 1 lookups in slot position 1
  localparam int MODE_MIXED       = 6;   // lookups, unpaired channels and credits

  class beat_source;
    int            port;
    int            dir;
    paired_source  pairs;
    int            mode;
    int            large_percent;
    bit            small_only;
    int            min_age;
    beat_t         queued[$];
    int            alternate;

    function new(int port, paired_source pairs);
      this.port     = port;
      this.dir      = port % 2;
      this.pairs    = pairs;
      mode          = MODE_OFF;
      large_percent = 40;
      small_only    = 0;
      min_age       = 20;
      alternate     = 0;
    endfunction

    function bit busy();
      return queued.size() > 0;
    endfunction

    function bit [95:0] lookup(longint cycle, int size, bit completion_first);
      bit [95:0] m;
      if (completion_first && pairs.completion_due(dir, cycle)) begin
        pairs.completion(dir, cycle, size, m);
        return m;
      end
      if (pairs.request(dir, cycle, size, m))
        return m;
      if (pairs.completion_ready(dir, cycle, 1)) begin
        pairs.completion(dir, cycle, size, m);
        return m;
      end
      return make_message(2, $urandom % 16, $urandom % 65536, size);
    endfunction

    function bit [95:0] unpaired_message(int size);
      int channel;
      channel = ($urandom % 2) ? 2 : 5 + $urandom % 3;
      return make_message(channel, $urandom % 16, $urandom % 65536, size);
    endfunction

    // Layout codes for n messages in one beat, as a list of slot layouts.
    function void choose_layouts(int n, ref int layouts[$]);
      int two[5] = '{2, 6, 7, 9, 12};
      int one[3] = '{5, 10, 11};
      int three[3] = '{3, 4, 8};
      layouts.delete();
      case (n)
        1: layouts.push_back(one[$urandom % 3]);
        2: if ($urandom % 2)
             layouts.push_back(two[$urandom % 5]);
           else begin
             layouts.push_back(one[$urandom % 3]);
             layouts.push_back(one[$urandom % 3]);
           end
        3: if ($urandom % 2)
             layouts.push_back(three[$urandom % 3]);
           else begin
             layouts.push_back(two[$urandom % 5]);
             layouts.push_back(one[$urandom % 3]);
           end
        4: layouts.push_back(1);
        default: ;
      endcase
    endfunction

    // Fill the slots of beat b with messages from fetch, n messages in all.
    function void fill_beat(flit_builder f, int b, int n, longint cycle, int kind);
      int positions[$];
      int layouts[$];
      int index;
      index = 0;
      choose_layouts(n, layouts);
      for (int s = 0; s < 4; s++)
        if (4 * b + s != 0)
          positions.push_back(4 * b + s);
      positions.shuffle();
      foreach (layouts[i]) begin
        bit [95:0] messages[$];
        for (int m = 0; m < layout_count(layouts[i]); m++) begin
          int offset;
          int size;
          layout_message(layouts[i], m, offset, size);
          messages.push_back(next_message(cycle, size, kind, index));
          index++;
        end
        f.set_slot(positions[i], layouts[i], messages);
      end
    endfunction

    function bit [95:0] next_message(longint cycle, int size, int kind, int index);
      bit [95:0] m;
      case (kind)
        MODE_REQUESTS: begin
          if (pairs.request(dir, cycle, size, m))
            return m;
          return unpaired_message(size);
        end
        MODE_COMPLETIONS, MODE_DRAIN: begin
          if (pairs.completion_ready(dir, cycle, min_age)) begin
            pairs.completion(dir, cycle, size, m);
            return m;
          end
          return unpaired_message(size);
        end
        MODE_MIXED: begin
          if ($urandom % 3 == 0)
            return unpaired_message(size);
          return lookup(cycle, size, 1);
        end
        default:
          return lookup(cycle, size, index == 0);
      endcase
    endfunction

    function void build(longint cycle);
      flit_builder f;
      bit          wide;
      wide = !small_only && ($urandom % 100 < large_percent);
      case (mode)
        MODE_PAIRED, MODE_REQUESTS, MODE_MIXED: begin
          f = new(wide);
          for (int b = 0; b < f.beats(); b++)
            fill_beat(f, b, 2, cycle, mode);
        end
        MODE_COMPLETIONS: begin
          int n;
          f = new(0);
          n = 0;
          for (int i = 0; i < pairs.waiting[dir].size() && n < 2; i++)
            if (pairs.waiting[dir][i].sent + min_age <= cycle)
              n++;
          if (n == 0)
            return;
          fill_beat(f, 0, n, cycle, mode);
        end
        MODE_DRAIN: begin
          if (!pairs.completion_ready(dir, cycle, min_age))
            return;
          f = new(0);
          fill_beat(f, 0, 1, cycle, mode);
        end
        MODE_ALTERNATE: begin
          // Slot position 1 of every beat carries 3 then 1 lookups in turn.
          int one[3] = '{5, 10, 11};
          int three[3] = '{3, 4, 8};
          f = new(wide);
          for (int b = 0; b < f.beats(); b++) begin
            int        layout;
            bit [95:0] messages[$];
            if (alternate == 0)
              layout = three[$urandom % 3];
            else
              layout = one[$urandom % 3];
            alternate = 1 - alternate;
            for (int m = 0; m < layout_count(layout); m++) begin
              int offset;
              int size;
              layout_message(layout, m, offset, size);
              messages.push_back(lookup(cycle, size, m == 0));
            end
            f.set_slot(4 * b + 1, layout, messages);
          end
        end
        default:
          return;
      endcase
      for (int b = 0; b < f.beats(); b++)
        queued.push_back(f.make_beat(b));
    endfunction

    // The beat for the coming edge, or an idle beat with random contents.
    function beat_t next(longint cycle);
      beat_t idle;
      idle.valid = 0;
      idle.data  = {16{$urandom}};
      idle.sb    = 16'($urandom);
      if (queued.size() == 0 && mode != MODE_OFF)
        build(cycle);
      if (queued.size() == 0)
        return idle;
      return queued.pop_front();
    endfunction
  endclass

endpackage
