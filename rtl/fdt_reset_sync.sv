// Reset synchronizer: asynchronous assertion, release after two clock edges.
module fdt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic reset
);

  logic stage1;
  logic stage2;

  // These are the only asynchronous-reset flops of the design and are kept off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = stage2;

endmodule
