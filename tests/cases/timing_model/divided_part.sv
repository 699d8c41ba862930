// Small partition whose output registers run on its own divided clock.
module divided_part (
  input  logic       clk_core,
  input  logic       core_reset,
  input  logic       div_sync,
  input  logic       test_mode,
  input  logic [3:0] din,
  output logic [3:0] core_out,
  output logic       half_phase,
  output logic [3:0] msg_data
);

  logic       clk_half;
  logic [3:0] din_q;
  logic [3:0] core_q;
  logic [3:0] msg_q;
  logic       half_state;
  logic       strobe_honoured;

  // CORE CLOCK
  always_ff @(posedge clk_core) begin
    din_q  <= din;
    core_q <= din_q ^ {core_q[2:0], core_q[3]};
  end

  assign core_out = core_q;

  // DIVIDER
  fdt_half_div u_half_div (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .strobe_in       (div_sync),
    .test_mode       (test_mode),
    .clk_half        (clk_half),
    .half_phase      (half_phase),
    .half_state      (half_state),
    .strobe_honoured (strobe_honoured)
  );

  // HALF CLOCK
  always_ff @(posedge clk_half) begin
    msg_q <= core_q + din_q;
  end

  assign msg_data = msg_q;

endmodule
