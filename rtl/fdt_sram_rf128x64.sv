// Two-port 128x64 register file bank with falling-edge input registers at the macro pins.
module fdt_sram_rf128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        ren_q;
  logic [6:0]  raddr_q;

  // INPUT REGISTERS
  // Launched half a period ahead of the macro's sampling edge, which covers its hold time
  // without delay cells. Nothing may be placed between these registers and the macro pins.
  always_ff @(negedge clk) begin
    wen_q   <= wen;
    waddr_q <= waddr;
    wdata_q <= wdata;
    ren_q   <= ren;
    raddr_q <= raddr;
  end

  // MACRO
  // Every write stores the whole word.
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr_q),
    .ren_in    (ren_q),
    .rclk      (clk),
    .waddr_in  (waddr_q),
    .wen_in    (wen_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule
