// Record buffer of one link: up to four pair records in and two out per core cycle.
module fdt_capture_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   in_valid,
  input  logic [255:0] in_record,
  input  logic [35:0]  in_time_high,
  input  logic         lost_ahead,     // a pair made with this cycle's records was dropped ahead
  input  logic [1:0]   head_take,      // head records taken by the packer in this cycle
  output logic [1:0]   head_valid,
  output logic [127:0] head_record,
  output logic [8:0]   head_time_high, // of the oldest head record
  output logic [1:0]   head_mark,      // upper time bits differ from the record stored before
  output logic [2:0]   drop_count      // records dropped on a full buffer in this cycle
);

  localparam int ROWS = 9;
  localparam int DEPTH = 4 * ROWS;
  localparam int ENTRY_BITS = 74;      // mark, time bits 31:23, record

  // INPUT REGISTER
  logic [3:0]  arrive_valid;
  logic [63:0] arrive_record [4];
  logic [8:0]  arrive_high [4];
  logic [3:0]  arrive_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_valid <= 4'b0000;
    end else begin
      arrive_valid <= in_valid;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : gen_arrive
    fdt_clk_gate u_arrive_gate (
      .clk         (clk),
      .enable      (in_valid[r]),
      .test_enable (scan_en),
      .gclk        (arrive_clk[r])
    );

    logic [63:0] record_q;
    logic [8:0]  high_q;

    always_ff @(posedge arrive_clk[r]) begin
      record_q <= in_record[64*r +: 64];
      high_q   <= in_time_high[9*r +: 9];
    end

    assign arrive_record[r] = record_q;
    assign arrive_high[r]   = high_q;
  end

  // ADMISSION
  // Valid bits are packed from bit 0, so the records that fit are always a prefix.
  logic [3:0]  room;                   // room[r]: at least r+1 entries free
  logic [3:0]  accepted;
  logic [3:0]  dropped;
  logic [2:0]  accepted_count;
  logic [3:0]  mark;
  logic [8:0]  last_high;
  logic        drop_seen;

  assign accepted = arrive_valid & room;
  assign dropped  = arrive_valid & ~room;

  always_comb begin
    accepted_count = 3'd0;
    drop_count     = 3'd0;
    for (int r = 0; r < 4; r++) begin
      accepted_count = accepted_count + {2'b00, accepted[r]};
      drop_count     = drop_count + {2'b00, dropped[r]};
    end
  end

  // The first record stored after a drop is marked, so that it gets a time record. Pairs
  // dropped in the bank record queues count as drops here, in the cycle in which the records
  // made with them arrive.
  always_comb begin
    mark[0] = drop_seen | lost_ahead | (arrive_high[0] != last_high);
    for (int r = 1; r < 4; r++) begin
      mark[r] = arrive_high[r] != arrive_high[r-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_seen <= 1'b0;
    end else if (|dropped || (lost_ahead && !(|accepted))) begin
      drop_seen <= 1'b1;
    end else if (|accepted) begin
      drop_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_high <= 9'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (accepted[r]) begin
          last_high <= arrive_high[r];
        end
      end
    end
  end

  // STORE
  // Entry p of the buffer is row p/4 of bank p%4. The up to four records of a cycle go to
  // consecutive entries and so to four different banks, which lets every bank share one
  // input mux among its rows. Pointers are kept as row and column, so the wrap at nine
  // rows is a compare on the row alone.
  logic [3:0]            write_row;
  logic [1:0]            write_column;
  logic [3:0]            write_row_next;   // write_row + 1, wrapped
  logic [ENTRY_BITS-1:0] arrive_entry [4];
  logic [ENTRY_BITS-1:0] bank_out [4];     // entry of each bank at or after the read pointer
  logic [3:0]            read_row_index;
  logic [1:0]            read_column;      // encoded from read_bank
  logic [3:0]            read_row_ahead [3];  // read_row_index + 0, 1 and 2, wrapped
  logic [ROWS-1:0]       read_row [4];     // row of each bank at or after the read pointer, one-hot
  logic [3:0]            read_bank;        // bank of the read pointer, one-hot
  logic [1:0]            refill;           // records moved to the head registers

  assign write_row_next = (write_row == 4'(ROWS - 1)) ? 4'd0 : write_row + 4'd1;
  assign read_column    = {read_bank[3] | read_bank[2], read_bank[3] | read_bank[1]};

  always_comb begin
    read_row_ahead[0] = read_row_index;
    read_row_ahead[1] = (read_row_index == 4'(ROWS - 1)) ? 4'd0 : read_row_index + 4'd1;
    case (read_row_index)
      4'(ROWS - 2): read_row_ahead[2] = 4'd0;
      4'(ROWS - 1): read_row_ahead[2] = 4'd1;
      default:      read_row_ahead[2] = read_row_index + 4'd2;
    endcase
  end

  for (genvar r = 0; r < 4; r++) begin : gen_arrive_entry
    assign arrive_entry[r] = {mark[r], arrive_high[r], arrive_record[r]};
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic [1:0]            source;      // input record that lands in this bank
    logic [3:0]            write_entry_row;
    logic [3:0]            read_entry_row [3];  // for each refill count
    logic                  bank_write;
    logic [ENTRY_BITS-1:0] bank_in;
    logic [ENTRY_BITS-1:0] row_value [ROWS];

    assign source          = 2'(b) - write_column;
    assign write_entry_row = (2'(b) < write_column) ? write_row_next : write_row;
    assign bank_write      = accepted[source];
    assign bank_in         = arrive_entry[source];

    for (genvar f = 0; f < 3; f++) begin : gen_refill
      logic [2:0] moved;                // column of the read pointer after f records
      logic [1:0] step;                 // rows from the read pointer to this bank's entry

      assign moved             = {1'b0, read_column} + 3'(f);
      assign step              = {1'b0, moved[2]} + {1'b0, 2'(b) < moved[1:0]};
      assign read_entry_row[f] = read_row_ahead[step];
    end

    for (genvar i = 0; i < ROWS; i++) begin : gen_row
      logic                  row_clk;
      logic [ENTRY_BITS-1:0] value;

      fdt_clk_gate u_row_gate (
        .clk         (clk),
        .enable      (bank_write & (write_entry_row == 4'(i))),
        .test_enable (scan_en),
        .gclk        (row_clk)
      );

      always_ff @(posedge row_clk) begin
        value <= bank_in;
      end

      assign row_value[i] = value;
    end

    // Rows are registered one-hot with the read pointer, worked out for each refill count in
    // parallel, to keep the adders and the row decode out of the read mux (run top-09).
    always_ff @(posedge clk) begin
      if (reset) begin
        read_row[b] <= ROWS'(1);
      end else begin
        case (refill)
          2'd1:    read_row[b] <= ROWS'(1) << read_entry_row[1];
          2'd2:    read_row[b] <= ROWS'(1) << read_entry_row[2];
          default: read_row[b] <= ROWS'(1) << read_entry_row[0];
        endcase
      end
    end

    always_comb begin
      bank_out[b] = '0;
      for (int i = 0; i < ROWS; i++) begin
        bank_out[b] = bank_out[b] | ({ENTRY_BITS{read_row[b][i]}} & row_value[i]);
      end
    end
  end

  // HEAD REGISTERS
  // The two oldest records wait here so that the packer decides from registers alone.
  logic [5:0]            occupancy;
  logic [ENTRY_BITS-1:0] oldest;
  logic [ENTRY_BITS-1:0] second;
  logic [ENTRY_BITS-1:0] head [2];
  logic [ENTRY_BITS-1:0] head_d [2];
  logic [1:0]            head_valid_d;
  logic [1:0]            head_count;
  logic [1:0]            remain;
  logic                  have_one;
  logic                  have_two;
  logic [1:0]            head_clk;

  always_comb begin
    oldest = '0;
    second = '0;
    for (int b = 0; b < 4; b++) begin
      oldest = oldest | ({ENTRY_BITS{read_bank[b]}} & bank_out[b]);
      second = second | ({ENTRY_BITS{read_bank[(b + 3) % 4]}} & bank_out[b]);
    end
  end
  assign have_one   = occupancy != 6'd0;
  assign have_two   = occupancy > 6'd1;
  assign head_count = {1'b0, head_valid[0]} + {1'b0, head_valid[1]};
  assign remain     = head_count - head_take;

  always_comb begin
    case (remain)
      2'd0: begin
        refill          = have_two ? 2'd2 : {1'b0, have_one};
        head_d[0]       = oldest;
        head_d[1]       = second;
        head_valid_d[0] = have_one;
        head_valid_d[1] = have_two;
      end
      2'd1: begin
        refill          = {1'b0, have_one};
        head_d[0]       = (head_take == 2'd0) ? head[0] : head[1];
        head_d[1]       = oldest;
        head_valid_d[0] = 1'b1;
        head_valid_d[1] = have_one;
      end
      default: begin
        refill          = 2'd0;
        head_d[0]       = head[0];
        head_d[1]       = head[1];
        head_valid_d[0] = 1'b1;
        head_valid_d[1] = 1'b1;
      end
    endcase
  end

  for (genvar h = 0; h < 2; h++) begin : gen_head
    logic [ENTRY_BITS-1:0] value;

    fdt_clk_gate u_head_gate (
      .clk         (clk),
      .enable      (remain != 2'd2),
      .test_enable (scan_en),
      .gclk        (head_clk[h])
    );

    always_ff @(posedge head_clk[h]) begin
      value <= head_d[h];
    end

    assign head[h]                 = value;
    assign head_record[64*h +: 64] = value[63:0];
    assign head_mark[h]            = value[73];
  end

  assign head_time_high = head[0][72:64];

  // POINTERS AND OCCUPANCY
  // The room flags for the next cycle are worked out for each refill count in parallel,
  // which keeps the packer's decision off the long end of the occupancy sum.
  logic [6:0] occupancy_sum;
  logic [3:0] room_refill [3];

  assign occupancy_sum = {1'b0, occupancy} + {4'b0000, accepted_count};

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      for (int r = 0; r < 4; r++) begin
        room_refill[f][r] = occupancy_sum <= 7'(DEPTH - 1 - r + f);
      end
    end
  end

  logic [2:0] write_column_sum;
  logic [2:0] read_column_sum;

  assign write_column_sum = {1'b0, write_column} + accepted_count;
  assign read_column_sum  = {1'b0, read_column} + {1'b0, refill};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row      <= 4'd0;
      write_column   <= 2'd0;
      read_row_index <= 4'd0;
      read_bank      <= 4'b0001;
      occupancy      <= 6'd0;
      room           <= 4'b1111;
      head_valid     <= 2'b00;
    end else begin
      write_column <= write_column_sum[1:0];
      if (write_column_sum[2]) begin
        write_row <= write_row_next;
      end
      if (read_column_sum[2]) begin
        read_row_index <= read_row_ahead[1];
      end
      case (refill)
        2'd1:    read_bank <= {read_bank[2:0], read_bank[3]};
        2'd2:    read_bank <= {read_bank[1:0], read_bank[3:2]};
        default: read_bank <= read_bank;
      endcase
      occupancy  <= 6'(occupancy_sum - {5'b00000, refill});
      head_valid <= head_valid_d;
      case (refill)
        2'd1:    room <= room_refill[1];
        2'd2:    room <= room_refill[2];
        default: room <= room_refill[0];
      endcase
    end
  end

endmodule
