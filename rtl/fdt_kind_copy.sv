// Registered copy of the queue head's kind, which selects the port candidates of a bank.
(* keep_hierarchy *)
module fdt_kind_copy (
  input  logic clk,
  input  logic kind_in,
  output logic kind
);

  always_ff @(posedge clk) begin
    kind <= kind_in;
  end

endmodule
