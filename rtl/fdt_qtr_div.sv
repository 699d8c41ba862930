// Divide-by-four clock generator aligned by the divider strobe.
module fdt_qtr_div (
  input  logic       clk_core,
  input  logic       core_reset,
  input  logic       strobe_in,
  input  logic       test_mode,
  output logic       clk_qtr,
  output logic       qtr_phase,
  output logic [1:0] count
);

  logic       strobe_q;
  logic       honoured;
  logic [1:0] count_q;
  logic       qtr;
  logic       qtr_phase_q;

  // STROBE
  // No reset on the strobe and divider registers, so the divider keeps running through core reset.
  always_ff @(posedge clk_core) begin
    strobe_q <= strobe_in;
  end

  assign honoured = strobe_q & core_reset;

  // DIVIDER
  always_ff @(posedge clk_core) begin
    if (honoured) begin
      count_q <= 2'd0;
      qtr     <= 1'b0;
    end else begin
      count_q <= count_q + 2'd1;
      qtr     <= ~count_q[1];
    end
  end

  // High in the core cycle that ends on a rising clk_qtr edge
  always_ff @(posedge clk_core) begin
    qtr_phase_q <= honoured | (count_q == 2'd3);
  end

  assign qtr_phase = qtr_phase_q;
  assign count     = count_q;

  // CLOCK MUX
  fdt_clk_mux u_clk_mux (
    .clk_func  (qtr),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_qtr)
  );

endmodule
