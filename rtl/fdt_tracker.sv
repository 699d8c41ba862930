// Tag tracker of one link: group stage, eight bank columns and the record drain.
module fdt_tracker (
  input  logic             clk,
  input  logic             reset,             // from the synchronizer, registered here per unit
  input  logic             scan_en,
  input  logic             half_state,
  input  logic [15:0]      trig_thresh,

  // Receive registers
  input  logic [3:0]       down_valid,
  input  logic [3:0][22:0] down_head,
  input  logic [3:0][31:0] down_stamp,
  input  logic [3:0]       up_valid,
  input  logic [3:0][22:0] up_head,
  input  logic [3:0][31:0] up_stamp,

  // Pair records, registered at the end of T3
  output logic [3:0]       in_valid,
  output logic [255:0]     in_record,
  output logic [35:0]      in_time_high,

  // Pairs made in T3, by bank, for the trigger
  output logic [7:0]       pair,
  output logic [7:0]       pair_reached,
  output logic [7:0][7:0]  pair_older,
  output logic [7:0][2:0]  pair_position,
  output logic [7:0][31:0] pair_stamp,

  // Events of the last cycle for the link counters
  output logic [2:0]       other_step,
  output logic [4:0]       lost_step,
  output logic [3:0]       displaced_step,
  output logic [3:0]       unmatched_step,
  output logic [3:0]       pair_step,
  output logic [3:0]       drop_step
);

  // LOCAL RESET
  // One registered copy of the reset beside each link-wide unit, and one in each bank.
  logic reset_group;
  logic reset_drain;
  logic reset_count;

  fdt_reset_copy u_reset_group (
    .clk      (clk),
    .reset_in (reset),
    .reset    (reset_group)
  );

  fdt_reset_copy u_reset_drain (
    .clk      (clk),
    .reset_in (reset),
    .reset    (reset_drain)
  );

  fdt_reset_copy u_reset_count (
    .clk      (clk),
    .reset_in (reset),
    .reset    (reset_count)
  );

  // GROUP STAGE
  logic [3:0][7:0]  write_bank;
  logic [3:0][3:0]  bank_rank;
  logic [3:0][61:0] entry;

  fdt_tracker_group u_group (
    .clk         (clk),
    .reset       (reset_group),
    .half_state  (half_state),
    .down_valid  (down_valid),
    .down_head   (down_head),
    .down_stamp  (down_stamp),
    .up_valid    (up_valid),
    .up_head     (up_head),
    .up_stamp    (up_stamp),
    .write_bank  (write_bank),
    .bank_rank   (bank_rank),
    .entry       (entry),
    .other_count (other_step)
  );

  // THRESHOLD
  // Copied beside the banks, since the register block stands at the centre of the die. A
  // write takes effect one cycle later.
  logic [15:0] threshold;

  always_ff @(posedge clk) begin
    threshold <= trig_thresh;
  end

  // BOUNDS
  // Lane 3 holds the youngest stamp field of a half-rate word, so it bounds what its
  // direction sends later. Each bank registers its low bits beside its hold list.
  logic [1:0][9:0] bound;

  assign bound[0] = down_stamp[3][9:0];
  assign bound[1] = up_stamp[3][9:0];

  // BANKS
  logic [7:0][10:0] read_sequence;
  logic [7:0][2:0]  lost;
  logic [7:0]       displaced;
  logic [7:0]       unmatched;
  logic [7:0]       dropped;
  logic [7:0]       record_valid;
  logic [7:0][71:0] record;
  logic [7:0]       record_take;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    fdt_tracker_bank #(
      .BANK (3'(b))
    ) u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .threshold     (threshold),
      .write_bank    (write_bank),
      .bank_rank     (bank_rank),
      .entry         (entry),
      .bound         (bound),
      .read_sequence (read_sequence[b]),
      .pair          (pair[b]),
      .reached       (pair_reached[b]),
      .pair_stamp    (pair_stamp[b]),
      .lost          (lost[b]),
      .displaced     (displaced[b]),
      .unmatched     (unmatched[b]),
      .dropped       (dropped[b]),
      .record_valid  (record_valid[b]),
      .record        (record[b]),
      .record_take   (record_take[b])
    );
  end

  // AGE OF EACH CYCLE'S PAIRS
  fdt_tracker_age u_age (
    .clk           (clk),
    .reset         (reset_count),
    .read_sequence (read_sequence),
    .pair          (pair),
    .older         (pair_older),
    .position      (pair_position),
    .pair_count    (pair_step)
  );

  // RECORDS
  fdt_tracker_drain u_drain (
    .clk          (clk),
    .reset        (reset_drain),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .record_take  (record_take),
    .in_valid     (in_valid),
    .in_record    (in_record),
    .in_time_high (in_time_high)
  );

  // EVENT COUNTS
  logic [4:0] lost_sum;
  logic [3:0] displaced_sum;
  logic [3:0] unmatched_sum;
  logic [3:0] dropped_sum;

  always_comb begin
    lost_sum      = 5'd0;
    displaced_sum = 4'd0;
    unmatched_sum = 4'd0;
    dropped_sum   = 4'd0;
    for (int b = 0; b < 8; b++) begin
      lost_sum      = lost_sum + {2'b00, lost[b]};
      displaced_sum = displaced_sum + {3'b000, displaced[b]};
      unmatched_sum = unmatched_sum + {3'b000, unmatched[b]};
      dropped_sum   = dropped_sum + {3'b000, dropped[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_count) begin
      lost_step      <= 5'd0;
      displaced_step <= 4'd0;
      unmatched_step <= 4'd0;
      drop_step      <= 4'd0;
    end else begin
      lost_step      <= lost_sum;
      displaced_step <= displaced_sum;
      unmatched_step <= unmatched_sum;
      drop_step      <= dropped_sum;
    end
  end

endmodule
