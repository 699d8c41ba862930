// Writes the entries of a beat to the four lane queues in rotation.
module fdt_dec_lane_write (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic [539:0] entry_data,        // four entries of {count 3, code 4, slot 128}
  input  logic [31:0]  entry_stamp,
  input  logic [3:0]   entry_present,
  input  logic [3:0]   lane_full,
  output logic [3:0]   lane_write,
  output logic [639:0] lane_write_data,   // four lanes of {stamp 32, slot 128}
  output logic [27:0]  lane_write_info,   // four lanes of {count 3, code 4}
  output logic [2:0]   event_slot_drop,
  output logic [4:0]   event_message_drop
);

  localparam int LANES = 4;
  localparam int ENTRY_WIDTH = 135;
  localparam int DATA_WIDTH = 160;
  localparam int INFO_WIDTH = 7;
  localparam int GROUPS = 4;
  localparam int GROUP_WIDTH = DATA_WIDTH / GROUPS;

  logic                   local_reset;
  logic [LANES-1:0]       write_lane;      // one-hot lane of the next entry
  logic [LANES-1:0]       select [LANES][GROUPS];
  logic [DATA_WIDTH-1:0]  data [LANES];
  logic [INFO_WIDTH-1:0]  info [LANES];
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

  // Local copy of the core reset, to keep the reset fan-out inside the unit.
  (* keep *)
  always_ff @(posedge clk_core) begin
    local_reset <= core_reset;
  end

  // ACCEPTANCE
  // Entries are accepted in order, so once one finds its lane full the rest of the beat is dropped
  // and the rotation stays where it was.
  always_comb begin
    in_order = 1'b1;
    for (int j = 0; j < LANES; j++) begin
      data[j]     = {entry_stamp, entry_data[ENTRY_WIDTH*j +: 128]};
      info[j]     = entry_data[ENTRY_WIDTH*j+128 +: INFO_WIDTH];
      target[j]   = rotate(write_lane, j);
      in_order    = in_order & entry_present[j] & ~|(lane_full & target[j]);
      accepted[j] = in_order;
    end
    dropped = entry_present & ~accepted;
    written = 3'(accepted[0]) + 3'(accepted[1]) + 3'(accepted[2]) + 3'(accepted[3]);
    write_lane_next = rotate(write_lane, int'(written));
  end

  // LANE MUX
  // Lane q takes entry j when the rotation started j lanes before it.
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      lane_write[q] = 1'b0;
      lane_write_data[DATA_WIDTH*q +: DATA_WIDTH] = '0;
      lane_write_info[INFO_WIDTH*q +: INFO_WIDTH] = '0;
      for (int j = 0; j < LANES; j++) begin
        lane_write[q] |= accepted[j] & target[j][q];
        for (int g = 0; g < GROUPS; g++) begin
          lane_write_data[DATA_WIDTH*q+GROUP_WIDTH*g +: GROUP_WIDTH] |= data[j][GROUP_WIDTH*g +: GROUP_WIDTH] & {GROUP_WIDTH{select[q][g][(q-j+LANES)%LANES]}};
        end
        lane_write_info[INFO_WIDTH*q +: INFO_WIDTH] |= info[j] & {INFO_WIDTH{select[q][0][(q-j+LANES)%LANES]}};
      end
    end
  end

  // DROP COUNTS
  always_comb begin
    slot_drops    = 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
    message_drops = '0;
    for (int j = 0; j < LANES; j++) begin
      message_drops = message_drops + (dropped[j] ? 5'(info[j][6:4]) : 5'd0);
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

  // Each lane's data mux has its own copies of the rotation, one for every 40 bits.
  for (genvar q = 0; q < LANES; q++) begin : g_lane
    for (genvar g = 0; g < GROUPS; g++) begin : g_copy
      logic [LANES-1:0] select_q;

      (* keep *)
      always_ff @(posedge clk_core) begin
        if (local_reset) begin
          select_q <= 4'b0001;
        end else begin
          select_q <= write_lane_next;
        end
      end

      assign select[q][g] = select_q;
    end
  end

endmodule
