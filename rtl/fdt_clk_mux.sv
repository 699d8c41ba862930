// Clock mux that selects the test clock in scan modes.
module fdt_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Built from fixed kit cells so that the generated clocks can be defined on u_ao/Y.
  INVx2_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_ao (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
