// Order queues: the two directions' lookups merged by timestamp ahead of the group stage.
module fdt_tracker_order #(
  parameter int DEPTH = 16                    // lookups held per direction, line and ring
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             half_state,        // 1 in the first core cycle of a half-rate cycle

  // Receive registers, direction 0 downstream and 1 upstream
  input  logic [3:0]       down_valid,
  input  logic [3:0][22:0] down_head,         // channel, opcode and tag of each lane
  input  logic [3:0][31:0] down_stamp,        // lanes without a record carry the bound
  input  logic [1:0][15:0] down_bound,        // copies of bits 15:0 of lanes 0 and 3
  input  logic [3:0]       up_valid,
  input  logic [3:0][22:0] up_head,
  input  logic [3:0][31:0] up_stamp,
  input  logic [1:0][15:0] up_bound,

  // Registered members of the next group, in merge order
  output logic [3:0]       member_valid,
  output logic [3:0]       member_up,
  output logic [3:0][22:0] member_head,
  output logic [3:0][31:0] member_stamp,
  output logic [2:0]       other_count,
  output logic [3:0]       lost_count         // lookups that found their order queue full
);

  localparam int WIDTH = 55;                  // {timestamp, head}
  localparam int KEY   = 16;                  // timestamp bits that the compares read
  localparam int RING  = DEPTH - 4;           // entries behind the line, a multiple of 4
  localparam int PTR   = $clog2(RING);

  // PHASE COPIES
  // A word of four lanes enters in the first core cycle after its clk_half edge. Each copy
  // loads the inverted phase in reset and toggles after it, as in the group stage. The bound
  // compares have a copy for each direction, which selects their results.
  (* keep *) logic       phase;
  (* keep *) logic [1:0] phase_bound;       // by direction of the bound

  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= ~half_state;
      phase_bound <= {2{~half_state}};
    end else begin
      phase       <= ~phase;
      phase_bound <= ~phase_bound;
    end
  end

  // LANES
  logic [1:0][3:0]            lane_valid;
  logic [1:0][3:0][WIDTH-1:0] lane;
  logic [1:0][3:0]            lane_lookup;
  logic [3:0]                 lane_other;

  function automatic logic channel_lookup(input logic [2:0] channel);
    return (channel == 3'd0) || (channel == 3'd1) || (channel == 3'd3) || (channel == 3'd4);
  endfunction

  function automatic logic entry_request(input logic [WIDTH-1:0] item, input logic upstream);
    logic [2:0] channel;
    channel = item[2:0];
    if (upstream) begin
      return channel == 3'd0;
    end
    return (channel == 3'd0) || (channel == 3'd3) || (channel == 3'd4);
  endfunction

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_valid[0][l]  = down_valid[l];
      lane_valid[1][l]  = up_valid[l];
      lane[0][l]        = {down_stamp[l], down_head[l]};
      lane[1][l]        = {up_stamp[l], up_head[l]};
    end
    for (int d = 0; d < 2; d++) begin
      for (int l = 0; l < 4; l++) begin
        lane_lookup[d][l] = lane_valid[d][l] & channel_lookup(lane[d][l][2:0]);
      end
    end

    // Messages that are not lookups are counted two lanes a core cycle.
    for (int n = 0; n < 2; n++) begin
      int l;
      l = phase ? n : n + 2;
      lane_other[n]     = lane_valid[0][l] & ~channel_lookup(lane[0][l][2:0]);
      lane_other[n + 2] = lane_valid[1][l] & ~channel_lookup(lane[1][l][2:0]);
    end
  end

  // BOUNDS
  // The word in the receive registers joins the line at the end of its first core cycle, so
  // in that cycle its lane 0 field bounds what the direction sends next, and lane 3 only in
  // the second. Lanes are in flit order, so lane 0 is never younger than the word's lookups.
  // Each head is compared with both fields and the phase selects the result, which keeps
  // the phase's fan-out off the compares.
  logic [1:0][KEY-1:0] bound_first;
  logic [1:0][KEY-1:0] bound_second;

  assign bound_first[0]  = down_bound[0];
  assign bound_second[0] = down_bound[1];
  assign bound_first[1]  = up_bound[0];
  assign bound_second[1] = up_bound[1];

  // NEW WORD
  // The word's lookups, packed in lane order. Only the valid bits take the phase, and they
  // come from the lookup count rather than from the packing selects, which fan out widely.
  logic [1:0][3:0][WIDTH-1:0] fresh;
  logic [1:0][3:0]            fresh_valid;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [3:0][2:0] rank;
      for (int l = 0; l < 4; l++) begin
        rank[l] = 3'd0;
        for (int k = 0; k < l; k++) begin
          rank[l] = rank[l] + {2'd0, lane_lookup[d][k]};
        end
      end
      for (int m = 0; m < 4; m++) begin
        fresh[d][m] = '0;
        for (int l = m; l < 4; l++) begin
          if (lane_lookup[d][l] && rank[l] == 3'(m)) begin
            fresh[d][m] = fresh[d][m] | lane[d][l];
          end
        end
        fresh_valid[d][m] = phase & (rank[3] + {2'd0, lane_lookup[d][3]} > 3'(m));
      end
    end
  end

  // LINE AND RING
  // The four oldest lookups of each direction stand in the line, which the merge reads
  // straight from registers. The rest wait in a ring behind it, which is written in four
  // columns (entry number modulo 4) like a bank queue. The line is full whenever the ring
  // holds anything.
  logic [1:0][3:0][WIDTH-1:0] line;
  logic [1:0][3:0]            line_valid;    // thermometer
  logic [1:0][RING-1:0][WIDTH-1:0] ring;
  logic [1:0][RING-1:0]       ring_head;     // one-hot
  logic [1:0][RING-1:0]       ring_tail;     // one-hot, head plus count
  logic [1:0][PTR:0]          ring_count;

  logic [1:0][4:0]            line_count_hot;
  logic [1:0][3:0]            written;       // fresh lookups that find a free entry
  logic [1:0][2:0]            stored;
  logic [1:0][3:0]            lost;
  logic [1:0][PTR:0]          behind;        // ring and stored lookups
  logic [1:0][3:0][WIDTH-1:0] ring_read;
  logic [1:0][3:0][WIDTH-1:0] refill;
  logic [1:0][7:0][WIDTH-1:0] source;        // line, then ring, then the new word

  // One-hot ring pointers
  function automatic logic [RING-1:0] ring_step(input logic [RING-1:0] pointer, input int offset);
    logic [RING-1:0] moved;
    for (int e = 0; e < RING; e++) begin
      moved[e] = pointer[(e - offset + RING) % RING];
    end
    return moved;
  endfunction

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      line_count_hot[d][0] = ~line_valid[d][0];
      for (int c = 1; c < 4; c++) begin
        line_count_hot[d][c] = line_valid[d][c - 1] & ~line_valid[d][c];
      end
      line_count_hot[d][4] = line_valid[d][3];

      // Space is counted before the merge takes anything, and the ring holds lookups only
      // behind a full line.
      stored[d] = 3'd0;
      lost[d]   = 4'd0;
      for (int m = 0; m < 4; m++) begin
        written[d][m] = fresh_valid[d][m] & (~line_valid[d][3] | (ring_count[d] < (PTR+1)'(RING - m)));
        stored[d]     = stored[d] + {2'd0, written[d][m]};
        lost[d]       = lost[d] + {3'd0, fresh_valid[d][m] & ~written[d][m]};
      end
      behind[d] = ring_count[d] + (PTR+1)'(stored[d]);

      for (int r = 0; r < 4; r++) begin
        ring_read[d][r] = '0;
        for (int e = 0; e < RING; e++) begin
          ring_read[d][r] = ring_read[d][r] | (ring[d][e] & {WIDTH{ring_head[d][(e - r + RING) % RING]}});
        end
      end

      for (int r = 0; r < 4; r++) begin
        refill[d][r] = ring_read[d][r];
        for (int m = 0; m <= r; m++) begin
          if (ring_count[d] == (PTR+1)'(r - m)) begin
            refill[d][r] = fresh[d][m];
          end
        end
      end

      for (int e = 0; e < 8; e++) begin
        source[d][e] = '0;
        if (e < 4 && line_valid[d][e]) begin
          source[d][e] = line[d][e];
        end else begin
          for (int c = 0; c <= 4; c++) begin
            if (e - c >= 0 && e - c < 4 && line_count_hot[d][c]) begin
              source[d][e] = source[d][e] | refill[d][e - c];
            end
          end
        end
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_direction
    for (genvar e = 0; e < RING; e++) begin : g_entry
      logic             load;
      logic [WIDTH-1:0] data;

      always_comb begin
        load = 1'b0;
        data = '0;
        for (int m = 0; m < 4; m++) begin
          load = load | (ring_tail[d][(e - m + RING) % RING] & written[d][m]);
          data = data | (fresh[d][m] & {WIDTH{ring_tail[d][(e - m + RING) % RING]}});
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          ring[d][e] <= data;
        end
      end
    end
  end

  // COMPARES
  // Downstream head i against upstream head j where i + j < 4, and each head against the
  // other direction's bound. Timestamps wrap, so they are compared by the sign of the
  // difference of their low 16 bits, which is exact while the two lie within 32,767 core
  // cycles of each other. Every lookup held here and every bound is far younger than that,
  // since a message reaches the top within the skew of the partitions. The compare is bit
  // 15 of each stamp against a tree compare of bits 14:0, written out because the adder that
  // synthesis makes for the difference ripples. The tie rule enters below bit 0, and only
  // when bits 15 agree, since the stamps differ otherwise.
  logic [3:0][3:0] down_first;
  logic [3:0]      down_clear;
  logic [3:0]      up_clear;

  function automatic logic stamp_before(input logic [KEY-1:0] first, input logic [KEY-1:0] second, input logic tie);
    logic [KEY-1:0] less;
    logic [KEY-1:0] same;
    less = {~first[KEY-2:0] & second[KEY-2:0], tie & (first[KEY-1] == second[KEY-1])};
    same = {~(first[KEY-2:0] ^ second[KEY-2:0]), 1'b0};
    for (int width = 1; width < KEY; width = width * 2) begin
      for (int bit_index = 0; bit_index < KEY; bit_index = bit_index + 2 * width) begin
        less[bit_index] = less[bit_index + width] | (same[bit_index + width] & less[bit_index]);
        same[bit_index] = same[bit_index + width] & same[bit_index];
      end
    end
    return first[KEY-1] ^ second[KEY-1] ^ less[0];
  endfunction

  always_comb begin
    down_first = '0;
    for (int i = 0; i < 4; i++) begin
      // A downstream lookup beats every later upstream message only as a request.
      down_clear[i] = phase_bound[1]
                    ? stamp_before(line[0][i][23 +: KEY], bound_first[1], entry_request(line[0][i], 1'b0))
                    : stamp_before(line[0][i][23 +: KEY], bound_second[1], entry_request(line[0][i], 1'b0));
      up_clear[i]   = phase_bound[0]
                    ? stamp_before(line[1][i][23 +: KEY], bound_first[0], 1'b0)
                    : stamp_before(line[1][i][23 +: KEY], bound_second[0], 1'b0);

      for (int j = 0; j < 4 - i; j++) begin
        down_first[i][j] = stamp_before(line[0][i][23 +: KEY], line[1][j][23 +: KEY],
                                        entry_request(line[0][i], 1'b0) || !entry_request(line[1][j], 1'b1));
      end
    end
  end

  // MERGE BY RANK
  // Taking the older head four times over is the same as merging the two lines with each
  // lookup's key raised to the largest key ahead of it in its own line, since a head that
  // is older than a lookup ahead of it waits for that one anyway. With keys raised, head i
  // goes before head j exactly when down_first holds for some upstream j' <= j against all
  // downstream i' <= i. A lookup's place is its own index plus the other line's lookups that
  // go before it. It goes if that place is below 4 and it goes before the other line's
  // end, which is its last lookup or, raised the same way, its bound.
  logic [3:0][3:0] ranked_first;      // down i before up j, keys raised
  logic [1:0][3:0] go;
  logic [1:0][3:0][3:0] place;        // one-hot output place of each head

  always_comb begin
    ranked_first = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4 - i; j++) begin
        for (int other = 0; other <= j; other++) begin
          logic all_down;
          all_down = 1'b1;
          for (int own = 0; own <= i; own++) begin
            all_down = all_down & down_first[own][other];
          end
          ranked_first[i][j] = ranked_first[i][j] | all_down;
        end
      end
    end

    place = '0;
    for (int i = 0; i < 4; i++) begin
      logic [3:0] up_before;          // valid upstream heads that go before down i
      logic [3:0] down_before;        // valid downstream heads that go before up i
      logic       down_end;
      logic       up_end;
      logic       down_cleared;       // down i and every head ahead of it clear the bound
      logic       up_cleared;
      up_before   = '0;
      down_before = '0;
      down_end    = 1'b0;
      up_end      = 1'b0;
      down_cleared = 1'b1;
      up_cleared   = 1'b1;
      for (int j = 0; j < 4 - i; j++) begin
        up_before[j]   = line_valid[1][j] & ~ranked_first[i][j];
        down_before[j] = line_valid[0][j] & ranked_first[j][i];
        down_end       = down_end | (line_valid[1][j] & ranked_first[i][j]);
        up_end         = up_end | (line_valid[0][j] & ~ranked_first[j][i]);
      end
      for (int own = 0; own <= i; own++) begin
        down_cleared = down_cleared & down_clear[own];
        up_cleared   = up_cleared & up_clear[own];
      end
      go[0][i] = line_valid[0][i] & ~up_before[3 - i] & (down_end | down_cleared);
      go[1][i] = line_valid[1][i] & ~down_before[3 - i] & (up_end | up_cleared);

      place[0][i][i] = ~up_before[0];
      place[1][i][i] = ~down_before[0];
      for (int p = i + 1; p < 4; p++) begin
        place[0][i][p] = up_before[p - i - 1] & ~up_before[p - i];
        place[1][i][p] = down_before[p - i - 1] & ~down_before[p - i];
      end
    end
  end

  // MEMBERS
  // At most one valid lookup of the two lines holds a place, so the entry is selected by
  // place alone and only the valid bit waits for the bound.
  logic [3:0]            take_valid;
  logic [3:0]            take_up;
  logic [3:0][WIDTH-1:0] take_entry;

  always_comb begin
    take_valid = '0;
    take_up    = '0;
    take_entry = '0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i <= p; i++) begin
        logic down_here;
        logic up_here;
        down_here     = line_valid[0][i] & place[0][i][p];
        up_here       = line_valid[1][i] & place[1][i][p];
        take_valid[p] = take_valid[p] | (go[0][i] & place[0][i][p]) | (go[1][i] & place[1][i][p]);
        take_up[p]    = take_up[p] | up_here;
        take_entry[p] = take_entry[p] | (line[0][i] & {WIDTH{down_here}})
                                      | (line[1][i] & {WIDTH{up_here}});
      end
    end
  end

  // LINE UPDATE
  // Every choice of the taken count is prepared ahead of the merge, which then selects one.
  // The new word is written to the ring whether or not it enters the line at once, and the
  // ring head moves past every entry that moves into the line.
  logic [1:0][4:0]                 taken_hot;
  logic [1:0][3:0][WIDTH-1:0]      line_next;
  logic [1:0][3:0]                 line_valid_next;
  logic [1:0][RING-1:0]            ring_head_next;
  logic [1:0][RING-1:0]            ring_tail_next;
  logic [1:0][PTR:0]               ring_count_next;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [4:1]               available;     // lookups behind the line, at least n
      logic [4:0][RING-1:0]     head_step;
      logic [4:0][PTR:0]        count_step;

      taken_hot[d][0] = ~go[d][0];
      for (int t = 1; t < 4; t++) begin
        taken_hot[d][t] = go[d][t - 1] & ~go[d][t];
      end
      taken_hot[d][4] = go[d][3];

      // A ring of fewer than 4 never loses a fresh lookup, so the word's valid lookups
      // count in full there.
      for (int n = 1; n <= 4; n++) begin
        available[n] = ring_count[d] >= (PTR+1)'(n);
        for (int r = 0; r < n; r++) begin
          available[n] = available[n] | ((ring_count[d] == (PTR+1)'(r)) & fresh_valid[d][n - 1 - r]);
        end
      end
      for (int n = 0; n <= 4; n++) begin
        head_step[n]  = ring_step(ring_head[d], n);
        count_step[n] = behind[d] - (PTR+1)'(n);
      end

      line_next[d]       = '0;
      line_valid_next[d] = '0;
      ring_head_next[d]  = '0;
      ring_count_next[d] = '0;
      for (int t = 0; t <= 4; t++) begin
        logic [4:0] moved;                    // thermometer, at least n moved into the line
        logic [4:0] moved_hot;
        moved[0] = 1'b1;
        for (int n = 1; n <= 4; n++) begin
          moved[n] = available[n] & ((4 - n + t > 3) || !line_valid[d][(4 - n + t) % 4]);
        end
        for (int n = 0; n < 4; n++) begin
          moved_hot[n] = moved[n] & ~moved[n + 1];
        end
        moved_hot[4] = moved[4];

        for (int k = 0; k < 4; k++) begin
          logic stays;
          stays = (k + t < 4) && line_valid[d][(k + t) % 4];
          for (int c = 0; c <= 4; c++) begin
            if (k + t >= c && k + t - c < 4) begin
              stays = stays | (line_count_hot[d][c] & available[k + t - c + 1]);
            end
          end
          line_next[d][k]       = line_next[d][k] | (source[d][k + t] & {WIDTH{taken_hot[d][t]}});
          line_valid_next[d][k] = line_valid_next[d][k] | (stays & taken_hot[d][t]);
        end
        for (int n = 0; n <= 4; n++) begin
          ring_head_next[d]  = ring_head_next[d] | (head_step[n] & {RING{taken_hot[d][t] & moved_hot[n]}});
          ring_count_next[d] = ring_count_next[d] | (count_step[n] & {(PTR+1){taken_hot[d][t] & moved_hot[n]}});
        end
      end

      // Tail moves by the lookups written
      ring_tail_next[d] = '0;
      for (int n = 0; n <= 4; n++) begin
        ring_tail_next[d] = ring_tail_next[d] | (ring_step(ring_tail[d], n) & {RING{stored[d] == 3'(n)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
      ring_head  <= {2{RING'(1)}};
      ring_tail  <= {2{RING'(1)}};
      ring_count <= '0;
    end else begin
      line_valid <= line_valid_next;
      ring_head  <= ring_head_next;
      ring_tail  <= ring_tail_next;
      ring_count <= ring_count_next;
    end
  end

  always_ff @(posedge clk) begin
    line <= line_next;
  end

  // MEMBER REGISTER AND COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      member_valid <= 4'b0000;
      other_count  <= 3'd0;
      lost_count   <= 4'd0;
    end else begin
      member_valid <= take_valid;
      other_count  <= 3'(lane_other[0]) + 3'(lane_other[1]) + 3'(lane_other[2]) + 3'(lane_other[3]);
      lost_count   <= lost[0] + lost[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      member_up[p]    <= take_up[p];
      member_head[p]  <= take_entry[p][22:0];
      member_stamp[p] <= take_entry[p][54:23];
    end
  end

endmodule
