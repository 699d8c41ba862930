// Order queues: the two directions' lookups merged by timestamp ahead of the group stage.
module fdt_tracker_order #(
  parameter int DEPTH = 16                    // lookups held per direction, a power of two
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             half_state,        // 1 in the first core cycle of a half-rate cycle

  // Receive registers, direction 0 downstream and 1 upstream
  input  logic [3:0]       down_valid,
  input  logic [3:0][22:0] down_head,         // channel, opcode and tag of each lane
  input  logic [3:0][31:0] down_stamp,        // lane 3 is the direction's bound when it is empty
  input  logic [3:0]       up_valid,
  input  logic [3:0][22:0] up_head,
  input  logic [3:0][31:0] up_stamp,

  // Registered members of the next group, in merge order
  output logic [3:0]       member_valid,
  output logic [3:0]       member_up,
  output logic [3:0][22:0] member_head,
  output logic [3:0][31:0] member_stamp,
  output logic [2:0]       other_count,
  output logic [3:0]       lost_count         // lookups that found their order queue full
);

  localparam int WIDTH = 55;                  // {timestamp, head}

  // PHASE COPY
  // A word of four lanes enters in the first core cycle after its clk_half edge. The copy
  // loads the inverted phase in reset and toggles after it, as in the group stage.
  (* keep *) logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= ~half_state;
    end else begin
      phase <= ~phase;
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
        lane_lookup[d][l] = phase & lane_valid[d][l] & channel_lookup(lane[d][l][2:0]);
      end
    end

    // Messages that are not lookups are counted two lanes a core cycle, as before.
    for (int n = 0; n < 2; n++) begin
      int l;
      l = phase ? n : n + 2;
      lane_other[n]     = lane_valid[0][l] & ~channel_lookup(lane[0][l][2:0]);
      lane_other[n + 2] = lane_valid[1][l] & ~channel_lookup(lane[1][l][2:0]);
    end
  end

  // NEW WORD
  // The word's lookups, packed in lane order. Those beyond the free entries are lost.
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
        fresh[d][m]       = '0;
        fresh_valid[d][m] = 1'b0;
        for (int l = m; l < 4; l++) begin
          if (lane_lookup[d][l] && rank[l] == 3'(m)) begin
            fresh[d][m]       = fresh[d][m] | lane[d][l];
            fresh_valid[d][m] = 1'b1;
          end
        end
      end
    end
  end

  // QUEUE
  // Entries are written in four columns (entry number modulo 4), so each column takes one
  // fresh lookup at most and an entry needs no choice of its own. The four heads of the
  // line are the queued lookups followed by the fresh ones.
  localparam int PTR  = $clog2(DEPTH);

  logic [1:0][DEPTH-1:0][WIDTH-1:0] queue;
  logic [1:0][PTR-1:0]              head;
  logic [1:0][PTR:0]                count;
  logic [1:0][3:0][WIDTH-1:0]       line;
  logic [1:0][3:0]                  line_valid;
  logic [1:0][3:0]                  written;     // fresh lookups that find a free entry

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 4; k++) begin
        logic [PTR-1:0] place;
        place = head[d] + PTR'(k);
        written[d][k] = fresh_valid[d][k] && (int'(count[d]) + k < DEPTH);
        if (int'(count[d]) > k) begin
          line[d][k]       = queue[d][place];
          line_valid[d][k] = 1'b1;
        end else begin
          line[d][k]       = fresh[d][k - int'(count[d])];
          line_valid[d][k] = fresh_valid[d][k - int'(count[d])];
        end
      end
    end
  end

  // COMPARES
  // Downstream lookup i against upstream lookup j, for the places that four merge steps can
  // reach, and each head against the other direction's bound. Timestamps wrap, so they are
  // compared by the sign of their difference.
  logic [3:0][3:0] down_first;
  logic [3:0]      down_clear;
  logic [3:0]      up_clear;
  logic [31:0]     down_bound;
  logic [31:0]     up_bound;

  assign down_bound = down_stamp[3];
  assign up_bound   = up_stamp[3];

  always_comb begin
    down_first = '0;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] down_time;
      logic [31:0] up_time;
      down_time = line[0][i][54:23];
      up_time   = line[1][i][54:23];

      // A downstream lookup beats every later upstream message only as a request.
      down_clear[i] = (signed'(down_time - up_bound) < 0) ||
                      (down_time == up_bound && entry_request(line[0][i], 1'b0));
      up_clear[i]   = signed'(up_time - down_bound) < 0;

      for (int j = 0; j < 4 - i; j++) begin
        logic [31:0] other_time;
        other_time = line[1][j][54:23];
        down_first[i][j] = (signed'(down_time - other_time) < 0) ||
                           (down_time == other_time &&
                            (entry_request(line[0][i], 1'b0) || !entry_request(line[1][j], 1'b1)));
      end
    end
  end

  // MERGE
  // Each step takes the older of the two heads. A direction with nothing left in its line
  // may still hold older messages in its partition, so the other head goes only when it is
  // older than that direction's bound. The state after each step is one-hot over the
  // numbers taken from each direction, which keeps the four steps flat.
  logic [1:0][4:0] left;                  // the line holds lookup i
  logic [3:0]      take_valid;
  logic [3:0]      take_up;
  logic [3:0][WIDTH-1:0] take_entry;
  logic [4:0][4:0] state;                 // after the last step, taken down i and up j
  logic [1:0][4:0] taken_hot;

  always_comb begin
    left = '0;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 4; i++) begin
        left[d][i] = line_valid[d][i];
      end
    end

    state       = '0;
    state[0][0] = 1'b1;
    for (int s = 0; s < 4; s++) begin
      logic [4:0][4:0] after;
      after         = '0;
      take_valid[s] = 1'b0;
      take_up[s]    = 1'b0;
      take_entry[s] = '0;
      for (int i = 0; i <= s; i++) begin
        for (int j = 0; i + j <= s; j++) begin
          logic down_go;
          logic up_go;
          if (i + j == s) begin
            if (left[0][i] && left[1][j]) begin
              down_go = down_first[i][j];
              up_go   = !down_first[i][j];
            end else begin
              down_go = left[0][i] && down_clear[i];
              up_go   = left[1][j] && up_clear[j];
            end
            take_valid[s] = take_valid[s] | (state[i][j] & (down_go | up_go));
            take_up[s]    = take_up[s] | (state[i][j] & up_go);
            take_entry[s] = take_entry[s] | (line[0][i] & {WIDTH{state[i][j] & down_go}})
                                          | (line[1][j] & {WIDTH{state[i][j] & up_go}});
            after[i+1][j] = after[i+1][j] | (state[i][j] & down_go);
            after[i][j+1] = after[i][j+1] | (state[i][j] & up_go);
            after[i][j]   = after[i][j] | (state[i][j] & !down_go & !up_go);
          end else begin
            after[i][j] = after[i][j] | state[i][j];
          end
        end
      end
      state = after;
    end

    taken_hot = '0;
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; i + j < 5; j++) begin
        taken_hot[0][i] = taken_hot[0][i] | state[i][j];
        taken_hot[1][j] = taken_hot[1][j] | state[i][j];
      end
    end
  end

  // QUEUE UPDATE
  // Fresh lookups are written from the tail whether or not the merge takes them, and the
  // head moves past every lookup taken.
  logic [1:0][2:0]   taken;
  logic [1:0][2:0]   stored;
  logic [1:0][3:0]   lost;
  logic [PTR-1:0]    tail [2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      taken[d]  = 3'd0;
      stored[d] = 3'd0;
      lost[d]   = 4'd0;
      for (int t = 1; t <= 4; t++) begin
        if (taken_hot[d][t]) begin
          taken[d] = 3'(t);
        end
      end
      for (int m = 0; m < 4; m++) begin
        stored[d] = stored[d] + {2'd0, written[d][m]};
        lost[d]   = lost[d] + {3'd0, fresh_valid[d][m] & ~written[d][m]};
      end
      tail[d] = head[d] + count[d][PTR-1:0];
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_direction
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic [1:0] column_rank;
      logic       load;
      assign column_rank = 2'(e) - tail[d][1:0];
      assign load        = written[d][column_rank] && (PTR'(e) == tail[d] + PTR'(column_rank));

      always_ff @(posedge clk) begin
        if (load) begin
          queue[d][e] <= fresh[d][column_rank];
        end
      end
    end
  end

  // MEMBERS AND COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      head         <= '0;
      count        <= '0;
      member_valid <= 4'b0000;
      other_count  <= 3'd0;
      lost_count   <= 4'd0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        head[d]  <= head[d] + PTR'(taken[d]);
        count[d] <= count[d] + (PTR+1)'(stored[d]) - (PTR+1)'(taken[d]);
      end
      member_valid <= take_valid;
      other_count  <= 3'(lane_other[0]) + 3'(lane_other[1]) + 3'(lane_other[2]) + 3'(lane_other[3]);
      lost_count   <= lost[0] + lost[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      member_up[s]    <= take_up[s];
      member_head[s]  <= take_entry[s][22:0];
      member_stamp[s] <= take_entry[s][54:23];
    end
  end

endmodule
