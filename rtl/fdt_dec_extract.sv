// Unpacks the two chosen messages into records and holds them for the half-rate output.
module fdt_dec_extract (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         half_state,
  input  logic         take_first,
  input  logic         take_second,
  input  logic         second_from_next,
  input  logic [11:0]  first_select,
  input  logic [11:0]  second_select,
  input  logic [2:0]   next_select,
  input  logic [127:0] first_slot,
  input  logic [31:0]  first_stamp,
  input  logic [127:0] next_slot,
  input  logic [31:0]  next_stamp,
  input  logic [31:0]  bound,
  output logic [255:0] even_records,   // {record 1, record 0}, loaded on the second core cycle
  output logic [1:0]   even_valid,
  output logic [255:0] odd_records,    // loaded on the first core cycle of a half-rate cycle
  output logic [1:0]   odd_valid,
  output logic [1:0]   sent_valid,
  output logic [5:0]   sent_channel    // {record 1, record 0}
);

  logic [127:0] record0;
  logic [127:0] record1;
  logic         even_clk;
  logic         odd_clk;

  // RECORDS
  // Unselected words are zero. A lane without a message carries the bound of the cycle after
  // its choice in its timestamp field, which the top reads to order the two directions.
  always_comb begin
    record0 = '0;
    record1 = '0;
    for (int w = 0; w < 3; w++) begin
      for (int k = 0; k < 4; k++) begin
        record0[32*w +: 32] |= first_slot[32*k +: 32] & {32{first_select[4*w+k]}};
        record1[32*w +: 32] |= first_slot[32*k +: 32] & {32{second_select[4*w+k]}};
      end
      record1[32*w +: 32] |= next_slot[32*w +: 32] & {32{next_select[w]}};
    end
    if (!take_first) begin
      record0[127:96] = bound;
    end else begin
      record0[127:96] = first_stamp;
    end
    if (!take_second) begin
      record1[127:96] = bound;
    end else if (second_from_next) begin
      record1[127:96] = next_stamp;
    end else begin
      record1[127:96] = first_stamp;
    end
  end

  // HALF-RATE BANKS
  // Records of the first core cycle of a half-rate cycle go to the odd bank and those of the
  // second to the even bank, so that no register read by clk_half changes on a clk_half edge.
  fdt_clk_gate u_even_gate (
    .clk         (clk_core),
    .enable      (~half_state),
    .test_enable (scan_en),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_records <= {record1, record0};
  end

  fdt_clk_gate u_odd_gate (
    .clk         (clk_core),
    .enable      (half_state),
    .test_enable (scan_en),
    .gclk        (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_records <= {record1, record0};
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      even_valid   <= '0;
      odd_valid    <= '0;
      sent_valid   <= '0;
      sent_channel <= '0;
    end else begin
      if (!half_state) begin
        even_valid <= {take_second, take_first};
      end
      if (half_state) begin
        odd_valid <= {take_second, take_first};
      end
      sent_valid   <= {take_second, take_first};
      sent_channel <= {record1[2:0], record0[2:0]};
    end
  end

endmodule
