// Age order of the pairs that the banks make in one cycle, for the trigger's event count.
module fdt_tracker_age (
  input  logic            clk,
  input  logic            reset,

  // Completions in T2, by bank
  input  logic [7:0][10:0] read_sequence,

  // Pairs in T3, by bank
  input  logic [7:0]      pair,
  output logic [7:0][7:0] older,          // [r][q]: bank q holds the older completion
  output logic [7:0][2:0] position,       // pairs of this cycle that are older
  output logic [3:0]      pair_count      // pairs made in the last cycle
);

  // A held completion pairs within the 256 core cycles that the wrapping sequence numbers
  // can tell apart.
  logic [7:0][7:0] older_next;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      logic [7:0] row;
      for (int q = 0; q < 8; q++) begin
        row[q] = (q != r) && (signed'(11'(read_sequence[q] - read_sequence[r])) < 0);
      end
      older_next[r] = row;
    end
  end

  always_ff @(posedge clk) begin
    older <= older_next;
  end

  logic [3:0] count;

  always_comb begin
    count = 4'd0;
    for (int r = 0; r < 8; r++) begin
      logic [7:0] row;
      logic [2:0] sum;
      row = older[r];
      sum = 3'd0;
      for (int q = 0; q < 8; q++) begin
        sum = sum + {2'b00, pair[q] & row[q]};
      end
      position[r] = sum;
      count       = count + {3'b000, pair[r]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_count <= 4'd0;
    end else begin
      pair_count <= count;
    end
  end

endmodule
