// Valid bits of the tracker entries, one register per location.
module fdt_tracker_valid (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // Requests in T2 look at their location and open it
  input  logic [7:0]      write_valid,
  input  logic [7:0][6:0] write_index,
  output logic [7:0]      write_found,

  // Completions in T2 look at their location
  input  logic [7:0][6:0] read_index,
  output logic [7:0]      read_found,

  // Pairs in T3 close their location
  input  logic [7:0]      clear_valid,
  input  logic [7:0][6:0] clear_index
);

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic         bank_clk;
    logic [127:0] bits_q;

    fdt_clk_gate u_gate (
      .clk         (clk),
      .enable      (reset | write_valid[b] | clear_valid[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    // A request and a pair never meet on one location in a cycle, because of the issue interlock.
    always_ff @(posedge bank_clk) begin
      if (reset) begin
        bits_q <= '0;
      end else begin
        for (int i = 0; i < 128; i++) begin
          if (write_valid[b] && write_index[b] == 7'(i)) begin
            bits_q[i] <= 1'b1;
          end else if (clear_valid[b] && clear_index[b] == 7'(i)) begin
            bits_q[i] <= 1'b0;
          end
        end
      end
    end

    assign write_found[b] = bits_q[write_index[b]];
    assign read_found[b]  = bits_q[read_index[b]];
  end

endmodule
