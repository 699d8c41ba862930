// Group stage of the tracker: four lookups of one core cycle, classed, hashed and ranked.
module fdt_tracker_group (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       member_valid,      // lookups of the order stage, in merge order
  input  logic [3:0]       member_up,
  input  logic [3:0][22:0] member_head,       // channel, opcode and tag
  input  logic [3:0][31:0] member_stamp,

  // Registered group, members in merge order
  output logic [3:0][7:0]  write_bank,        // bank of each lookup, one-hot
  output logic [3:0][3:0]  bank_rank,         // lookups to the same bank taken before it, one-hot
  output logic [3:0][61:0] entry              // bank queue entry
);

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
      head     = member_head[n];
      channel  = head[2:0];

      opcode_in[n] = head[6:3];
      memory   = (channel == 3'd3) || (channel == 3'd4);
      upstream = member_up[n];

      is_request[n]    = member_valid[n] & (upstream ? (channel == 3'd0) : (memory || channel == 3'd0));
      is_completion[n] = member_valid[n] & (upstream ? (memory || channel == 3'd1) : (channel == 3'd1));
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

  // RANKS
  // Each lookup counts the group's lookups ahead of it, and those among them that go to its
  // own bank. The bank rank is its place in the bank queue's write.
  logic [3:0][1:0] group_rank_in;
  logic [3:0][1:0] bank_rank_in;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [1:0] ahead;
      logic [1:0] ahead_bank;
      ahead      = 2'd0;
      ahead_bank = 2'd0;
      for (int m = 0; m < n; m++) begin
        ahead      = ahead + {1'b0, is_lookup[m]};
        ahead_bank = ahead_bank + {1'b0, is_lookup[m] & (loc_in[m][2:0] == loc_in[n][2:0])};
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

  // GROUP SEQUENCE
  // Orders the pairs of one cycle by age in the trigger. Lookups wait far less than the
  // 128 cycles that the wrapping count can tell apart.
  logic [7:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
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
        detail = {3'b000, member_up[n], cycle_count, group_rank_in[n]};
      end else begin
        detail = {index_in[n], opcode_in[n]};
      end
      entry_in[n] = {detail, member_stamp[n], tag_n[15:10], cls_in[n], loc_in[n][9:3], is_completion[n]};
    end
  end

  // GROUP REGISTER
  // Bank and rank leave one-hot, since every bank queue decodes them on its write path.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        write_bank[n] <= {7'd0, is_lookup[n]} << loc_in[n][2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      bank_rank[n] <= 4'b0001 << bank_rank_in[n];
    end
    entry     <= entry_in;
  end

endmodule
