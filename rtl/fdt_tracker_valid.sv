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
  input  logic [3:0]      read_high,
  input  logic [3:0][6:0] read_index,
  output logic [3:0]      read_found,

  // Pairs in T3 close their location
  input  logic [3:0]      clear_valid,
  input  logic [3:0]      clear_high,
  input  logic [3:0][6:0] clear_index
);

  logic [7:0][127:0] entry_open;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    localparam int SLOT = b % 4;
    localparam logic HIGH = b >= 4;

    logic         clear;
    logic         bank_clk;
    logic [127:0] bits_q;

    assign clear = clear_valid[SLOT] & (clear_high[SLOT] == HIGH);

    fdt_clk_gate u_gate (
      .clk         (clk),
      .enable      (reset | write_valid[b] | clear),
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
          end else if (clear && clear_index[SLOT] == 7'(i)) begin
            bits_q[i] <= 1'b0;
          end
        end
      end
    end

    assign entry_open[b]  = bits_q;
    assign write_found[b] = bits_q[write_index[b]];
  end

  for (genvar r = 0; r < 4; r++) begin : gen_read
    assign read_found[r] = read_high[r] ? entry_open[r+4][read_index[r]] : entry_open[r][read_index[r]];
  end

endmodule
