// Wrapping 32-bit event counter of a link.
module fdt_link_counter #(
  parameter int STEP_BITS = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic count_clk;

  fdt_clk_gate u_gate (
    .clk         (clk),
    .enable      (reset | (|step)),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= 32'd0;
    end else begin
      count <= count + {{(32-STEP_BITS){1'b0}}, step};
    end
  end

endmodule
