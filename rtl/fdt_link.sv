// Link unit: pairs the messages of a link's two partitions and captures pair records.
module fdt_link (
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         clk_qtr,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [1:0]   qtr_count,
  input  logic         half_state,

  // Message records of the downstream and upstream partitions (clk_half)
  input  logic [3:0]   down_valid,
  input  logic [511:0] down_data,
  input  logic [3:0]   up_valid,
  input  logic [511:0] up_data,

  // Configuration and trigger
  input  logic         trig_enable,
  input  logic [15:0]  trig_thresh,
  input  logic         trig_clear,
  output logic         trig_out,
  output logic [31:0]  event_time,
  output logic [31:0]  event_count,

  // Counters
  output logic [31:0]  count_pairs,
  output logic [31:0]  count_unmatched,
  output logic [31:0]  count_displaced,
  output logic [31:0]  count_lost,
  output logic [31:0]  count_rec_drop,
  output logic [31:0]  count_other,

  // Record port (clk_qtr)
  output logic         rec_valid,
  output logic [511:0] rec_data,
  input  logic         rec_ready
);

  // RECEIVE REGISTERS
  // Only the fields the tracker reads are kept: channel, opcode, tag and timestamp.
  logic [3:0]       down_valid_q;
  logic [3:0][22:0] down_head_q;
  logic [3:0][31:0] down_stamp_q;
  logic [3:0]       up_valid_q;
  logic [3:0][22:0] up_head_q;
  logic [3:0][31:0] up_stamp_q;

  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      down_valid_q <= 4'b0000;
      up_valid_q   <= 4'b0000;
    end else begin
      down_valid_q <= down_valid;
      up_valid_q   <= up_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    for (int l = 0; l < 4; l++) begin
      down_head_q[l]  <= down_data[128*l +: 23];
      down_stamp_q[l] <= down_data[128*l+96 +: 32];
      up_head_q[l]    <= up_data[128*l +: 23];
      up_stamp_q[l]   <= up_data[128*l+96 +: 32];
    end
  end

  // TRACKER
  logic [3:0]   in_valid;
  logic [255:0] in_record;
  logic [35:0]  in_time_high;
  logic [2:0]   other_step;
  logic [2:0]   lost_step;
  logic [3:0]   displaced_step;
  logic [2:0]   unmatched_step;

  fdt_tracker u_tracker (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .half_state     (half_state),
    .down_valid     (down_valid_q),
    .down_head      (down_head_q),
    .down_stamp     (down_stamp_q),
    .up_valid       (up_valid_q),
    .up_head        (up_head_q),
    .up_stamp       (up_stamp_q),
    .in_valid       (in_valid),
    .in_record      (in_record),
    .in_time_high   (in_time_high),
    .other_step     (other_step),
    .lost_step      (lost_step),
    .displaced_step (displaced_step),
    .unmatched_step (unmatched_step)
  );

  // TRIGGER
  fdt_trigger u_trigger (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .trig_enable  (trig_enable),
    .trig_thresh  (trig_thresh),
    .trig_clear   (trig_clear),
    .in_valid     (in_valid),
    .in_record    (in_record),
    .in_time_high (in_time_high),
    .pair_count   (count_pairs),
    .trig_out     (trig_out),
    .event_time   (event_time),
    .event_count  (event_count)
  );

  // COUNTERS
  // The pair count moves one cycle after its records reach the trigger, which reads the
  // count of earlier pairs.
  logic [2:0] pair_step;

  always_comb begin
    pair_step = 3'd0;
    for (int p = 0; p < 4; p++) begin
      pair_step = pair_step + {2'b00, in_valid[p]};
    end
  end

  fdt_link_counter #(.STEP_BITS(3)) u_count_pairs (
    .clk     (clk_core),
    .reset   (core_reset),
    .scan_en (scan_en),
    .step    (pair_step),
    .count   (count_pairs)
  );

  fdt_link_counter #(.STEP_BITS(3)) u_count_unmatched (
    .clk     (clk_core),
    .reset   (core_reset),
    .scan_en (scan_en),
    .step    (unmatched_step),
    .count   (count_unmatched)
  );

  fdt_link_counter #(.STEP_BITS(4)) u_count_displaced (
    .clk     (clk_core),
    .reset   (core_reset),
    .scan_en (scan_en),
    .step    (displaced_step),
    .count   (count_displaced)
  );

  fdt_link_counter #(.STEP_BITS(3)) u_count_lost (
    .clk     (clk_core),
    .reset   (core_reset),
    .scan_en (scan_en),
    .step    (lost_step),
    .count   (count_lost)
  );

  fdt_link_counter #(.STEP_BITS(3)) u_count_other (
    .clk     (clk_core),
    .reset   (core_reset),
    .scan_en (scan_en),
    .step    (other_step),
    .count   (count_other)
  );

  // CAPTURE
  fdt_capture u_capture (
    .clk_core     (clk_core),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .qtr_count    (qtr_count),
    .half_state   (half_state),
    .in_valid     (in_valid),
    .in_record    (in_record),
    .in_time_high (in_time_high),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .count_drop   (count_rec_drop)
  );

endmodule
