// Registered copy of a direction's bound bits, placed beside the hold list that compares them.
(* keep_hierarchy *)
module fdt_bound_copy (
  input  logic       clk,
  input  logic [9:0] stamp_in,
  output logic [9:0] stamp
);

  always_ff @(posedge clk) begin
    stamp <= stamp_in;
  end

endmodule
