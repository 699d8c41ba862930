// Small top that takes the partition's messages on its own divided clock.
module divided_top (
  input  logic       clk_core,
  input  logic       core_reset,
  input  logic       div_sync,
  input  logic       test_mode,
  input  logic [3:0] din,
  output logic [3:0] core_out,
  output logic [3:0] rx_data
);

  logic       clk_half;
  logic [3:0] msg_data;
  logic [3:0] rx_q;
  logic       half_phase;
  logic       half_state;
  logic       strobe_honoured;

  divided_part u_part (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .div_sync   (div_sync),
    .test_mode  (test_mode),
    .din        (din),
    .core_out   (core_out),
    .half_phase (half_phase),
    .msg_data   (msg_data)
  );

  // DIVIDER
  fdt_half_div u_half_div (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .strobe_in       (div_sync),
    .test_mode       (test_mode),
    .clk_half        (clk_half),
    .half_phase      (),
    .half_state      (half_state),
    .strobe_honoured (strobe_honoured)
  );

  // RECEIVE
  always_ff @(posedge clk_half) begin
    rx_q <= msg_data;
  end

  assign rx_data = rx_q;

endmodule
