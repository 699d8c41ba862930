// Latency trigger of one link and its event registers.
module fdt_trigger (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             trig_enable,
  input  logic             trig_clear,

  // Pairs made in this cycle (T3), by bank
  input  logic [7:0]       pair,
  input  logic [7:0]       reached,       // latency at or above the threshold
  input  logic [7:0][7:0]  older,         // [r][q]: bank q holds the older completion
  input  logic [7:0][2:0]  position,      // pairs of the same cycle that are older
  input  logic [7:0][31:0] stamp,
  input  logic [31:0]      pair_total,    // pairs made before the last cycle's

  output logic             trig_out,
  output logic [31:0]      event_time,
  output logic [31:0]      event_count
);

  // FIRST PAIR OVER THE THRESHOLD
  logic [7:0]  fire;
  logic [7:0]  first;
  logic [31:0] first_time;
  logic [2:0]  first_position;

  always_comb begin
    fire           = pair & reached & {8{trig_enable}};
    first_time     = '0;
    first_position = '0;
    for (int r = 0; r < 8; r++) begin
      first[r]       = fire[r] & ~(|(fire & older[r]));
      first_time     = first_time | ({32{first[r]}} & stamp[r]);
      first_position = first_position | ({3{first[r]}} & position[r]);
    end
  end

  logic        fired;
  logic [31:0] fired_time;
  logic [2:0]  fired_position;
  logic        fired_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      fired <= 1'b0;
    end else begin
      fired <= |fire;
    end
  end

  fdt_clk_gate u_fired_gate (
    .clk         (clk),
    .enable      (|fire),
    .test_enable (scan_en),
    .gclk        (fired_clk)
  );

  always_ff @(posedge fired_clk) begin
    fired_time     <= first_time;
    fired_position <= first_position;
  end

  // TRIGGER
  // A clear in the same cycle acts first, so a new trigger then fires and saves its event.
  logic held;
  logic load;

  assign held = trig_out & ~trig_clear;
  assign load = ~held & fired;

  always_ff @(posedge clk) begin
    if (reset) begin
      trig_out <= 1'b0;
    end else begin
      trig_out <= held | fired;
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
      event_time  <= fired_time;
      event_count <= pair_total + {29'd0, fired_position};
    end
  end

endmodule
