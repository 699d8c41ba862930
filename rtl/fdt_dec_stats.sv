// Statistics counters of the partition and their read mux.
module fdt_dec_stats (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        event_flit,
  input  logic        event_beat,
  input  logic [1:0]  sent_valid,
  input  logic [2:0]  event_slot_drop,
  input  logic [4:0]  event_message_drop,
  input  logic [2:0]  event_reserved,
  input  logic        event_framing,
  input  logic        event_other,
  input  logic [79:0] balance,
  input  logic [3:0]  cfg_stat_sel,
  output logic [31:0] stat_data
);

  localparam int COUNTERS = 8;

  logic                local_reset;
  logic [4:0]          amount [COUNTERS];
  logic [COUNTERS-1:0] counted;
  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_clk;
  logic [3:0]          select;

  // Local copy of the core reset, to keep the reset fan-out inside the unit.
  (* keep *)
  always_ff @(posedge clk_core) begin
    local_reset <= core_reset;
  end

  // EVENTS PER CYCLE
  // The events are registered once more here, so that the counter adders start at a local flop.
  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      for (int n = 0; n < COUNTERS; n++) begin
        amount[n] <= '0;
      end
    end else begin
      amount[0] <= 5'(event_flit);
      amount[1] <= 5'(event_beat);
      amount[2] <= 5'(sent_valid[0]) + 5'(sent_valid[1]);
      amount[3] <= 5'(event_slot_drop);
      amount[4] <= event_message_drop;
      amount[5] <= 5'(event_reserved);
      amount[6] <= 5'(event_framing);
      amount[7] <= 5'(event_other);
    end
  end

  // COUNTERS
  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      counted[n] = (amount[n] != 5'd0);
    end
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    fdt_clk_gate u_counter_gate (
      .clk         (clk_core),
      .enable      (counted[n] | local_reset),
      .test_enable (scan_en),
      .gclk        (counter_clk[n])
    );

    logic [31:0] count_q;

    always_ff @(posedge counter_clk[n]) begin
      if (local_reset) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(amount[n]);
      end
    end

    assign counter[n] = count_q;
  end

  // READ MUX
  always_ff @(posedge clk_core) begin
    select <= cfg_stat_sel;
  end

  always_ff @(posedge clk_core) begin
    case (select)
      4'd0:    stat_data <= counter[0];
      4'd1:    stat_data <= counter[1];
      4'd2:    stat_data <= counter[2];
      4'd3:    stat_data <= counter[3];
      4'd4:    stat_data <= counter[4];
      4'd5:    stat_data <= counter[5];
      4'd6:    stat_data <= counter[6];
      4'd7:    stat_data <= counter[7];
      4'd8:    stat_data <= {{16{balance[15]}}, balance[15:0]};
      4'd9:    stat_data <= {{16{balance[31]}}, balance[31:16]};
      4'd10:   stat_data <= {{16{balance[47]}}, balance[47:32]};
      4'd11:   stat_data <= {{16{balance[63]}}, balance[63:48]};
      4'd12:   stat_data <= {{16{balance[79]}}, balance[79:64]};
      default: stat_data <= '0;
    endcase
  end

endmodule
