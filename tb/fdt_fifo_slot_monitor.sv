// Capture FIFO write slot monitor, bound into every fdt_capture_fifo.
module fdt_fifo_slot_monitor (
  input logic         clk_core,
  input logic         clk_half,
  input logic         reset,
  input logic         sram_ce,
  input logic         sram_we,
  input logic [7:0]   sram_addr,
  input logic [511:0] sram_wdata
);

  // SRAM INPUTS ACROSS A FALLING CLK_HALF EDGE
  // The falling-edge SRAM input registers take ce, we and the address at every such edge and
  // the data where a write is requested. The constraints move their hold check from clk_core
  // by one core cycle, which holds only if none of these changes at that edge. The first edge
  // of the FIFO's own reset may clear the write request anywhere, so edges in reset are left out.
  longint edges = 0;
  longint writes = 0;
  longint misses = 0;

  always @(posedge clk_core) begin : compare
    logic         ce_before;
    logic         we_before;
    logic [7:0]   addr_before;
    logic [511:0] data_before;
    logic         in_reset;
    if (clk_half === 1'b1) begin
      ce_before   = sram_ce;
      we_before   = sram_we;
      addr_before = sram_addr;
      data_before = sram_wdata;
      in_reset    = reset !== 1'b0;
      #0.1;
      if (!in_reset && reset === 1'b0) begin
        edges++;
        if ({sram_ce, sram_we, sram_addr} !== {ce_before, we_before, addr_before}) begin
          misses++;
          if (misses <= 10)
            $display("FIFO SLOT ERROR %m at %t: SRAM ce/we/addr changed at a falling clk_half edge (%b %b %02h to %b %b %02h)",
                     $realtime, ce_before, we_before, addr_before, sram_ce, sram_we, sram_addr);
        end
        if (ce_before && we_before) begin
          writes++;
          if (sram_wdata !== data_before) begin
            misses++;
            if (misses <= 10)
              $display("FIFO SLOT ERROR %m at %t: SRAM write data changed at the falling clk_half edge of its write",
                       $realtime);
          end
        end
      end
    end
  end

  final
    $display("FIFO SLOT %m: %0d falling edges compared, %0d with a write, %0d changes", edges, writes, misses);

endmodule

bind fdt_capture_fifo fdt_fifo_slot_monitor u_slot_monitor (
  .clk_core   (clk_core),
  .clk_half   (clk_half),
  .reset      (reset),
  .sram_ce    (sram_ce),
  .sram_we    (sram_we),
  .sram_addr  (sram_addr),
  .sram_wdata (sram_wdata)
);
