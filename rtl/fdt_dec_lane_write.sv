// Writes the message slots of a beat to the four lane queues in rotation.
module fdt_dec_lane_write (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic [511:0] slot_data,
  input  logic [31:0]  slot_stamp,
  input  logic [15:0]  slot_code,
  input  logic [11:0]  slot_count,
  input  logic [9:0]   slot_pick_word0,
  input  logic [9:0]   slot_pick_word1,
  input  logic [9:0]   slot_pick_word2,
  input  logic [9:0]   slot_pick_word3,
  input  logic [3:0]   entry_valid,
  input  logic [3:0]   lane_full,
  output logic [3:0]   lane_write,
  output logic [639:0] lane_write_data,   // four lanes of {stamp 32, slot 128}
  output logic [27:0]  lane_write_info,   // four lanes of {count 3, code 4}
  output logic [2:0]   event_slot_drop,
  output logic [4:0]   event_message_drop
);

  localparam int LANES = 4;
  localparam int SLOTS = 4;
  localparam int WORDS = 4;
  localparam int DATA_WIDTH = 160;
  localparam int INFO_WIDTH = 7;

  logic                  local_reset;
  logic [LANES-1:0]      write_lane;       // one-hot lane of the beat's first entry
  logic [LANES-1:0]      select [LANES][WORDS];
  logic [9:0]            pick_word [WORDS];
  logic [SLOTS-1:0]      lane_slot [LANES][WORDS];
  logic [INFO_WIDTH-1:0] slot_info [SLOTS];
  logic [LANES-1:0]      target [LANES];
  logic                  in_order;
  logic [LANES-1:0]      accepted;
  logic [LANES-1:0]      dropped;
  logic [2:0]            written;
  logic [LANES-1:0]      write_lane_next;
  logic [2:0]            slot_drops;
  logic [4:0]            message_drops;
  logic [2:0]            entry_count;

  function automatic logic [3:0] rotate(input logic [3:0] value, input int amount);
    logic [3:0] result;
    case (amount % 4)
      1:       result = {value[2:0], value[3]};
      2:       result = {value[1:0], value[3:2]};
      3:       result = {value[0], value[3:1]};
      default: result = value;
    endcase
    return result;
  endfunction

  // Index of the pick bit for entry j and slot s.
  function automatic int pick_index(input int j, input int s);
    int base;
    case (j)
      1:       base = 4;
      2:       base = 7;
      3:       base = 9;
      default: base = 0;
    endcase
    return base + s - j;
  endfunction

  assign pick_word[0] = slot_pick_word0;
  assign pick_word[1] = slot_pick_word1;
  assign pick_word[2] = slot_pick_word2;
  assign pick_word[3] = slot_pick_word3;

  // Local copy of the core reset, to keep the reset fan-out inside the unit.
  (* keep *)
  always_ff @(posedge clk_core) begin
    local_reset <= core_reset;
  end

  // ACCEPTANCE
  // Entry j of the beat goes to the lane j places after write_lane. Entries are accepted in
  // order, so once one finds its lane full the rest of the beat is dropped and the rotation
  // stays where it was.
  always_comb begin
    in_order = 1'b1;
    for (int j = 0; j < LANES; j++) begin
      target[j]   = rotate(write_lane, j);
      in_order    = in_order & entry_valid[j] & ~|(lane_full & target[j]);
      accepted[j] = in_order;
    end
    dropped = entry_valid & ~accepted;
    written = 3'(accepted[0]) + 3'(accepted[1]) + 3'(accepted[2]) + 3'(accepted[3]);
    write_lane_next = rotate(write_lane, int'(written));
  end

  // SLOT TO LANE MUX
  // The slot of lane q is the one whose entry index is q minus the rotation. Each 32-bit word
  // has its own copies of the rotation and the picks.
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int s = 0; s < SLOTS; s++) begin
          lane_slot[q][w][s] = 1'b0;
          for (int j = 0; j <= s; j++) begin
            lane_slot[q][w][s] |= select[q][w][(q-j+LANES)%LANES] & pick_word[w][pick_index(j, s)];
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_info[s] = {slot_count[3*s +: 3], slot_code[4*s +: 4]};
    end
    for (int q = 0; q < LANES; q++) begin
      lane_write[q] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        lane_write[q] |= accepted[j] & target[j][q];
      end
      lane_write_data[DATA_WIDTH*q+128 +: 32] = slot_stamp;
      lane_write_data[DATA_WIDTH*q +: 128] = '0;
      lane_write_info[INFO_WIDTH*q +: INFO_WIDTH] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int w = 0; w < WORDS; w++) begin
          lane_write_data[DATA_WIDTH*q+32*w +: 32] |= slot_data[128*s+32*w +: 32] & {32{lane_slot[q][w][s]}};
        end
        lane_write_info[INFO_WIDTH*q +: INFO_WIDTH] |= slot_info[s] & {INFO_WIDTH{lane_slot[q][0][s]}};
      end
    end
  end

  // DROP COUNTS
  always_comb begin
    slot_drops    = 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
    message_drops = '0;
    for (int j = 0; j < LANES; j++) begin
      entry_count = '0;
      for (int s = j; s < SLOTS; s++) begin
        entry_count |= slot_count[3*s +: 3] & {3{pick_word[0][pick_index(j, s)]}};
      end
      message_drops = message_drops + (dropped[j] ? 5'(entry_count) : 5'd0);
    end
  end

  // ROTATION STATE
  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      write_lane         <= 4'b0001;
      event_slot_drop    <= '0;
      event_message_drop <= '0;
    end else begin
      write_lane         <= write_lane_next;
      event_slot_drop    <= slot_drops;
      event_message_drop <= message_drops;
    end
  end

  for (genvar q = 0; q < LANES; q++) begin : g_lane
    for (genvar w = 0; w < WORDS; w++) begin : g_copy
      logic [LANES-1:0] select_q;

      (* keep *)
      always_ff @(posedge clk_core) begin
        if (local_reset) begin
          select_q <= 4'b0001;
        end else begin
          select_q <= write_lane_next;
        end
      end

      assign select[q][w] = select_q;
    end
  end

endmodule
