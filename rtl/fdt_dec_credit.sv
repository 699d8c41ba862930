// Credit balance per channel: credits returned in headers minus messages sent.
module fdt_dec_credit (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        credit_valid,
  input  logic [39:0] credit_return,   // 8 bits per channel 0 to 4
  input  logic [1:0]  sent_valid,
  input  logic [5:0]  sent_channel,
  output logic [79:0] balance          // 16 bits per channel 0 to 4
);

  localparam int CHANNELS = 5;

  logic               local_reset;
  logic signed [8:0]  delta [CHANNELS];
  logic signed [8:0]  delta_next [CHANNELS];
  logic [CHANNELS-1:0] changed;
  logic [CHANNELS-1:0] balance_clk;

  // Local copy of the core reset, to keep the reset fan-out inside the unit.
  (* keep *)
  always_ff @(posedge clk_core) begin
    local_reset <= core_reset;
  end

  // CHANGE PER CYCLE
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      delta_next[c] = credit_valid ? {1'b0, credit_return[8*c +: 8]} : 9'sd0;
      if (sent_valid[0] && sent_channel[2:0] == 3'(c)) begin
        delta_next[c] = delta_next[c] - 9'sd1;
      end
      if (sent_valid[1] && sent_channel[5:3] == 3'(c)) begin
        delta_next[c] = delta_next[c] - 9'sd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (local_reset) begin
        delta[c]   <= '0;
        changed[c] <= 1'b0;
      end else begin
        delta[c]   <= delta_next[c];
        changed[c] <= (delta_next[c] != 9'sd0);
      end
    end
  end

  // BALANCES
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    fdt_clk_gate u_balance_gate (
      .clk         (clk_core),
      .enable      (changed[c] | local_reset),
      .test_enable (scan_en),
      .gclk        (balance_clk[c])
    );

    logic [15:0] balance_q;

    always_ff @(posedge balance_clk[c]) begin
      if (local_reset) begin
        balance_q <= '0;
      end else begin
        balance_q <= balance_q + {{7{delta[c][8]}}, delta[c]};
      end
    end

    assign balance[16*c +: 16] = balance_q;
  end

endmodule
