// Latency trigger of one link and its event registers.
module fdt_trigger (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         trig_enable,
  input  logic [15:0]  trig_thresh,
  input  logic         trig_clear,

  // Pair records of this cycle, oldest first
  input  logic [3:0]   in_valid,
  input  logic [255:0] in_record,
  input  logic [35:0]  in_time_high,
  input  logic [31:0]  pair_count,      // pairs before this cycle's records

  output logic         trig_out,
  output logic [31:0]  event_time,
  output logic [31:0]  event_count
);

  // THRESHOLD
  logic [3:0] fire;
  logic [1:0] first;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fire[p] = in_valid[p] & trig_enable & (in_record[64*p+25 +: 16] >= trig_thresh);
    end
    if (fire[0]) begin
      first = 2'd0;
    end else if (fire[1]) begin
      first = 2'd1;
    end else if (fire[2]) begin
      first = 2'd2;
    end else begin
      first = 2'd3;
    end
  end

  // TRIGGER
  // A clear in the same cycle acts first, so a new trigger then fires and saves its event.
  logic held;
  logic load;

  assign held = trig_out & ~trig_clear;
  assign load = ~held & (|fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      trig_out <= 1'b0;
    end else begin
      trig_out <= held | (|fire);
    end
  end

  // EVENT REGISTERS
  logic event_clk;

  fdt_clk_gate u_event_gate (
    .clk         (clk),
    .enable      (reset | load),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      event_time  <= 32'd0;
      event_count <= 32'd0;
    end else begin
      event_time  <= {in_time_high[9*first +: 9], in_record[64*first+41 +: 23]};
      event_count <= pair_count + {30'd0, first};
    end
  end

endmodule
