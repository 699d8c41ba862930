// Capture FIFO of one link on two 256x256 SRAMs, with the record port registers.
module fdt_capture_fifo (
  input  logic          clk_core,
  input  logic          clk_half,
  input  logic          clk_qtr,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [1:0]    qtr_count,
  input  logic          word_valid,
  input  logic          word_bank,
  input  logic [1023:0] bank_data,
  output logic          full,
  output logic          rec_valid,
  output logic [511:0]  rec_data,
  input  logic          rec_ready
);

  // SLOT PHASES
  // In each clk_qtr period the SRAMs write at the first rising clk_half edge and read at
  // the second. Their falling-edge input registers sample what the core registers hold
  // during the core cycle before, so every signal below that reaches them changes only
  // at the rising clk_half edges and is steady across the falling ones.
  logic read_phase;                     // count 1 and 2: read request to the SRAMs
  logic first_cycle;                    // count 1
  logic load_cycle;                     // count 2: write request and read result registered

  always_ff @(posedge clk_core) begin
    read_phase  <= ~qtr_count[1];
    first_cycle <= qtr_count == 2'd0;
    load_cycle  <= qtr_count == 2'd1;
  end

  // WRITE REQUEST
  logic       pending;                  // an accepted word waits for its write slot
  logic       pending_bank;
  logic       write_req;
  logic       write_bank;
  logic [7:0] write_addr;
  logic [8:0] write_ptr;
  logic       write_now;

  assign write_now = pending | word_valid;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      pending      <= 1'b0;
      pending_bank <= 1'b0;
      write_req    <= 1'b0;
      write_bank   <= 1'b0;
      write_addr   <= 8'd0;
      write_ptr    <= 9'd0;
    end else if (load_cycle) begin
      pending    <= 1'b0;
      write_req  <= write_now;
      write_bank <= word_valid ? word_bank : pending_bank;
      write_addr <= write_ptr[7:0];
      if (write_now) begin
        write_ptr <= write_ptr + 9'd1;
      end
    end else if (word_valid) begin
      pending      <= 1'b1;
      pending_bank <= word_bank;
    end
  end

  // READ REQUEST
  // A read is issued only while the prefetch or output register is free, because its word
  // lands at the next clk_qtr edge whether or not the consumer takes one there.
  logic       out_valid;
  logic       pre_valid;
  logic       read_go;
  logic       arrive;                   // the SRAMs hold a word for the next clk_qtr edge
  logic [8:0] read_ptr;

  assign read_go = read_phase & (write_ptr != read_ptr) & ~(out_valid & pre_valid);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      arrive   <= 1'b0;
      read_ptr <= 9'd0;
    end else if (load_cycle) begin
      arrive <= read_go;
      if (read_go) begin
        read_ptr <= read_ptr + 9'd1;
      end
    end
  end

  // LEVEL
  // Counts every accepted word until it leaves the record port, so the FIFO holds 256
  // words in all, prefetch and output register included. An accepted word is counted a
  // cycle late, which is safe because the packer completes words at least four cycles apart.
  logic       taken;
  logic       word_counted;
  logic [8:0] level;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      word_counted <= 1'b0;
      level        <= 9'd0;
    end else begin
      word_counted <= word_valid;
      level        <= level + {8'd0, word_counted} - {8'd0, first_cycle & taken};
    end
  end

  assign full = level[8];

  // SRAMS
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [511:0] sram_wdata;
  logic [511:0] sram_rdata;

  assign sram_ce    = read_phase ? read_go : write_req;
  assign sram_we    = ~read_phase;
  assign sram_addr  = read_phase ? read_ptr[7:0] : write_addr;
  assign sram_wdata = write_bank ? bank_data[1023:512] : bank_data[511:0];

  fdt_sram_sp256x256 u_sram0 (
    .clk   (clk_half),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[255:0]),
    .rdata (sram_rdata[255:0])
  );

  fdt_sram_sp256x256 u_sram1 (
    .clk   (clk_half),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[511:256]),
    .rdata (sram_rdata[511:256])
  );

  // PREFETCH AND OUTPUT REGISTERS
  // rec_ready enables the output register without a register stage of its own, so a word
  // moves in every clk_qtr cycle while ready is held.
  logic         out_load;
  logic [511:0] pre_data;
  logic [511:0] out_data;
  logic         pre_clk;
  logic         out_clk;

  assign out_load = ~out_valid | rec_ready;

  always_ff @(posedge clk_qtr) begin
    if (reset) begin
      out_valid <= 1'b0;
      pre_valid <= 1'b0;
      taken     <= 1'b0;
    end else begin
      out_valid <= ~out_load | pre_valid | arrive;
      pre_valid <= ~out_load & (pre_valid | arrive);
      taken     <= out_valid & rec_ready;
    end
  end

  fdt_clk_gate u_pre_gate (
    .clk         (clk_qtr),
    .enable      (arrive & ~out_load),
    .test_enable (scan_en),
    .gclk        (pre_clk)
  );

  always_ff @(posedge pre_clk) begin
    pre_data <= sram_rdata;
  end

  fdt_clk_gate u_out_gate (
    .clk         (clk_qtr),
    .enable      (out_load & (pre_valid | arrive)),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= pre_valid ? pre_data : sram_rdata;
  end

  assign rec_valid = out_valid;
  assign rec_data  = out_data;

endmodule
