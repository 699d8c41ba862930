// Single-port 256x256 SRAM with falling-edge input registers at the macro pins.
module fdt_sram_sp256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [255:0] wdata_q;

  // INPUT REGISTERS
  // Launched half a period ahead of the macro's sampling edge, which covers its hold time
  // without delay cells. Nothing may be placed between these registers and the macro pins.
  always_ff @(negedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
