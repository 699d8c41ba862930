// Flit decoder partition for one link direction.
module fdt_dec #(
  parameter int LANE_QUEUE_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         div_sync,
  input  logic         flit_valid,
  input  logic [511:0] flit_data,
  input  logic [15:0]  flit_sb,
  output logic [3:0]   msg_valid,
  output logic [511:0] msg_data,
  output logic         half_phase,
  input  logic         cfg_enable,
  input  logic [3:0]   cfg_stat_sel,
  output logic [31:0]  stat_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LANES = 4;
  localparam int DATA_WIDTH = 160;
  localparam int INFO_WIDTH = 7;

  logic         core_reset;
  logic         clk_half;
  logic         half_state;
  logic         strobe_honoured;

  logic         beat_valid;
  logic         beat_first;
  logic [15:0]  beat_code;
  logic [511:0] beat_data;
  logic [31:0]  beat_stamp;
  logic [31:0]  ingress_bound;
  logic         event_flit;
  logic         event_beat;
  logic         event_framing;
  logic         event_other;

  logic [511:0] slot_data;
  logic [31:0]  slot_stamp;
  logic [15:0]  slot_code;
  logic [11:0]  slot_count;
  logic [9:0]   slot_pick_word0;
  logic [9:0]   slot_pick_word1;
  logic [9:0]   slot_pick_word2;
  logic [9:0]   slot_pick_word3;
  logic [3:0]   entry_valid;
  logic         credit_valid;
  logic [2:0]   event_reserved;

  logic [LANES-1:0] lane_write;
  logic [639:0]     lane_write_data;
  logic [27:0]      lane_write_info;
  logic [LANES-1:0] lane_full;
  logic [LANES-1:0] lane_nonempty;
  logic [LANES-1:0] lane_pop;
  logic [639:0]     lane_head;
  logic [27:0]      lane_head_info;
  logic [2:0]       event_slot_drop;
  logic [4:0]       event_message_drop;

  logic         take_first;
  logic         take_second;
  logic         second_from_next;
  logic [11:0]  first_select;
  logic [11:0]  second_select;
  logic [2:0]   next_select;
  logic [127:0] first_slot;
  logic [31:0]  first_stamp;
  logic [127:0] next_slot;
  logic [31:0]  next_stamp;
  logic [31:0]  bound;

  logic [255:0] even_records;
  logic [1:0]   even_valid;
  logic [255:0] odd_records;
  logic [1:0]   odd_valid;
  logic [1:0]   sent_valid;
  logic [5:0]   sent_channel;
  logic [79:0]  balance;

  // RESET AND DIVIDER
  fdt_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (core_rst_n),
    .reset    (core_reset)
  );

  fdt_half_div u_half_div (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .strobe_in       (div_sync),
    .test_mode       (test_mode),
    .clk_half        (clk_half),
    .half_phase      (half_phase),
    .half_state      (half_state),
    .strobe_honoured (strobe_honoured)
  );

  // INGRESS
  // Sideband bits 15:6 are reserved and not registered.
  fdt_dec_ingress u_ingress (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .strobe_honoured  (strobe_honoured),
    .scan_en          (scan_en),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .flit_sb          (flit_sb[5:0]),
    .cfg_enable       (cfg_enable),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_code        (beat_code),
    .beat_data        (beat_data),
    .beat_stamp       (beat_stamp),
    .ingress_bound    (ingress_bound),
    .event_flit       (event_flit),
    .event_beat       (event_beat),
    .event_framing    (event_framing),
    .event_other      (event_other)
  );

  // HEADER DECODE
  fdt_dec_header u_header (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_code        (beat_code),
    .beat_data        (beat_data),
    .beat_stamp       (beat_stamp),
    .slot_data        (slot_data),
    .slot_stamp       (slot_stamp),
    .slot_code        (slot_code),
    .slot_count       (slot_count),
    .slot_pick_word0  (slot_pick_word0),
    .slot_pick_word1  (slot_pick_word1),
    .slot_pick_word2  (slot_pick_word2),
    .slot_pick_word3  (slot_pick_word3),
    .entry_valid      (entry_valid),
    .credit_valid     (credit_valid),
    .event_reserved   (event_reserved)
  );

  // CREDITS AND LANE QUEUES
  fdt_dec_credit u_credit (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .credit_valid  (credit_valid),
    .credit_return (slot_data[99:60]),
    .sent_valid    (sent_valid),
    .sent_channel  (sent_channel),
    .balance       (balance)
  );

  fdt_dec_lane_write u_lane_write (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .slot_data          (slot_data),
    .slot_stamp         (slot_stamp),
    .slot_code          (slot_code),
    .slot_count         (slot_count),
    .slot_pick_word0    (slot_pick_word0),
    .slot_pick_word1    (slot_pick_word1),
    .slot_pick_word2    (slot_pick_word2),
    .slot_pick_word3    (slot_pick_word3),
    .entry_valid        (entry_valid),
    .lane_full          (lane_full),
    .lane_write         (lane_write),
    .lane_write_data    (lane_write_data),
    .lane_write_info    (lane_write_info),
    .event_slot_drop    (event_slot_drop),
    .event_message_drop (event_message_drop)
  );

  fdt_dec_lane_queue #(
    .DEPTH      (LANE_QUEUE_DEPTH),
    .WIDTH      (DATA_WIDTH),
    .INFO_WIDTH (INFO_WIDTH)
  ) u_lane0 (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .write      (lane_write[0]),
    .write_data (lane_write_data[0 +: DATA_WIDTH]),
    .write_info (lane_write_info[0 +: INFO_WIDTH]),
    .pop        (lane_pop[0]),
    .head_data  (lane_head[0 +: DATA_WIDTH]),
    .head_info  (lane_head_info[0 +: INFO_WIDTH]),
    .nonempty   (lane_nonempty[0]),
    .full       (lane_full[0])
  );

  fdt_dec_lane_queue #(
    .DEPTH      (LANE_QUEUE_DEPTH),
    .WIDTH      (DATA_WIDTH),
    .INFO_WIDTH (INFO_WIDTH)
  ) u_lane1 (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .write      (lane_write[1]),
    .write_data (lane_write_data[DATA_WIDTH +: DATA_WIDTH]),
    .write_info (lane_write_info[INFO_WIDTH +: INFO_WIDTH]),
    .pop        (lane_pop[1]),
    .head_data  (lane_head[DATA_WIDTH +: DATA_WIDTH]),
    .head_info  (lane_head_info[INFO_WIDTH +: INFO_WIDTH]),
    .nonempty   (lane_nonempty[1]),
    .full       (lane_full[1])
  );

  fdt_dec_lane_queue #(
    .DEPTH      (LANE_QUEUE_DEPTH),
    .WIDTH      (DATA_WIDTH),
    .INFO_WIDTH (INFO_WIDTH)
  ) u_lane2 (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .write      (lane_write[2]),
    .write_data (lane_write_data[2*DATA_WIDTH +: DATA_WIDTH]),
    .write_info (lane_write_info[2*INFO_WIDTH +: INFO_WIDTH]),
    .pop        (lane_pop[2]),
    .head_data  (lane_head[2*DATA_WIDTH +: DATA_WIDTH]),
    .head_info  (lane_head_info[2*INFO_WIDTH +: INFO_WIDTH]),
    .nonempty   (lane_nonempty[2]),
    .full       (lane_full[2])
  );

  fdt_dec_lane_queue #(
    .DEPTH      (LANE_QUEUE_DEPTH),
    .WIDTH      (DATA_WIDTH),
    .INFO_WIDTH (INFO_WIDTH)
  ) u_lane3 (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .write      (lane_write[3]),
    .write_data (lane_write_data[3*DATA_WIDTH +: DATA_WIDTH]),
    .write_info (lane_write_info[3*INFO_WIDTH +: INFO_WIDTH]),
    .pop        (lane_pop[3]),
    .head_data  (lane_head[3*DATA_WIDTH +: DATA_WIDTH]),
    .head_info  (lane_head_info[3*INFO_WIDTH +: INFO_WIDTH]),
    .nonempty   (lane_nonempty[3]),
    .full       (lane_full[3])
  );

  // MESSAGE CHOICE
  fdt_dec_compact u_compact (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .head_data        (lane_head),
    .head_info        (lane_head_info),
    .head_valid       (lane_nonempty),
    .slot_valid       (|entry_valid),
    .slot_stamp       (slot_stamp),
    .ingress_bound    (ingress_bound),
    .pop              (lane_pop),
    .take_first       (take_first),
    .take_second      (take_second),
    .second_from_next (second_from_next),
    .first_select     (first_select),
    .second_select    (second_select),
    .next_select      (next_select),
    .first_slot       (first_slot),
    .first_stamp      (first_stamp),
    .next_slot        (next_slot),
    .next_stamp       (next_stamp),
    .bound            (bound)
  );

  // RECORD EXTRACTION
  fdt_dec_extract u_extract (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .half_state       (half_state),
    .take_first       (take_first),
    .take_second      (take_second),
    .second_from_next (second_from_next),
    .first_select     (first_select),
    .second_select    (second_select),
    .next_select      (next_select),
    .first_slot       (first_slot),
    .first_stamp      (first_stamp),
    .next_slot        (next_slot),
    .next_stamp       (next_stamp),
    .bound            (bound),
    .even_records     (even_records),
    .even_valid       (even_valid),
    .odd_records      (odd_records),
    .odd_valid        (odd_valid),
    .sent_valid       (sent_valid),
    .sent_channel     (sent_channel)
  );

  // HALF-RATE OUTPUT
  fdt_dec_out u_out (
    .clk_core     (clk_core),
    .clk_half     (clk_half),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .half_state   (half_state),
    .even_records (even_records),
    .even_valid   (even_valid),
    .odd_records  (odd_records),
    .odd_valid    (odd_valid),
    .msg_valid    (msg_valid),
    .msg_data     (msg_data)
  );

  // STATISTICS
  fdt_dec_stats u_stats (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .event_flit         (event_flit),
    .event_beat         (event_beat),
    .sent_valid         (sent_valid),
    .event_slot_drop    (event_slot_drop),
    .event_message_drop (event_message_drop),
    .event_reserved     (event_reserved),
    .event_framing      (event_framing),
    .event_other        (event_other),
    .balance            (balance),
    .cfg_stat_sel       (cfg_stat_sel),
    .stat_data          (stat_data)
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
