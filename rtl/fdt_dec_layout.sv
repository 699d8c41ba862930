// Packing of the slots that carry messages into queue entries, in slot order.
module fdt_dec_layout (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [511:0] slot_data,
  input  logic [31:0]  slot_stamp,
  input  logic [15:0]  slot_code,
  input  logic [11:0]  slot_count,
  input  logic [9:0]   slot_pick_word0,
  input  logic [9:0]   slot_pick_word1,
  input  logic [9:0]   slot_pick_word2,
  input  logic [9:0]   slot_pick_word3,
  input  logic [3:0]   entry_valid,
  output logic [539:0] entry_data,     // four entries of {count 3, code 4, slot 128}
  output logic [31:0]  entry_stamp,
  output logic [3:0]   entry_present
);

  localparam int SLOTS = 4;
  localparam int WORDS = 4;
  localparam int ENTRY_WIDTH = 135;

  logic [9:0]             pick_word [WORDS];
  logic [ENTRY_WIDTH-1:0] packed_entry [SLOTS];
  logic [SLOTS-1:0]       entry_clk;
  logic                   stamp_clk;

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

  // SLOT TO ENTRY MUX
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      packed_entry[j] = '0;
      for (int s = j; s < SLOTS; s++) begin
        for (int w = 0; w < WORDS; w++) begin
          packed_entry[j][32*w +: 32] |= slot_data[128*s + 32*w +: 32] & {32{pick_word[w][pick_index(j, s)]}};
        end
        packed_entry[j][131:128] |= slot_code[4*s +: 4] & {4{pick_word[3][pick_index(j, s)]}};
        packed_entry[j][134:132] |= slot_count[3*s +: 3] & {3{pick_word[3][pick_index(j, s)]}};
      end
    end
  end

  // ENTRY REGISTERS
  for (genvar j = 0; j < SLOTS; j++) begin : g_entry
    fdt_clk_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (entry_valid[j]),
      .test_enable (scan_en),
      .gclk        (entry_clk[j])
    );

    logic [ENTRY_WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[j]) begin
      entry_q <= packed_entry[j];
    end

    assign entry_data[ENTRY_WIDTH*j +: ENTRY_WIDTH] = entry_q;
  end

  fdt_clk_gate u_stamp_gate (
    .clk         (clk_core),
    .enable      (entry_valid[0]),
    .test_enable (scan_en),
    .gclk        (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    entry_stamp <= slot_stamp;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entry_present <= '0;
    end else begin
      entry_present <= entry_valid;
    end
  end

endmodule
