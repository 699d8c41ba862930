// Writes the entries of a beat to the four lane queues in rotation.
module fdt_dec_lane_write (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic [539:0] entry_data,
  input  logic [31:0]  entry_stamp,
  input  logic [3:0]   entry_present,
  input  logic [3:0]   lane_full,
  output logic [3:0]   lane_write,
  output logic [667:0] lane_write_data,   // four lanes of {stamp 32, count 3, code 4, slot 128}
  output logic [2:0]   event_slot_drop,
  output logic [4:0]   event_message_drop
);

  localparam int LANES = 4;
  localparam int ENTRY_WIDTH = 135;
  localparam int QUEUE_WIDTH = 167;
  localparam int SPLIT = 84;

  logic [LANES-1:0]       write_lane;      // one-hot lane of the next entry
  logic [LANES-1:0]       select_low [LANES];
  logic [LANES-1:0]       select_high [LANES];
  logic [QUEUE_WIDTH-1:0] entry [LANES];
  logic [LANES-1:0]       target [LANES];
  logic                   in_order;
  logic [LANES-1:0]       accepted;
  logic [LANES-1:0]       dropped;
  logic [2:0]             written;
  logic [LANES-1:0]       write_lane_next;
  logic [2:0]             slot_drops;
  logic [4:0]             message_drops;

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

  // ACCEPTANCE
  // Entries are accepted in order, so once one finds its lane full the rest of the beat is dropped
  // and the rotation stays where it was.
  always_comb begin
    in_order = 1'b1;
    for (int j = 0; j < LANES; j++) begin
      entry[j]    = {entry_stamp, entry_data[ENTRY_WIDTH*j +: ENTRY_WIDTH]};
      target[j]   = rotate(write_lane, j);
      in_order    = in_order & entry_present[j] & ~|(lane_full & target[j]);
      accepted[j] = in_order;
    end
    dropped = entry_present & ~accepted;
    written = 3'(accepted[0]) + 3'(accepted[1]) + 3'(accepted[2]) + 3'(accepted[3]);
    write_lane_next = rotate(write_lane, int'(written));
  end

  // LANE MUX
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      lane_write[q] = 1'b0;
      lane_write_data[QUEUE_WIDTH*q +: QUEUE_WIDTH] = '0;
      for (int j = 0; j < LANES; j++) begin
        lane_write[q] |= accepted[j] & target[j][q];
        lane_write_data[QUEUE_WIDTH*q +: SPLIT] |= entry[j][SPLIT-1:0] & {SPLIT{select_low[q][(q-j+LANES)%LANES]}};
        lane_write_data[QUEUE_WIDTH*q+SPLIT +: QUEUE_WIDTH-SPLIT] |= entry[j][QUEUE_WIDTH-1:SPLIT] & {(QUEUE_WIDTH-SPLIT){select_high[q][(q-j+LANES)%LANES]}};
      end
    end
  end

  // DROP COUNTS
  always_comb begin
    slot_drops    = 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
    message_drops = '0;
    for (int j = 0; j < LANES; j++) begin
      message_drops = message_drops + (dropped[j] ? 5'(entry_data[ENTRY_WIDTH*j+132 +: 3]) : 5'd0);
    end
  end

  // ROTATION STATE
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_lane         <= 4'b0001;
      event_slot_drop    <= '0;
      event_message_drop <= '0;
    end else begin
      write_lane         <= write_lane_next;
      event_slot_drop    <= slot_drops;
      event_message_drop <= message_drops;
    end
  end

  // Each lane's data mux has its own copies of the rotation, one for each half of the entry.
  for (genvar q = 0; q < LANES; q++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        select_low[q] <= 4'b0001;
      end else begin
        select_low[q] <= write_lane_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        select_high[q] <= 4'b0001;
      end else begin
        select_high[q] <= write_lane_next;
      end
    end
  end

endmodule
