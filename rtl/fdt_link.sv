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

  // LOCAL RESET
  // The core reset is registered once more beside each unit, here and inside the tracker
  // and the capture path, so that each reset tree starts near its registers. The copies are
  // modules of their own because synthesis merges equal registers across the links (run
  // top-05). Every unit leaves reset one core cycle after the synchronizer.
  logic reset_receive;
  logic reset_trigger;
  logic reset_count;

  fdt_reset_copy u_reset_receive (
    .clk      (clk_core),
    .reset_in (core_reset),
    .reset    (reset_receive)
  );

  fdt_reset_copy u_reset_trigger (
    .clk      (clk_core),
    .reset_in (core_reset),
    .reset    (reset_trigger)
  );

  fdt_reset_copy u_reset_count (
    .clk      (clk_core),
    .reset_in (core_reset),
    .reset    (reset_count)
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
    if (reset_receive) begin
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
  logic [3:0]       in_valid;
  logic [255:0]     in_record;
  logic [35:0]      in_time_high;
  logic [7:0]       pair;
  logic [7:0]       pair_reached;
  logic [7:0][7:0]  pair_older;
  logic [7:0][2:0]  pair_position;
  logic [7:0][31:0] pair_stamp;
  logic [2:0]       other_step;
  logic [4:0]       lost_step;
  logic [3:0]       displaced_step;
  logic [3:0]       unmatched_step;
  logic [3:0]       pair_step;
  logic [3:0]       drop_step;

  fdt_tracker u_tracker (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .half_state     (half_state),
    .trig_thresh    (trig_thresh),
    .down_valid     (down_valid_q),
    .down_head      (down_head_q),
    .down_stamp     (down_stamp_q),
    .up_valid       (up_valid_q),
    .up_head        (up_head_q),
    .up_stamp       (up_stamp_q),
    .in_valid       (in_valid),
    .in_record      (in_record),
    .in_time_high   (in_time_high),
    .pair           (pair),
    .pair_reached   (pair_reached),
    .pair_older     (pair_older),
    .pair_position  (pair_position),
    .pair_stamp     (pair_stamp),
    .other_step     (other_step),
    .lost_step      (lost_step),
    .displaced_step (displaced_step),
    .unmatched_step (unmatched_step),
    .pair_step      (pair_step),
    .drop_step      (drop_step)
  );

  // TRIGGER
  fdt_trigger u_trigger (
    .clk          (clk_core),
    .reset        (reset_trigger),
    .scan_en      (scan_en),
    .trig_enable  (trig_enable),
    .trig_clear   (trig_clear),
    .pair         (pair),
    .reached      (pair_reached),
    .older        (pair_older),
    .position     (pair_position),
    .stamp        (pair_stamp),
    .pair_total   (count_pairs),
    .trig_out     (trig_out),
    .event_time   (event_time),
    .event_count  (event_count)
  );

  // COUNTERS
  // Pairs are counted one cycle after the trigger has seen them, since it reads the count of
  // earlier pairs.
  fdt_link_counter #(.STEP_BITS(4)) u_count_pairs (
    .clk     (clk_core),
    .reset   (reset_count),
    .scan_en (scan_en),
    .step    (pair_step),
    .count   (count_pairs)
  );

  fdt_link_counter #(.STEP_BITS(4)) u_count_unmatched (
    .clk     (clk_core),
    .reset   (reset_count),
    .scan_en (scan_en),
    .step    (unmatched_step),
    .count   (count_unmatched)
  );

  fdt_link_counter #(.STEP_BITS(4)) u_count_displaced (
    .clk     (clk_core),
    .reset   (reset_count),
    .scan_en (scan_en),
    .step    (displaced_step),
    .count   (count_displaced)
  );

  fdt_link_counter #(.STEP_BITS(5)) u_count_lost (
    .clk     (clk_core),
    .reset   (reset_count),
    .scan_en (scan_en),
    .step    (lost_step),
    .count   (count_lost)
  );

  fdt_link_counter #(.STEP_BITS(3)) u_count_other (
    .clk     (clk_core),
    .reset   (reset_count),
    .scan_en (scan_en),
    .step    (other_step),
    .count   (count_other)
  );

  // CAPTURE
  logic [31:0] capture_drops;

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
    .lost_step    (drop_step != 4'd0),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .count_drop   (capture_drops)
  );

  // Records dropped ahead of the capture unit, when more than twelve wait, are added to its count.
  logic [31:0] order_drops;

  fdt_link_counter #(.STEP_BITS(4)) u_count_order_drops (
    .clk     (clk_core),
    .reset   (reset_count),
    .scan_en (scan_en),
    .step    (drop_step),
    .count   (order_drops)
  );

  always_ff @(posedge clk_core) begin
    if (reset_count) begin
      count_rec_drop <= 32'd0;
    end else begin
      count_rec_drop <= capture_drops + order_drops;
    end
  end

endmodule
