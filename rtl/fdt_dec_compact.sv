// Chooses the two oldest queued messages each cycle and pops the lane heads they empty.
module fdt_dec_compact (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [639:0] head_data,     // four lanes of {stamp 32, slot 128}
  input  logic [27:0]  head_info,     // four lanes of {count 3, code 4}
  input  logic [3:0]   head_valid,
  input  logic         slot_valid,    // the header stage holds message slots
  input  logic [31:0]  slot_stamp,
  input  logic [31:0]  ingress_bound,
  output logic [3:0]   pop,
  output logic         take_first,
  output logic         take_second,
  output logic         second_from_next,
  output logic [11:0]  first_select,  // word w of the record from slot word k at bit 4w+k
  output logic [11:0]  second_select,
  output logic [2:0]   next_select,   // word w of the record from word w of the next slot
  output logic [127:0] first_slot,
  output logic [31:0]  first_stamp,
  output logic [127:0] next_slot,
  output logic [31:0]  next_stamp,
  output logic [31:0]  bound          // no message chosen from the next cycle on is older
);

  localparam int LANES = 4;
  localparam int DATA_WIDTH = 160;
  localparam int INFO_WIDTH = 7;
  localparam int SPLIT = 80;

  logic                   local_reset;
  logic [LANES-1:0]       oldest;           // one-hot lane of the oldest head
  logic [LANES-1:0]       oldest_first_low;
  logic [LANES-1:0]       oldest_first_high;
  logic [LANES-1:0]       oldest_next_low;
  logic [LANES-1:0]       oldest_next_high;
  logic [1:0]             sent;             // messages of the oldest head already sent
  logic [DATA_WIDTH-1:0]  head [LANES];
  logic [INFO_WIDTH-1:0]  info [LANES];
  logic [2:0]             remaining [LANES];
  logic [LANES-1:0]       case_two;
  logic [LANES-1:0]       case_done;
  logic [LANES-1:0]       case_from_next;
  logic [LANES-1:0]       case_next_done;
  logic [1:0]             case_sent [LANES];
  logic [11:0]            case_first_select [LANES];
  logic [11:0]            case_second_select [LANES];
  logic [2:0]             case_next_select [LANES];
  logic                   first_valid;
  logic                   two_from_first;
  logic                   from_next;
  logic [LANES-1:0]       oldest_next;
  logic [1:0]             sent_next;
  logic [11:0]            first_select_next;
  logic [11:0]            second_select_next;
  logic [2:0]             next_select_next;
  logic [159:0]           first_entry;
  logic [159:0]           next_entry;
  logic                   first_clk;
  logic                   next_clk;

  // Offset and size in 32-bit words of message index of a slot layout, as {offset, size}.
  function automatic logic [3:0] place(input logic [3:0] code, input logic [1:0] index);
    logic [3:0] result;
    result = 4'b0000;
    case (code)
      4'd1: result = {index, 2'd1};
      4'd2: result = (index == 2'd1) ? {2'd2, 2'd2} : {2'd0, 2'd2};
      4'd3: begin
        case (index)
          2'd1:    result = {2'd2, 2'd1};
          2'd2:    result = {2'd3, 2'd1};
          default: result = {2'd0, 2'd2};
        endcase
      end
      4'd4: begin
        case (index)
          2'd1:    result = {2'd1, 2'd1};
          2'd2:    result = {2'd2, 2'd2};
          default: result = {2'd0, 2'd1};
        endcase
      end
      4'd5: result = {2'd0, 2'd3};
      4'd6: result = (index == 2'd1) ? {2'd3, 2'd1} : {2'd0, 2'd3};
      4'd7: result = (index == 2'd1) ? {2'd1, 2'd3} : {2'd0, 2'd1};
      4'd8: result = {index, 2'd1};
      4'd9: result = {index, 2'd1};
      4'd10: result = {2'd0, 2'd1};
      4'd11: result = {2'd0, 2'd2};
      4'd12: result = (index == 2'd1) ? {2'd2, 2'd1} : {2'd0, 2'd2};
      default: result = 4'b0000;
    endcase
    return result;
  endfunction

  // Size in 32-bit words of the first message of a slot layout.
  function automatic logic [1:0] first_size(input logic [3:0] code);
    logic [1:0] result;
    case (code)
      4'd2, 4'd3, 4'd11, 4'd12: result = 2'd2;
      4'd5, 4'd6:               result = 2'd3;
      4'd13, 4'd14, 4'd15:      result = 2'd0;
      default:                  result = (code == 4'd0) ? 2'd0 : 2'd1;
    endcase
    return result;
  endfunction

  // One-hot word selects of a message at {offset, size}.
  function automatic logic [11:0] word_select(input logic [3:0] message_place);
    logic [11:0] result;
    result = '0;
    for (int w = 0; w < 3; w++) begin
      for (int k = 0; k < 4; k++) begin
        result[4*w+k] = (w < int'(message_place[1:0])) && (k == int'(message_place[3:2]) + w);
      end
    end
    return result;
  endfunction

  // Local copy of the core reset, to keep the reset fan-out inside the unit.
  (* keep *)
  always_ff @(posedge clk_core) begin
    local_reset <= core_reset;
  end

  // HEADS OF THE TWO OLDEST SLOTS
  always_comb begin
    first_entry = '0;
    next_entry  = '0;
    for (int q = 0; q < LANES; q++) begin
      head[q] = head_data[DATA_WIDTH*q +: DATA_WIDTH];
      info[q] = head_info[INFO_WIDTH*q +: INFO_WIDTH];
      first_entry[SPLIT-1:0]          |= head[q][SPLIT-1:0] & {SPLIT{oldest_first_low[q]}};
      first_entry[DATA_WIDTH-1:SPLIT] |= head[q][DATA_WIDTH-1:SPLIT] & {(DATA_WIDTH-SPLIT){oldest_first_high[q]}};
      next_entry[SPLIT-1:0]           |= head[q][SPLIT-1:0] & {SPLIT{oldest_next_low[(q+LANES-1)%LANES]}};
      next_entry[DATA_WIDTH-1:SPLIT]  |= head[q][DATA_WIDTH-1:SPLIT] & {(DATA_WIDTH-SPLIT){oldest_next_high[(q+LANES-1)%LANES]}};
    end
  end

  // BOUND
  // Stages hold messages in flit order, so the oldest message not yet chosen is in the first
  // occupied stage from the output side: the oldest lane head, the header stage, ingress.
  always_comb begin
    if (first_valid) begin
      bound = first_entry[159:128];
    end else if (slot_valid) begin
      bound = slot_stamp;
    end else begin
      bound = ingress_bound;
    end
  end

  // CHOICE
  // Each lane is evaluated as if it held the oldest head, and the outcome of the oldest lane
  // is selected last, which keeps the pointer out of the depth of the decision. At most one
  // message comes from the second head, because the oldest has at least one left.
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      remaining[q]      = info[q][6:4] - {1'b0, sent};
      case_two[q]       = head_valid[q] & (remaining[q] >= 3'd2);
      case_done[q]      = head_valid[q] & (remaining[q] <= 3'd2);
      case_from_next[q] = head_valid[q] & (remaining[q] == 3'd1) & head_valid[(q+1)%LANES];
      case_next_done[q] = case_from_next[q] & (info[(q+1)%LANES][6:4] == 3'd1);
      if (case_done[q]) begin
        case_sent[q] = (case_from_next[q] & ~case_next_done[q]) ? 2'd1 : 2'd0;
      end else if (head_valid[q]) begin
        case_sent[q] = sent + 2'd2;
      end else begin
        case_sent[q] = sent;
      end
      case_first_select[q]  = head_valid[q] ? word_select(place(info[q][3:0], sent)) : 12'd0;
      case_second_select[q] = case_two[q] ? word_select(place(info[q][3:0], sent + 2'd1)) : 12'd0;
      for (int w = 0; w < 3; w++) begin
        case_next_select[q][w] = case_from_next[q] & (w < int'(first_size(info[(q+1)%LANES][3:0])));
      end
    end

    first_valid        = |(head_valid & oldest);
    two_from_first     = |(case_two & oldest);
    from_next          = |(case_from_next & oldest);
    sent_next          = '0;
    first_select_next  = '0;
    second_select_next = '0;
    next_select_next   = '0;
    for (int q = 0; q < LANES; q++) begin
      sent_next          |= case_sent[q] & {2{oldest[q]}};
      first_select_next  |= case_first_select[q] & {12{oldest[q]}};
      second_select_next |= case_second_select[q] & {12{oldest[q]}};
      next_select_next   |= case_next_select[q] & {3{oldest[q]}};
    end

    for (int q = 0; q < LANES; q++) begin
      pop[q] = (oldest[q] & case_done[q]) | (oldest[(q+LANES-1)%LANES] & case_next_done[(q+LANES-1)%LANES]);
      oldest_next[q] = (oldest[q] & ~case_done[q])
                     | (oldest[(q+LANES-1)%LANES] & case_done[(q+LANES-1)%LANES] & ~case_next_done[(q+LANES-1)%LANES])
                     | (oldest[(q+LANES-2)%LANES] & case_next_done[(q+LANES-2)%LANES]);
    end
  end

  // STATE
  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      oldest           <= 4'b0001;
      sent             <= 2'd0;
      take_first       <= 1'b0;
      take_second      <= 1'b0;
      second_from_next <= 1'b0;
      first_select     <= '0;
      second_select    <= '0;
      next_select      <= '0;
    end else begin
      oldest           <= oldest_next;
      sent             <= sent_next;
      take_first       <= first_valid;
      take_second      <= two_from_first | from_next;
      second_from_next <= from_next;
      first_select     <= first_select_next;
      second_select    <= second_select_next;
      next_select      <= next_select_next;
    end
  end

  // The head muxes take their selects from copies of the oldest lane, one for each half.
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      oldest_first_low <= 4'b0001;
    end else begin
      oldest_first_low <= oldest_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      oldest_first_high <= 4'b0001;
    end else begin
      oldest_first_high <= oldest_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      oldest_next_low <= 4'b0001;
    end else begin
      oldest_next_low <= oldest_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      oldest_next_high <= 4'b0001;
    end else begin
      oldest_next_high <= oldest_next;
    end
  end

  // CAPTURED SLOTS
  fdt_clk_gate u_first_gate (
    .clk         (clk_core),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_slot  <= first_entry[127:0];
    first_stamp <= first_entry[159:128];
  end

  fdt_clk_gate u_next_gate (
    .clk         (clk_core),
    .enable      (from_next),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_slot  <= next_entry[127:0];
    next_stamp <= next_entry[159:128];
  end

endmodule
