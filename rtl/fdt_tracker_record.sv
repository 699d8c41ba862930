// Pair records of one cycle, packed oldest first for the record buffer.
module fdt_tracker_record (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Read slots in T2
  input  logic [3:0][9:0]  read_sequence,

  // Read slots in T3
  input  logic [3:0]       pair,
  input  logic [3:0][63:0] record,
  input  logic [3:0][8:0]  time_high,

  output logic [3:0]       in_valid,
  output logic [255:0]     in_record,
  output logic [35:0]      in_time_high
);

  // AGE OF THE READ SLOTS
  // Lookups wait far less than the 128 cycles the wrapping sequence numbers can tell apart.
  logic [3:0][3:0] older;     // [r][q]: slot q holds the older lookup

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int q = 0; q < 4; q++) begin
        older[r][q] <= (q != r) && (signed'(10'(read_sequence[q] - read_sequence[r])) < 0);
      end
    end
  end

  // PACKING
  logic [3:0][1:0]  position;
  logic [2:0]       count;
  logic [3:0]       valid_next;
  logic [3:0][63:0] record_next;
  logic [3:0][8:0]  high_next;

  always_comb begin
    count = 3'd0;
    for (int r = 0; r < 4; r++) begin
      position[r] = 2'd0;
      for (int q = 0; q < 4; q++) begin
        position[r] = position[r] + {1'b0, pair[q] & older[r][q]};
      end
      count = count + {2'b00, pair[r]};
    end
    for (int p = 0; p < 4; p++) begin
      valid_next[p]  = count > 3'(p);
      record_next[p] = '0;
      high_next[p]   = '0;
      for (int r = 0; r < 4; r++) begin
        if (pair[r] && position[r] == 2'(p)) begin
          record_next[p] = record_next[p] | record[r];
          high_next[p]   = high_next[p] | time_high[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 4'b0000;
    end else begin
      in_valid <= valid_next;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_out
    logic        out_clk;
    logic [63:0] record_q;
    logic [8:0]  high_q;

    fdt_clk_gate u_gate (
      .clk         (clk),
      .enable      (valid_next[p]),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
      record_q <= record_next[p];
      high_q   <= high_next[p];
    end

    assign in_record[64*p +: 64]  = record_q;
    assign in_time_high[9*p +: 9] = high_q;
  end

endmodule
