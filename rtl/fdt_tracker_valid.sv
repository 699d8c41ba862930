// Valid bits of one tracker bank, one register per location.
module fdt_tracker_valid (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // Lookups in T1 read their location's bit ahead of T2
  input  logic [6:0] write_early,
  input  logic [6:0] read_early,

  // Requests in T2 look at their location and open it
  input  logic       write_valid,
  input  logic [6:0] write_index,
  output logic       write_found,

  // Completions in T2 look at their location
  input  logic [6:0] read_index,
  output logic       read_found,

  // The request about to issue looks at its location
  input  logic [6:0] issue_index,
  output logic       issue_found,

  // Pairs in T3 close their location
  input  logic       clear_valid,
  input  logic [6:0] clear_index
);

  logic         bits_clk;
  logic [127:0] bits_q;

  fdt_clk_gate u_gate (
    .clk         (clk),
    .enable      (reset | write_valid | clear_valid),
    .test_enable (scan_en),
    .gclk        (bits_clk)
  );

  // A request that opens a location in the cycle in which a pair closes it wins, since the
  // request reached the bank after the completion.
  always_ff @(posedge bits_clk) begin
    if (reset) begin
      bits_q <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (write_valid && write_index == 7'(i)) begin
          bits_q[i] <= 1'b1;
        end else if (clear_valid && clear_index == 7'(i)) begin
          bits_q[i] <= 1'b0;
        end
      end
    end
  end

  // T1 READ
  // The bits are read a cycle early, with this cycle's opening and closing applied as the
  // bits themselves take them, so that T2 sees no 128-to-1 select.
  logic write_bit;
  logic read_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bit <= 1'b0;
      read_bit  <= 1'b0;
    end else begin
      write_bit <= (write_valid && write_index == write_early) |
                   (bits_q[write_early] & ~(clear_valid && clear_index == write_early));
      read_bit  <= (write_valid && write_index == read_early) |
                   (bits_q[read_early] & ~(clear_valid && clear_index == read_early));
    end
  end

  // BYPASS
  // A lookup issued in the cycle after a completion to its location reads the valid bit in
  // the cycle in which that pair closes it, so the closing pair is applied to the read.
  assign write_found = write_bit & ~(clear_valid && clear_index == write_index);
  assign read_found  = read_bit & ~(clear_valid && clear_index == read_index);

  // A request in T2 opens its location at the end of the cycle, so it counts already.
  assign issue_found = (bits_q[issue_index] & ~(clear_valid && clear_index == issue_index)) |
                       (write_valid && write_index == issue_index);

endmodule
