// Chooses the two oldest queued messages each cycle and pops the lane heads they empty.
module fdt_dec_compact (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [667:0] head_data,     // four lanes of {stamp 32, count 3, code 4, slot 128}
  input  logic [3:0]   head_valid,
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
  output logic [31:0]  next_stamp
);

  localparam int LANES = 4;
  localparam int QUEUE_WIDTH = 167;
  localparam int DATA_SPLIT = 80;

  logic [LANES-1:0]       oldest;           // one-hot lane of the oldest head
  logic [LANES-1:0]       oldest_first_low;
  logic [LANES-1:0]       oldest_first_high;
  logic [LANES-1:0]       oldest_next_low;
  logic [LANES-1:0]       oldest_next_high;
  logic [1:0]             sent;             // messages of the oldest head already sent
  logic [QUEUE_WIDTH-1:0] head [LANES];
  logic [LANES-1:0]       second_lane;
  logic                   first_valid;
  logic                   next_valid;
  logic [3:0]             first_code;
  logic [2:0]             first_count;
  logic [3:0]             next_code;
  logic [2:0]             next_count;
  logic [2:0]             remaining;
  logic                   two_from_first;
  logic                   first_done;
  logic                   from_next;
  logic                   next_done;
  logic [LANES-1:0]       oldest_next;
  logic [1:0]             sent_next;
  logic [3:0]             first_place;
  logic [3:0]             second_place;
  logic [1:0]             next_size;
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

  // HEADS OF THE TWO OLDEST SLOTS
  assign second_lane = {oldest[LANES-2:0], oldest[LANES-1]};

  always_comb begin
    first_valid = |(head_valid & oldest);
    next_valid  = |(head_valid & second_lane);
    first_code  = '0;
    first_count = '0;
    next_code   = '0;
    next_count  = '0;
    first_entry = '0;
    next_entry  = '0;
    for (int q = 0; q < LANES; q++) begin
      head[q] = head_data[QUEUE_WIDTH*q +: QUEUE_WIDTH];
      first_code  |= head[q][131:128] & {4{oldest[q]}};
      first_count |= head[q][134:132] & {3{oldest[q]}};
      next_code   |= head[q][131:128] & {4{second_lane[q]}};
      next_count  |= head[q][134:132] & {3{second_lane[q]}};
      first_entry[DATA_SPLIT-1:0]   |= head[q][DATA_SPLIT-1:0] & {DATA_SPLIT{oldest_first_low[q]}};
      first_entry[159:DATA_SPLIT]   |= {head[q][166:135], head[q][127:DATA_SPLIT]} & {(160-DATA_SPLIT){oldest_first_high[q]}};
      next_entry[DATA_SPLIT-1:0]    |= head[q][DATA_SPLIT-1:0] & {DATA_SPLIT{oldest_next_low[(q+LANES-1)%LANES]}};
      next_entry[159:DATA_SPLIT]    |= {head[q][166:135], head[q][127:DATA_SPLIT]} & {(160-DATA_SPLIT){oldest_next_high[(q+LANES-1)%LANES]}};
    end
  end

  // CHOICE
  // At most one message comes from the second head, because the oldest has at least one left.
  always_comb begin
    remaining      = first_count - {1'b0, sent};
    two_from_first = first_valid & (remaining >= 3'd2);
    first_done     = first_valid & (remaining <= 3'd2);
    from_next      = first_valid & (remaining == 3'd1) & next_valid;
    next_done      = from_next & (next_count == 3'd1);
    for (int q = 0; q < LANES; q++) begin
      pop[q] = (first_done & oldest[q]) | (next_done & second_lane[q]);
    end
    if (next_done) begin
      oldest_next = {oldest[LANES-3:0], oldest[LANES-1:LANES-2]};
    end else if (first_done) begin
      oldest_next = second_lane;
    end else begin
      oldest_next = oldest;
    end
    if (first_done) begin
      sent_next = (from_next & ~next_done) ? 2'd1 : 2'd0;
    end else if (first_valid) begin
      sent_next = sent + 2'd2;
    end else begin
      sent_next = sent;
    end
  end

  // WORD SELECTS
  always_comb begin
    first_place        = place(first_code, sent);
    second_place       = place(first_code, sent + 2'd1);
    next_size          = first_size(next_code);
    first_select_next  = first_valid ? word_select(first_place) : 12'd0;
    second_select_next = two_from_first ? word_select(second_place) : 12'd0;
    for (int w = 0; w < 3; w++) begin
      next_select_next[w] = from_next & (w < int'(next_size));
    end
  end

  // STATE
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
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
    if (core_reset) begin
      oldest_first_low <= 4'b0001;
    end else begin
      oldest_first_low <= oldest_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      oldest_first_high <= 4'b0001;
    end else begin
      oldest_first_high <= oldest_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      oldest_next_low <= 4'b0001;
    end else begin
      oldest_next_low <= oldest_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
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
