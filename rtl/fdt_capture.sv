// Capture path of one link from pair records to the record port.
module fdt_capture (
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         clk_qtr,
  input  logic         core_reset,        // from the synchronizer, registered here per unit
  input  logic         scan_en,
  input  logic [1:0]   qtr_count,
  input  logic         half_state,
  input  logic [3:0]   in_valid,
  input  logic [255:0] in_record,
  input  logic [35:0]  in_time_high,   // bits 31:23 of each record's completion timestamp
  input  logic         lost_step,      // pair records dropped in the bank record queues
  output logic         rec_valid,
  output logic [511:0] rec_data,
  input  logic         rec_ready,
  output logic [31:0]  count_drop
);

  // RECORD BUFFER
  // A pair dropped in a bank record queue is known one cycle before the records made with it
  // reach the buffer's input registers, so the flag is registered once more to meet them.
  logic         lost_ahead;
  logic [1:0]   head_take;
  logic [1:0]   head_valid;
  logic [127:0] head_record;
  logic [8:0]   head_time_high;
  logic [1:0]   head_mark;
  logic [2:0]   buffer_drops;

  // LOCAL RESET
  // One registered copy of the reset beside each unit (see fdt_link).
  logic reset_buffer;
  logic reset_packer;
  logic reset_fifo;
  logic reset_count;

  fdt_reset_copy u_reset_buffer (
    .clk      (clk_core),
    .reset_in (core_reset),
    .reset    (reset_buffer)
  );

  fdt_reset_copy u_reset_packer (
    .clk      (clk_core),
    .reset_in (core_reset),
    .reset    (reset_packer)
  );

  fdt_reset_copy u_reset_fifo (
    .clk      (clk_core),
    .reset_in (core_reset),
    .reset    (reset_fifo)
  );

  fdt_reset_copy u_reset_count (
    .clk      (clk_core),
    .reset_in (core_reset),
    .reset    (reset_count)
  );

  always_ff @(posedge clk_core) begin
    if (reset_buffer) begin
      lost_ahead <= 1'b0;
    end else begin
      lost_ahead <= lost_step;
    end
  end

  fdt_capture_buffer u_buffer (
    .clk            (clk_core),
    .reset          (reset_buffer),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_record      (in_record),
    .in_time_high   (in_time_high),
    .lost_ahead     (lost_ahead),
    .head_take      (head_take),
    .head_valid     (head_valid),
    .head_record    (head_record),
    .head_time_high (head_time_high),
    .head_mark      (head_mark),
    .drop_count     (buffer_drops)
  );

  // PACKER
  logic          fifo_full;
  logic          word_valid;
  logic          word_bank;
  logic [1023:0] bank_data;
  logic [3:0]    word_drops;

  fdt_capture_packer u_packer (
    .clk            (clk_core),
    .reset          (reset_packer),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_record    (head_record),
    .head_time_high (head_time_high),
    .head_mark      (head_mark),
    .head_take      (head_take),
    .fifo_full      (fifo_full),
    .word_valid     (word_valid),
    .word_bank      (word_bank),
    .bank_data      (bank_data),
    .drop_pairs     (word_drops)
  );

  // CAPTURE FIFO
  fdt_capture_fifo u_fifo (
    .clk_core   (clk_core),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .reset      (reset_fifo),
    .scan_en    (scan_en),
    .qtr_count  (qtr_count),
    .word_valid (word_valid),
    .word_bank  (word_bank),
    .bank_data  (bank_data),
    .full       (fifo_full),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

  // DROP COUNTER
  // The upper 24 bits take a precomputed increment when the low byte carries, which keeps
  // the 32-bit add short. The low byte carries at most once in 21 cycles, and the
  // increment follows the upper bits one cycle after they change.
  logic [3:0]  drop_amount;
  logic [7:0]  drop_low;
  logic [23:0] drop_high;
  logic [23:0] drop_high_next;          // drop_high + 1
  logic [8:0]  low_sum;
  logic        drop_clk;
  logic        drop_high_clk;

  // Both drop counts are registered before they are added, since the packer's count comes
  // late in the cycle from the buffer's head (run top-28).
  logic [2:0] buffer_drops_q;
  logic [3:0] word_drops_q;

  always_ff @(posedge clk_core) begin
    if (reset_count) begin
      buffer_drops_q <= 3'd0;
      word_drops_q   <= 4'd0;
      drop_amount    <= 4'd0;
    end else begin
      buffer_drops_q <= buffer_drops;
      word_drops_q   <= word_drops;
      drop_amount    <= {1'b0, buffer_drops_q} + word_drops_q;
    end
  end

  always_ff @(posedge clk_core) begin
    drop_high_next <= drop_high + 24'd1;
  end

  assign low_sum = {1'b0, drop_low} + {5'd0, drop_amount};

  fdt_clk_gate u_drop_gate (
    .clk         (clk_core),
    .enable      (reset_count | (drop_amount != 4'd0)),
    .test_enable (scan_en),
    .gclk        (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (reset_count) begin
      drop_low <= 8'd0;
    end else begin
      drop_low <= low_sum[7:0];
    end
  end

  fdt_clk_gate u_drop_high_gate (
    .clk         (clk_core),
    .enable      (reset_count | low_sum[8]),
    .test_enable (scan_en),
    .gclk        (drop_high_clk)
  );

  always_ff @(posedge drop_high_clk) begin
    if (reset_count) begin
      drop_high <= 24'd0;
    end else begin
      drop_high <= drop_high_next;
    end
  end

  assign count_drop = {drop_high, drop_low};

endmodule
