// Group stage of the tracker: four messages of one core cycle, classed, hashed and ordered.
module fdt_tracker_group (
  input  logic             clk,
  input  logic             reset,
  input  logic             half_state,        // 1 in the first core cycle of a half-rate cycle
  input  logic [3:0]       down_valid,
  input  logic [3:0][22:0] down_head,         // channel, opcode and tag of each lane
  input  logic [3:0][31:0] down_stamp,
  input  logic [3:0]       up_valid,
  input  logic [3:0][22:0] up_head,
  input  logic [3:0][31:0] up_stamp,

  // Registered group, member n: 0 and 1 downstream, 2 and 3 upstream, lanes in flit order
  output logic [3:0][7:0]  write_bank,        // bank of each lookup, one-hot
  output logic [3:0][3:0]  bank_rank,         // lookups to the same bank taken before it, one-hot
  output logic [3:0][61:0] entry,             // bank queue entry
  output logic [2:0]       other_count
);

  // PHASE COPIES
  // The phase register sits at the top's centre, so each member's lane select takes a local
  // copy. Each copy loads the inverted phase in reset and toggles after it, which keeps it
  // equal to the phase, and its own feedback keeps synthesis from merging the copies of
  // both links into one register.
  // Each member has one copy for its valid bit and header and one for its timestamp.
  logic [3:0] phase;
  logic [3:0] phase_stamp;

  for (genvar n = 0; n < 4; n++) begin : gen_phase
    (* keep *) logic phase_q;
    (* keep *) logic phase_stamp_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        phase_q       <= ~half_state;
        phase_stamp_q <= ~half_state;
      end else begin
        phase_q       <= ~phase_q;
        phase_stamp_q <= ~phase_stamp_q;
      end
    end

    assign phase[n]       = phase_q;
    assign phase_stamp[n] = phase_stamp_q;
  end

  // LANE SELECT
  // Lanes 0 and 1 are taken in the first core cycle of a half-rate cycle, lanes 2 and 3 in the second.
  logic [3:0]       valid_in;
  logic [3:0][22:0] head_in;
  logic [3:0][31:0] stamp_in;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      if (phase[n]) begin
        valid_in[n]   = down_valid[n];
        head_in[n]    = down_head[n];
      end else begin
        valid_in[n]   = down_valid[n+2];
        head_in[n]    = down_head[n+2];
      end
      stamp_in[n] = phase_stamp[n] ? down_stamp[n] : down_stamp[n+2];

      if (phase[n+2]) begin
        valid_in[n+2] = up_valid[n];
        head_in[n+2]  = up_head[n];
      end else begin
        valid_in[n+2] = up_valid[n+2];
        head_in[n+2]  = up_head[n+2];
      end
      stamp_in[n+2] = phase_stamp[n+2] ? up_stamp[n] : up_stamp[n+2];
    end
  end

  // CLASS AND LOCATION
  logic [3:0]       is_request;
  logic [3:0]       is_completion;
  logic [3:0]       is_lookup;
  logic [3:0][1:0]  cls_in;
  logic [3:0][15:0] tag_in;
  logic [3:0][9:0]  loc_in;
  logic [3:0][3:0]  opcode_in;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [22:0] head;
      logic [2:0]  channel;
      logic        memory;
      logic        upstream;
      logic [15:0] tag_bits;
      head     = head_in[n];
      channel  = head[2:0];

      opcode_in[n] = head[6:3];
      memory   = (channel == 3'd3) || (channel == 3'd4);
      upstream = n >= 2;

      is_request[n]    = valid_in[n] & (upstream ? (channel == 3'd0) : (memory || channel == 3'd0));
      is_completion[n] = valid_in[n] & (upstream ? (memory || channel == 3'd1) : (channel == 3'd1));
      is_lookup[n]     = is_request[n] | is_completion[n];

      if (memory) begin
        cls_in[n] = 2'd0;
      end else if ((channel == 3'd0) ^ upstream) begin
        cls_in[n] = 2'd2;
      end else begin
        cls_in[n] = 2'd1;
      end

      // CXL.cache tags are 12 bits
      tag_bits = head[22:7];
      if (!memory) begin
        tag_bits[15:12] = 4'h0;
      end

      tag_in[n] = tag_bits;
      loc_in[n] = tag_bits[9:0] ^ {2'b00, tag_bits[15:10], cls_in[n]};
    end
  end

  // ORDER WITHIN THE GROUP
  // Each direction keeps its flit order, and the two directions are merged by the older
  // timestamp, then the request, then downstream first. Timestamps wrap, so they are compared
  // by the sign of their difference. Members that are not lookups take no part in the merge.
  logic [3:0]      down_first;        // bit 2i+j: down i goes before up j on its own
  logic [5:0]      order_in;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        logic older;
        logic equal;
        older            = signed'(stamp_in[i] - stamp_in[j+2]) < 0;
        equal            = stamp_in[i] == stamp_in[j+2];
        down_first[2*i+j] = older | (equal & (is_request[i] | ~is_request[j+2]));
      end
    end
  end

  // Pair (i,j), i < j, is bit 0: (0,1), 1: (0,2), 2: (0,3), 3: (1,2), 4: (1,3), 5: (2,3).
  always_comb begin
    order_in[0] = 1'b1;
    order_in[5] = 1'b1;
    order_in[1] = down_first[0];
    order_in[2] = (is_lookup[2] & down_first[0]) | down_first[1];
    order_in[3] = (~is_lookup[0] | down_first[0]) & down_first[2];
    order_in[4] = (is_lookup[2] & order_in[3]) | ((~is_lookup[0] | order_in[2]) & down_first[3]);
  end

  // RANKS
  // Each lookup counts the group's lookups that are taken before it, and those among them
  // that go to its own bank. The bank rank is its place in the bank queue's write.
  logic [3:0][1:0] group_rank_in;
  logic [3:0][1:0] bank_rank_in;

  function automatic int pair_bit(int i, int j);
    if (i == 0) begin
      return j - 1;
    end else if (i == 1) begin
      return j + 1;
    end
    return 5;
  endfunction

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [1:0] ahead;
      logic [1:0] ahead_bank;
      logic [3:0] row;
      ahead      = 2'd0;
      ahead_bank = 2'd0;
      for (int m = 0; m < 4; m++) begin
        if (m == n) begin
          row[m] = 1'b0;
        end else if (m < n) begin
          row[m] = is_lookup[m] & order_in[pair_bit(m, n)];
        end else begin
          row[m] = is_lookup[m] & ~order_in[pair_bit(n, m)];
        end
        ahead      = ahead + {1'b0, row[m]};
        ahead_bank = ahead_bank + {1'b0, row[m] & (loc_in[m][2:0] == loc_in[n][2:0])};
      end
      group_rank_in[n] = ahead;
      bank_rank_in[n]  = ahead_bank;
    end
  end

  // REQUEST INDEX
  logic [9:0]      request_count;
  logic [3:0][9:0] index_in;
  logic [2:0]      request_total;

  always_comb begin
    logic [2:0] ahead;
    ahead = 3'd0;
    for (int n = 0; n < 4; n++) begin
      index_in[n] = request_count + {7'd0, ahead};
      ahead       = ahead + {2'b00, is_request[n]};
    end
    request_total = ahead;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_count <= 10'd0;
    end else begin
      request_count <= request_count + {7'd0, request_total};
    end
  end

  // OTHER MESSAGES
  // Each member's flag is registered before the flags are summed, to keep the sum off the
  // lane select and class decode (run top-25).
  logic [3:0] other_flag;
  logic [2:0] other_sum;

  always_comb begin
    other_sum = 3'd0;
    for (int n = 0; n < 4; n++) begin
      other_sum = other_sum + {2'b00, other_flag[n]};
    end
  end

  // GROUP SEQUENCE
  // Orders the pairs of one cycle by age in the trigger. A held completion pairs within 256
  // core cycles of its group, which the wrapping count can tell apart.
  logic [8:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= 9'd0;
    end else begin
      cycle_count <= cycle_count + 9'd1;
    end
  end

  // QUEUE ENTRIES
  // Kind 0, index 7:1, class 9:8, tag 15:10 at 15:10, timestamp 47:16, and 61:48 either the
  // record index and opcode of a request or the direction and sequence of a completion.
  // Tag bits 9:0 follow from the location, so they are not kept.
  logic [3:0][61:0] entry_in;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [13:0] detail;
      logic [15:0] tag_n;
      tag_n = tag_in[n];
      if (is_completion[n]) begin
        detail = {2'b00, cycle_count[8], n >= 2, cycle_count[7:0], group_rank_in[n]};
      end else begin
        detail = {index_in[n], opcode_in[n]};
      end
      entry_in[n] = {detail, stamp_in[n], tag_n[15:10], cls_in[n], loc_in[n][9:3], is_completion[n]};
    end
  end

  // GROUP REGISTER
  // Bank and rank leave one-hot, since every bank queue decodes them on its write path.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank  <= '0;
      other_flag  <= 4'b0000;
      other_count <= 3'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        write_bank[n] <= {7'd0, is_lookup[n]} << loc_in[n][2:0];
      end
      other_flag  <= valid_in & ~is_lookup;
      other_count <= other_sum;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      bank_rank[n] <= 4'b0001 << bank_rank_in[n];
    end
    entry     <= entry_in;
  end

endmodule
