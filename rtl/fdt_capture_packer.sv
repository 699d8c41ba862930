// Record packer: eight records to a 512-bit word, with time records and fill flush.
module fdt_capture_packer (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [1:0]    head_valid,
  input  logic [127:0]  head_record,
  input  logic [8:0]    head_time_high, // of the oldest head record
  input  logic [1:0]    head_mark,
  output logic [1:0]    head_take,
  input  logic          fifo_full,
  output logic          word_valid,     // a word is complete and accepted by the FIFO
  output logic          word_bank,
  output logic [1023:0] bank_data,      // bank b at 512*b, record s of a word at 64*s
  output logic [3:0]    drop_pairs      // pair records of a word dropped on a full FIFO
);

  localparam logic [63:0] FILL_RECORD = 64'h3;
  localparam logic [1:0]  TIME_TYPE = 2'd1;
  localparam int          IDLE_FLUSH = 16;

  logic [2:0] fill;                     // records already in the current word
  logic       bank_sel;                 // bank being filled
  logic [3:0] word_pairs;               // pair records already in the current word
  logic [3:0] idle_count;
  logic       force_time;               // set after a drop and after reset

  // PLACEMENT
  // A time record and its pair record always share a word. When only the last slot is
  // left the word is padded with a fill record instead, so that a word dropped on a full
  // FIFO never takes one of the two without the other.
  logic [63:0] head0;
  logic [63:0] head1;
  logic [63:0] time_record;
  logic        need_time;
  logic        last_slot;
  logic [1:0]  placed;
  logic [63:0] first;
  logic [63:0] second;
  logic        time_placed;

  assign head0       = head_record[63:0];
  assign head1       = head_record[127:64];
  assign time_record = {head_time_high, head0[63:41], 30'd0, TIME_TYPE};
  assign need_time   = head_mark[0] | force_time;
  assign last_slot   = fill == 3'd7;

  always_comb begin
    head_take   = 2'd0;
    placed      = 2'd0;
    first       = head0;
    second      = head1;
    time_placed = 1'b0;
    if (head_valid[0]) begin
      if (need_time & last_slot) begin
        placed = 2'd1;
        first  = FILL_RECORD;
      end else if (need_time) begin
        head_take   = 2'd1;
        placed      = 2'd2;
        first       = time_record;
        second      = head0;
        time_placed = 1'b1;
      end else if (last_slot) begin
        head_take = 2'd1;
        placed    = 2'd1;
      end else if (head_valid[1] & ~head_mark[1]) begin
        head_take = 2'd2;
        placed    = 2'd2;
      end else begin
        head_take = 2'd1;
        placed    = 2'd1;
      end
    end
  end

  // WORD COMPLETION
  logic       flush;
  logic       complete;
  logic [3:0] fill_sum;
  logic [3:0] fill_next_slot;
  logic [3:0] pairs_sum;

  assign fill_sum       = {1'b0, fill} + {2'b00, placed};
  assign fill_next_slot = {1'b0, fill} + 4'd1;
  assign pairs_sum      = word_pairs + {2'b00, head_take};
  assign flush          = (fill != 3'd0) & (placed == 2'd0) & (idle_count == 4'(IDLE_FLUSH - 1));
  assign complete       = fill_sum[3] | flush;
  assign word_valid     = complete & ~fifo_full;
  assign word_bank      = bank_sel;
  assign drop_pairs     = (complete & fifo_full) ? pairs_sum : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill       <= 3'd0;
      bank_sel   <= 1'b0;
      word_pairs <= 4'd0;
      idle_count <= 4'd0;
      force_time <= 1'b1;
    end else begin
      if (complete) begin
        fill       <= 3'd0;
        bank_sel   <= ~bank_sel;
        word_pairs <= 4'd0;
      end else begin
        fill       <= fill_sum[2:0];
        word_pairs <= pairs_sum;
      end

      if (placed != 2'd0) begin
        idle_count <= 4'd0;
      end else if (idle_count != 4'(IDLE_FLUSH - 1)) begin
        idle_count <= idle_count + 4'd1;
      end

      if (complete & fifo_full) begin
        force_time <= 1'b1;
      end else if (time_placed) begin
        force_time <= 1'b0;
      end
    end
  end

  // BANKS
  // Two banks alternate. A finished bank holds its word until the FIFO has written it,
  // and its unused slots are set to fill records when the packer first writes it again.
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar s = 0; s < 8; s++) begin : gen_slot
      logic        first_here;
      logic        second_here;
      logic        clear_here;
      logic        slot_clk;
      logic [63:0] slot;

      assign first_here  = (bank_sel == 1'(b)) & (placed != 2'd0) & (fill == 3'(s));
      assign second_here = (bank_sel == 1'(b)) & (placed == 2'd2) & (fill_next_slot == 4'(s));
      assign clear_here  = (bank_sel == 1'(b)) & (placed != 2'd0) & (fill == 3'd0);

      fdt_clk_gate u_slot_gate (
        .clk         (clk),
        .enable      (first_here | second_here | clear_here),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (first_here) begin
          slot <= first;
        end else if (second_here) begin
          slot <= second;
        end else begin
          slot <= FILL_RECORD;
        end
      end

      assign bank_data[512*b + 64*s +: 64] = slot;
    end
  end

endmodule
