`timescale 1ps / 1ps
// Smoke test of the register block: map, wait states, errors, crossings and resets.
module fdt_regs_smoke_tb;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_reset;
  logic apb_reset;

  always #444 clk_core = ~clk_core;
  always #5130 pclk = ~pclk;

  fdt_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (core_rst_n),
    .reset    (core_reset)
  );

  fdt_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .reset    (apb_reset)
  );

  // DEVICE UNDER TEST
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [3:0]   dec_enable;
  logic [3:0]   stat_select;
  logic [127:0] stat_data;
  logic [1:0]   trig_enable;
  logic [15:0]  trig_thresh0;
  logic [15:0]  trig_thresh1;
  logic [1:0]   trig_clear;
  logic [1:0]   trig_out = 2'b10;
  logic         half_mismatch = 1'b1;
  logic [63:0]  event_time;
  logic [63:0]  event_count;
  logic [63:0]  count_pairs;
  logic [63:0]  count_unmatched;
  logic [63:0]  count_displaced;
  logic [63:0]  count_lost;
  logic [63:0]  count_rec_drop;
  logic [63:0]  count_other;

  fdt_regs u_dut (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .dec_enable      (dec_enable),
    .stat_select     (stat_select),
    .stat_data       (stat_data),
    .trig_enable     (trig_enable),
    .trig_thresh0    (trig_thresh0),
    .trig_thresh1    (trig_thresh1),
    .trig_clear      (trig_clear),
    .trig_out        (trig_out),
    .half_mismatch   (half_mismatch),
    .event_time      (event_time),
    .event_count     (event_count),
    .count_pairs     (count_pairs),
    .count_unmatched (count_unmatched),
    .count_displaced (count_displaced),
    .count_lost      (count_lost),
    .count_rec_drop  (count_rec_drop),
    .count_other     (count_other)
  );

  // CORE FAMILY STAND-INS
  // Link registers read back a value made from their own address. Partition k shows
  // counter n two cycles after the select, with a running count in the low bits.
  function automatic logic [31:0] link_value(input int addr);
    return 32'h5EED_0000 | 32'(addr);
  endfunction

  for (genvar j = 0; j < 2; j++) begin : gen_link
    assign event_time[32*j +: 32]      = link_value(32'h020 + 8*j);
    assign event_count[32*j +: 32]     = link_value(32'h024 + 8*j);
    assign count_pairs[32*j +: 32]     = link_value(32'h040 + 4*j);
    assign count_unmatched[32*j +: 32] = link_value(32'h048 + 4*j);
    assign count_displaced[32*j +: 32] = link_value(32'h050 + 4*j);
    assign count_lost[32*j +: 32]      = link_value(32'h058 + 4*j);
    assign count_rec_drop[32*j +: 32]  = link_value(32'h060 + 4*j);
    assign count_other[32*j +: 32]     = link_value(32'h068 + 4*j);
  end

  logic [15:0] running = '0;

  always_ff @(posedge clk_core) begin
    running <= running + 16'd1;
  end

  for (genvar k = 0; k < 4; k++) begin : gen_dec
    logic [3:0]  select_q;
    logic [31:0] data_q;

    always_ff @(posedge clk_core) begin
      select_q <= stat_select;
      data_q   <= {4'hD, 4'(k), 4'h0, select_q, running};
    end

    assign stat_data[32*k +: 32] = data_q;
  end

  // MONITORS
  int          errors = 0;
  int          clear_pulses [2] = '{0, 0};
  logic [15:0] thresh_seen [$];

  always @(posedge clk_core) begin
    for (int j = 0; j < 2; j++) begin
      if (trig_clear[j] === 1'b1) begin
        clear_pulses[j]++;
      end
    end
  end

  always @(trig_thresh0) begin
    thresh_seen.push_back(trig_thresh0);
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // APB MASTER
  // Signals change on falling pclk edges. The task returns in the last cycle of the
  // transfer, so a following call makes a back-to-back access.
  int last_waits;

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= data;
    @(negedge pclk);
    penable    <= 1'b1;
    last_waits = 0;
    #1;
    while (pready !== 1'b1) begin
      last_waits++;
      if (last_waits > 200) begin
        fail($sformatf("no pready for address %03h", addr));
        break;
      end
      @(negedge pclk);
    end
    if (last_waits == 0) begin
      fail($sformatf("no wait state for address %03h", addr));
    end
    read_data = prdata;
    error     = pslverr;
  endtask

  task automatic apb_idle;
    @(negedge pclk);
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic expect_error);
    logic [31:0] data;
    logic        error;
    apb(1'b0, addr, 32'd0, data, error);
    if (error !== expect_error || data !== expected) begin
      fail($sformatf("read %03h: data %08h error %b, expected %08h error %b", addr, data, error, expected, expect_error));
    end
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] value, input logic expect_error);
    logic [31:0] data;
    logic        error;
    apb(1'b1, addr, value, data, error);
    if (error !== expect_error) begin
      fail($sformatf("write %03h: error %b, expected %b", addr, error, expect_error));
    end
  endtask

  task automatic check_dec(input int k, input int n);
    logic [31:0] data;
    logic        error;
    apb(1'b0, 12'(32'h100 + 32'h40 * k + 4 * n), 32'd0, data, error);
    if (error !== 1'b0 || data[31:16] !== {4'hD, 4'(k), 4'h0, 4'(n)}) begin
      fail($sformatf("partition %0d counter %0d read %08h error %b", k, n, data, error));
    end
  endtask

  // The configuration must be in effect within 8 core cycles and 3 pclk cycles
  task automatic check_config(input logic [5:0] ctrl, input logic [15:0] thresh0, input logic [15:0] thresh1,
                              input string phase);
    #(3 * 10260 + 8 * 888);
    if ({trig_enable, dec_enable} !== ctrl || trig_thresh0 !== thresh0 || trig_thresh1 !== thresh1) begin
      fail($sformatf("%s: core has ctrl %02h thresholds %04h %04h, expected %02h %04h %04h", phase,
                     {trig_enable, dec_enable}, trig_thresh0, trig_thresh1, ctrl, thresh0, thresh1));
    end
  endtask

  // SEQUENCE
  logic [11:0] unlisted [7] = '{12'h018, 12'h01C, 12'h030, 12'h070, 12'h0FC, 12'h200, 12'hFFC};
  logic [31:0] data;
  logic        error;

  initial begin
    repeat (6) @(posedge pclk);
    presetn    <= 1'b1;
    core_rst_n <= 1'b1;
    repeat (4) @(posedge pclk);

    // Reset values and the held registers
    check_read(12'h000, 32'h0FD7_0100, 1'b0);
    check_read(12'h004, 32'h0000_000F, 1'b0);
    check_read(12'h008, 32'h0000_FFFF, 1'b0);
    check_read(12'h00C, 32'h0000_FFFF, 1'b0);
    apb_idle();
    check_config(6'h0F, 16'hFFFF, 16'hFFFF, "reset values");
    check_write(12'h004, 32'hFFFF_FF35, 1'b0);
    check_write(12'h008, 32'h0000_01F4, 1'b0);
    check_write(12'h00C, 32'h0000_0320, 1'b0);
    apb_idle();
    check_config(6'h35, 16'h01F4, 16'h0320, "writes");
    check_read(12'h004, 32'h0000_0035, 1'b0);
    apb_idle();

    // Back-to-back writes to one register are all applied in order
    thresh_seen.delete();
    check_write(12'h008, 32'h0000_0001, 1'b0);
    check_write(12'h008, 32'h0000_0002, 1'b0);
    check_write(12'h008, 32'h0000_0003, 1'b0);
    apb_idle();
    check_config(6'h35, 16'h0003, 16'h0320, "back-to-back");
    if (thresh_seen.size() != 3 || thresh_seen[0] != 16'h1 || thresh_seen[1] != 16'h2 || thresh_seen[2] != 16'h3) begin
      fail($sformatf("back-to-back writes seen in the core as %p", thresh_seen));
    end

    // Core family registers, read through the handshake
    check_read(12'h014, 32'h0000_0006, 1'b0);
    for (int addr = 12'h020; addr <= 12'h02C; addr += 4) begin
      check_read(12'(addr), link_value(addr), 1'b0);
    end
    for (int addr = 12'h040; addr <= 12'h06C; addr += 4) begin
      check_read(12'(addr), link_value(addr), 1'b0);
    end
    for (int k = 0; k < 4; k++) begin
      check_dec(k, 0);
      check_dec(k, 12);
      check_dec(k, 15);
    end
    check_dec(2, 7);
    check_dec(2, 7);
    apb_idle();

    // Unlisted addresses and the write-only command register
    foreach (unlisted[i]) begin
      check_read(unlisted[i], 32'd0, 1'b1);
      check_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_read(12'h010, 32'd0, 1'b0);
    check_write(12'h014, 32'hFFFF_FFFF, 1'b0);
    check_read(12'h006, 32'h0000_0035, 1'b0);
    apb_idle();
    clear_pulses = '{0, 0};
    check_write(12'h010, 32'h0000_0002, 1'b0);
    check_write(12'h010, 32'h0000_0003, 1'b0);
    apb_idle();
    repeat (20) @(posedge clk_core);
    if (clear_pulses[0] != 1 || clear_pulses[1] != 2) begin
      fail($sformatf("TRIG_CLEAR pulses %0d and %0d, expected 1 and 2", clear_pulses[0], clear_pulses[1]));
    end

    // Core reset alone, after an odd number of threshold writes
    check_write(12'h00C, 32'h0000_0111, 1'b0);
    apb_idle();
    #20000;
    core_rst_n <= 1'b0;
    repeat (4) @(posedge pclk);
    check_read(12'h014, 32'd0, 1'b1);
    check_read(12'h010, 32'd0, 1'b1);
    check_write(12'h010, 32'h0000_0003, 1'b1);
    check_read(12'h104, 32'd0, 1'b1);
    check_read(12'h00C, 32'h0000_0111, 1'b0);
    check_write(12'h00C, 32'h0000_0222, 1'b0);
    apb_idle();
    if (trig_thresh1 !== 16'h0222 || dec_enable !== 4'h5) begin
      fail("configuration lost or not applied in core reset");
    end
    core_rst_n <= 1'b1;
    repeat (2) @(posedge clk_core);
    check_config(6'h35, 16'h0003, 16'h0222, "core reset alone");
    check_read(12'h014, 32'h0000_0006, 1'b0);
    apb_idle();

    // A status read cut by a core reset ends with an error or with its data, and the
    // handshake recovers for the next one
    fork
      begin
        apb(1'b0, 12'h040, 32'd0, data, error);
        apb_idle();
        if (!(error === 1'b1 && data === 32'd0) && !(error === 1'b0 && data === link_value(12'h040))) begin
          fail($sformatf("read cut by core reset: data %08h error %b", data, error));
        end
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        core_rst_n <= 1'b0;
      end
    join
    #30000;
    core_rst_n <= 1'b1;
    #30000;
    check_read(12'h044, link_value(12'h044), 1'b0);
    apb_idle();

    // APB reset alone: the core keeps its configuration, then takes the reset values,
    // and an access in the first cycle after the synchronized release is taken
    clear_pulses = '{0, 0};
    fork
      begin
        check_read(12'h048, 32'd0, 1'b0);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        presetn <= 1'b0;
      end
    join_any
    disable fork;
    psel    <= 1'b0;
    penable <= 1'b0;
    repeat (5) @(posedge pclk);
    if ({trig_enable, dec_enable} !== 6'h35 || trig_thresh0 !== 16'h0003 || trig_thresh1 !== 16'h0222) begin
      fail("core configuration changed during APB reset alone");
    end
    if (pready !== 1'b0) begin
      fail("pready during APB reset");
    end
    @(negedge pclk);
    presetn <= 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    check_read(12'h004, 32'h0000_000F, 1'b0);
    check_read(12'h04C, link_value(12'h04C), 1'b0);
    apb_idle();
    check_config(6'h0F, 16'hFFFF, 16'hFFFF, "APB reset alone");
    if (clear_pulses[0] != 0 || clear_pulses[1] != 0) begin
      fail("APB reset sent a TRIG_CLEAR command");
    end

    // Both resets together return the core configuration to its reset values
    check_write(12'h004, 32'h0000_0021, 1'b0);
    apb_idle();
    #30000;
    core_rst_n <= 1'b0;
    presetn    <= 1'b0;
    #60000;
    core_rst_n <= 1'b1;
    #30000;
    if ({trig_enable, dec_enable} !== 6'h0F) begin
      fail("core configuration not reset by both resets");
    end
    presetn <= 1'b1;
    #60000;
    check_read(12'h004, 32'h0000_000F, 1'b0);
    apb_idle();

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
