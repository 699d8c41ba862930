// Half-rate message output: four lanes from two consecutive core cycles.
module fdt_dec_out (
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         half_state,
  input  logic [255:0] even_records,
  input  logic [1:0]   even_valid,
  input  logic [255:0] odd_records,
  input  logic [1:0]   odd_valid,
  output logic [3:0]   msg_valid,
  output logic [511:0] msg_data
);

  logic         local_reset;
  logic [255:0] early_records;
  logic [1:0]   early_valid;
  logic         early_clk;

  // Local copy of the core reset, to keep the reset fan-out inside the unit.
  (* keep *)
  always_ff @(posedge clk_core) begin
    local_reset <= core_reset;
  end

  // EARLY PAIR
  // The even bank changes on clk_half edges, so its pair is copied on the core edge between them.
  fdt_clk_gate u_early_gate (
    .clk         (clk_core),
    .enable      (half_state),
    .test_enable (scan_en),
    .gclk        (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_records <= even_records;
  end

  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      early_valid <= '0;
    end else if (half_state) begin
      early_valid <= even_valid;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_half) begin
    if (local_reset) begin
      msg_valid <= '0;
      msg_data  <= '0;
    end else begin
      msg_valid <= {odd_valid, early_valid};
      msg_data  <= {odd_records, early_records};
    end
  end

endmodule
