// Leven-FDT top: four decoder partitions, two link units and the register block.
module fdt_top (
  // Clocks, resets and divider strobe
  input  logic         clk_core,
  input  logic         div_sync,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Flit ports
  input  logic         flit0_valid,
  input  logic [511:0] flit0_data,
  input  logic [15:0]  flit0_sb,
  input  logic         flit1_valid,
  input  logic [511:0] flit1_data,
  input  logic [15:0]  flit1_sb,
  input  logic         flit2_valid,
  input  logic [511:0] flit2_data,
  input  logic [15:0]  flit2_sb,
  input  logic         flit3_valid,
  input  logic [511:0] flit3_data,
  input  logic [15:0]  flit3_sb,

  // Record ports (clk_qtr)
  output logic         rec0_valid,
  output logic [511:0] rec0_data,
  input  logic         rec0_ready,
  output logic         rec1_valid,
  output logic [511:0] rec1_data,
  input  logic         rec1_ready,

  // Trigger and clock phase
  output logic [1:0]   trig_out,
  output logic         qtr_phase,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic apb_reset;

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

  // DIVIDERS
  // The strobe is registered once here and once more in every level's dividers, so all
  // six dividers see it after the same two registers.
  logic       div_sync_q;
  logic       clk_half;
  logic       clk_qtr;
  logic       half_phase;
  logic       half_state;
  logic [1:0] qtr_count;

  always_ff @(posedge clk_core) begin
    div_sync_q <= div_sync;
  end

  fdt_half_div u_half_div (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .strobe_in       (div_sync_q),
    .test_mode       (test_mode),
    .clk_half        (clk_half),
    .half_phase      (half_phase),
    .half_state      (half_state),
    .strobe_honoured ()
  );

  fdt_qtr_div u_qtr_div (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .strobe_in  (div_sync_q),
    .test_mode  (test_mode),
    .clk_qtr    (clk_qtr),
    .qtr_phase  (qtr_phase),
    .count      (qtr_count)
  );

  // PARTITIONS
  logic [3:0]   dec_enable;
  logic [3:0]   stat_select;
  logic [127:0] stat_data;
  logic [3:0]   dec_half_phase;
  logic [3:0]   msg0_valid;
  logic [511:0] msg0_data;
  logic [3:0]   msg1_valid;
  logic [511:0] msg1_data;
  logic [3:0]   msg2_valid;
  logic [511:0] msg2_data;
  logic [3:0]   msg3_valid;
  logic [511:0] msg3_data;

  fdt_dec u_dec0 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .div_sync     (div_sync_q),
    .flit_valid   (flit0_valid),
    .flit_data    (flit0_data),
    .flit_sb      (flit0_sb),
    .msg_valid    (msg0_valid),
    .msg_data     (msg0_data),
    .half_phase   (dec_half_phase[0]),
    .cfg_enable   (dec_enable[0]),
    .cfg_stat_sel (stat_select),
    .stat_data    (stat_data[31:0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     ()
  );

  fdt_dec u_dec1 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .div_sync     (div_sync_q),
    .flit_valid   (flit1_valid),
    .flit_data    (flit1_data),
    .flit_sb      (flit1_sb),
    .msg_valid    (msg1_valid),
    .msg_data     (msg1_data),
    .half_phase   (dec_half_phase[1]),
    .cfg_enable   (dec_enable[1]),
    .cfg_stat_sel (stat_select),
    .stat_data    (stat_data[63:32]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     ()
  );

  fdt_dec u_dec2 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .div_sync     (div_sync_q),
    .flit_valid   (flit2_valid),
    .flit_data    (flit2_data),
    .flit_sb      (flit2_sb),
    .msg_valid    (msg2_valid),
    .msg_data     (msg2_data),
    .half_phase   (dec_half_phase[2]),
    .cfg_enable   (dec_enable[2]),
    .cfg_stat_sel (stat_select),
    .stat_data    (stat_data[95:64]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     ()
  );

  fdt_dec u_dec3 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .div_sync     (div_sync_q),
    .flit_valid   (flit3_valid),
    .flit_data    (flit3_data),
    .flit_sb      (flit3_sb),
    .msg_valid    (msg3_valid),
    .msg_data     (msg3_data),
    .half_phase   (dec_half_phase[3]),
    .cfg_enable   (dec_enable[3]),
    .cfg_stat_sel (stat_select),
    .stat_data    (stat_data[127:96]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     ()
  );

  // Every chain, the partitions' included, is joined to its scan ports in the layout
  assign scan_out = 23'd0;

  // HALF-PHASE CHECK
  // Every partition's half_phase must match the top's own in every cycle out of reset.
  logic [3:0] dec_phase_q;
  logic       top_phase_q;
  logic       half_mismatch;

  always_ff @(posedge clk_core) begin
    dec_phase_q <= dec_half_phase;
    top_phase_q <= half_phase;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      half_mismatch <= 1'b0;
    end else if (dec_phase_q != {4{top_phase_q}}) begin
      half_mismatch <= 1'b1;
    end
  end

  // LINKS
  logic [1:0]  trig_enable;
  logic [15:0] trig_thresh0;
  logic [15:0] trig_thresh1;
  logic [1:0]  trig_clear;
  logic [63:0] event_time;
  logic [63:0] event_count;
  logic [63:0] count_pairs;
  logic [63:0] count_unmatched;
  logic [63:0] count_displaced;
  logic [63:0] count_lost;
  logic [63:0] count_rec_drop;
  logic [63:0] count_other;

  fdt_link u_link0 (
    .clk_core        (clk_core),
    .clk_half        (clk_half),
    .clk_qtr         (clk_qtr),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .qtr_count       (qtr_count),
    .half_state      (half_state),
    .down_valid      (msg0_valid),
    .down_data       (msg0_data),
    .up_valid        (msg1_valid),
    .up_data         (msg1_data),
    .trig_enable     (trig_enable[0]),
    .trig_thresh     (trig_thresh0),
    .trig_clear      (trig_clear[0]),
    .trig_out        (trig_out[0]),
    .event_time      (event_time[31:0]),
    .event_count     (event_count[31:0]),
    .count_pairs     (count_pairs[31:0]),
    .count_unmatched (count_unmatched[31:0]),
    .count_displaced (count_displaced[31:0]),
    .count_lost      (count_lost[31:0]),
    .count_rec_drop  (count_rec_drop[31:0]),
    .count_other     (count_other[31:0]),
    .rec_valid       (rec0_valid),
    .rec_data        (rec0_data),
    .rec_ready       (rec0_ready)
  );

  fdt_link u_link1 (
    .clk_core        (clk_core),
    .clk_half        (clk_half),
    .clk_qtr         (clk_qtr),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .qtr_count       (qtr_count),
    .half_state      (half_state),
    .down_valid      (msg2_valid),
    .down_data       (msg2_data),
    .up_valid        (msg3_valid),
    .up_data         (msg3_data),
    .trig_enable     (trig_enable[1]),
    .trig_thresh     (trig_thresh1),
    .trig_clear      (trig_clear[1]),
    .trig_out        (trig_out[1]),
    .event_time      (event_time[63:32]),
    .event_count     (event_count[63:32]),
    .count_pairs     (count_pairs[63:32]),
    .count_unmatched (count_unmatched[63:32]),
    .count_displaced (count_displaced[63:32]),
    .count_lost      (count_lost[63:32]),
    .count_rec_drop  (count_rec_drop[63:32]),
    .count_other     (count_other[63:32]),
    .rec_valid       (rec1_valid),
    .rec_data        (rec1_data),
    .rec_ready       (rec1_ready)
  );

  // REGISTER BLOCK
  fdt_regs u_regs (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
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

endmodule
