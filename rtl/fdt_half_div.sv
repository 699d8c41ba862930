// Divide-by-two clock generator aligned by the divider strobe.
module fdt_half_div (
  input  logic clk_core,
  input  logic core_reset,
  input  logic strobe_in,
  input  logic test_mode,
  output logic clk_half,
  output logic half_phase,
  output logic half_state,
  output logic strobe_honoured
);

  logic strobe_q;
  logic half;
  logic half_phase_q;

  // STROBE AND DIVIDER
  // No reset on these registers, so the divider keeps running through core reset.
  always_ff @(posedge clk_core) begin
    strobe_q <= strobe_in;
  end

  assign strobe_honoured = strobe_q & core_reset;

  always_ff @(posedge clk_core) begin
    if (strobe_honoured) begin
      half         <= 1'b0;
      half_phase_q <= 1'b1;
    end else begin
      half         <= ~half;
      half_phase_q <= ~half_phase_q;
    end
  end

  assign half_phase = half_phase_q;
  assign half_state = half;

  // CLOCK MUX
  fdt_clk_mux u_clk_mux (
    .clk_func  (half),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_half)
  );

endmodule
