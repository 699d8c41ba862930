// Header decode: message count and queue order of each slot of a beat.
module fdt_dec_header (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [15:0]  beat_code,
  input  logic [511:0] beat_data,
  input  logic [31:0]  beat_stamp,
  output logic [511:0] slot_data,
  output logic [31:0]  slot_stamp,
  output logic [15:0]  slot_code,      // four 4-bit codes
  output logic [11:0]  slot_count,     // four 3-bit message counts
  output logic [9:0]   slot_pick_word0,
  output logic [9:0]   slot_pick_word1,
  output logic [9:0]   slot_pick_word2,
  output logic [9:0]   slot_pick_word3,
  output logic [3:0]   entry_valid,
  output logic         credit_valid,
  output logic [2:0]   event_reserved
);

  localparam int SLOTS = 4;
  localparam int SLOT_WIDTH = 128;

  logic [3:0]       code [SLOTS];
  logic [2:0]       count [SLOTS];
  logic [SLOTS-1:0] carries;
  logic [SLOTS-1:0] reserved;
  logic [1:0]       rank [SLOTS];
  logic [2:0]       carried;
  logic [9:0]       pick;
  logic [3:0]       slot_load;
  logic [3:0]       slot_clk;
  logic             stamp_clk;

  // MESSAGE COUNTS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      code[s] = beat_valid ? beat_code[4*s +: 4] : 4'd0;
      case (code[s])
        4'd1:    count[s] = 3'd4;
        4'd2:    count[s] = 3'd2;
        4'd3:    count[s] = 3'd3;
        4'd4:    count[s] = 3'd3;
        4'd5:    count[s] = 3'd1;
        4'd6:    count[s] = 3'd2;
        4'd7:    count[s] = 3'd2;
        4'd8:    count[s] = 3'd3;
        4'd9:    count[s] = 3'd2;
        4'd10:   count[s] = 3'd1;
        4'd11:   count[s] = 3'd1;
        4'd12:   count[s] = 3'd2;
        default: count[s] = 3'd0;
      endcase
      carries[s]  = (count[s] != 3'd0);
      reserved[s] = (code[s] >= 4'd13);
    end
  end

  // QUEUE ORDER
  // Entry j of the beat is the j-th slot that carries messages, in slot order.
  always_comb begin
    rank[0] = 2'd0;
    for (int s = 1; s < SLOTS; s++) begin
      rank[s] = rank[s-1] + {1'b0, carries[s-1]};
    end
    carried = {1'b0, rank[SLOTS-1]} + {2'b00, carries[SLOTS-1]};
  end

  // Pick bits, entry j then slot s (s >= j): 0:0 0:1 0:2 0:3 1:1 1:2 1:3 2:2 2:3 3:3.
  always_comb begin
    pick[0] = carries[0];
    pick[1] = carries[1] & (rank[1] == 2'd0);
    pick[2] = carries[2] & (rank[2] == 2'd0);
    pick[3] = carries[3] & (rank[3] == 2'd0);
    pick[4] = carries[1] & (rank[1] == 2'd1);
    pick[5] = carries[2] & (rank[2] == 2'd1);
    pick[6] = carries[3] & (rank[3] == 2'd1);
    pick[7] = carries[2] & (rank[2] == 2'd2);
    pick[8] = carries[3] & (rank[3] == 2'd2);
    pick[9] = carries[3] & (rank[3] == 2'd3);
  end

  // SLOT REGISTERS
  // Slot 0 of a first beat is also loaded for its credit fields.
  assign slot_load[0] = carries[0] | (beat_valid & beat_first);
  assign slot_load[1] = carries[1];
  assign slot_load[2] = carries[2];
  assign slot_load[3] = carries[3];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SLOT_WIDTH-1:0] data_q;

    fdt_clk_gate u_slot_gate (
      .clk         (clk_core),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gclk        (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      data_q <= beat_data[SLOT_WIDTH*s +: SLOT_WIDTH];
    end

    assign slot_data[SLOT_WIDTH*s +: SLOT_WIDTH] = data_q;
  end

  fdt_clk_gate u_stamp_gate (
    .clk         (clk_core),
    .enable      (|carries),
    .test_enable (scan_en),
    .gclk        (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    slot_stamp <= beat_stamp;
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_code[4*s +: 4]  <= code[s];
      slot_count[3*s +: 3] <= count[s];
    end
  end

  // The pick bits drive the slot muxes of the next stage, so each 32-bit word of the
  // entries has its own copy. The copies are kept apart in synthesis.
  (* keep *)
  always_ff @(posedge clk_core) begin
    slot_pick_word0 <= pick;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    slot_pick_word1 <= pick;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    slot_pick_word2 <= pick;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    slot_pick_word3 <= pick;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entry_valid    <= '0;
      credit_valid   <= 1'b0;
      event_reserved <= '0;
    end else begin
      entry_valid[0] <= (carried > 3'd0);
      entry_valid[1] <= (carried > 3'd1);
      entry_valid[2] <= (carried > 3'd2);
      entry_valid[3] <= (carried > 3'd3);
      credit_valid   <= beat_valid & beat_first;
      event_reserved <= 3'(reserved[0]) + 3'(reserved[1]) + 3'(reserved[2]) + 3'(reserved[3]);
    end
  end

endmodule
