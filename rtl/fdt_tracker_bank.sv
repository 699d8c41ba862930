// One tracker bank with its lookup queue, issue, table, valid bits, compare and record queue.
module fdt_tracker_bank #(
  parameter logic [2:0] BANK         = 3'd0,
  parameter int         DEPTH        = 8,     // lookup queue entries, a multiple of four
  parameter int         RECORD_DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [15:0]      threshold,

  // Group stage
  input  logic [3:0][7:0]  write_bank,        // one-hot per member
  input  logic [3:0][3:0]  bank_rank,         // one-hot per member
  input  logic [3:0][61:0] entry,

  // Completions in T2, and their outcome in T3
  output logic [9:0]       read_sequence,
  output logic             pair,
  output logic             reached,
  output logic [31:0]      pair_stamp,
  output logic [2:0]       lost,            // lookups of this group lost on a full queue
  output logic             displaced,
  output logic             unmatched,
  output logic             dropped,         // pair lost on a full record queue

  // Record queue head, taken by the drain
  output logic             record_valid,
  output logic [71:0]      record,
  input  logic             record_take
);

  localparam int COLUMNS = 4;
  localparam int PTR     = $clog2(DEPTH);

  // LOCAL RESET
  logic reset_bank;

  fdt_reset_copy u_reset (
    .clk      (clk),
    .reset_in (reset),
    .reset    (reset_bank)
  );

  // QUEUE STATE
  // Entry fields: kind 0 (1 for a completion), index 7:1, class 9:8, tag bits 15:10,
  // timestamp 47:16, and 61:48 the record index and opcode or the direction and sequence.
  logic [DEPTH-1:0][61:0] slot;
  logic [PTR-1:0]         head_ptr;
  logic [PTR:0]           count;

  logic [61:0] head;
  logic [61:0] second;
  logic [PTR-1:0] second_ptr;

  assign second_ptr = head_ptr + PTR'(1);
  assign head       = slot[head_ptr];
  assign second     = slot[second_ptr];

  // ISSUE
  // The head issues in every cycle. The entry behind it goes with it when it is the other
  // kind and another index, so the two ports are used and no index is issued twice.
  logic issue_head;
  logic issue_second;
  logic [1:0] issued;

  always_comb begin
    issue_head   = count != '0;
    issue_second = issue_head && (count > (PTR+1)'(1)) &&
                   (second[0] != head[0]) && (second[7:1] != head[7:1]);
    issued       = {1'b0, issue_head} + {1'b0, issue_second};
  end

  // QUEUE WRITE
  // A group writes at most four entries, which fall into four different columns, so each
  // column takes one member. The space counts the head as gone, since it always issues, but
  // not the entry behind it, which keeps the issue compare off the write path.
  logic [PTR:0]     left;
  logic [PTR:0]     space;
  logic [3:0]       take;
  logic [3:0]       miss;
  logic [PTR-1:0]   tail;

  assign left  = count - (PTR+1)'(issued);
  assign space = (PTR+1)'(DEPTH) - count + (PTR+1)'(count != '0);
  assign tail  = head_ptr + count[PTR-1:0];

  // Rank k fits when k is below the space, and it goes to entry tail + k, in column
  // (tail + k) mod 4. The tail is local and early, so the late one-hot rank meets it in the
  // last gates before the entries. A column's data does not wait for the fit, since only
  // the entry's clock gate uses it.
  logic [3:0] fits;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fits[k] = (PTR+1)'(k) < space;
    end
    for (int n = 0; n < 4; n++) begin
      take[n] = write_bank[n][BANK] && |(bank_rank[n] & fits);
      miss[n] = write_bank[n][BANK] && !take[n];
    end
  end

  logic [DEPTH-1:0]         write_slot;
  logic [COLUMNS-1:0][61:0] column_data;

  always_comb begin
    write_slot  = '0;
    column_data = '0;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 4; k++) begin
        logic [PTR-1:0] place;
        place = tail + PTR'(k);
        if (take[n] && bank_rank[n][k]) begin
          write_slot[place] = 1'b1;
        end
        for (int c = 0; c < COLUMNS; c++) begin
          if (write_bank[n][BANK] && bank_rank[n][k] && place[1:0] == 2'(c)) begin
            column_data[c] = column_data[c] | entry[n];
          end
        end
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_slot
    logic        slot_clk;
    logic [61:0] slot_q;

    fdt_clk_gate u_gate (
      .clk         (clk),
      .enable      (write_slot[e]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= column_data[e % COLUMNS];
    end

    assign slot[e] = slot_q;
  end

  logic [2:0] taken_count;

  always_comb begin
    taken_count = 3'd0;
    for (int n = 0; n < 4; n++) begin
      taken_count = taken_count + {2'b00, take[n]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_bank) begin
      head_ptr <= '0;
      count    <= '0;
      lost     <= 3'd0;
    end else begin
      head_ptr <= head_ptr + PTR'(issued);
      count    <= left + (PTR+1)'(taken_count);
      lost     <= {2'b00, miss[0]} + {2'b00, miss[1]} + {2'b00, miss[2]} + {2'b00, miss[3]};
    end
  end

  // BANK PORTS
  // The issued request goes to the write port and the issued completion to the read port.
  // Tag bits 9:0 are rebuilt from the location for the table and the record.
  logic        write_issue;
  logic        read_issue;
  logic [61:0] write_entry;
  logic [61:0] read_entry;

  assign write_issue = (issue_head && !head[0]) || (issue_second && !second[0]);
  assign read_issue  = (issue_head && head[0]) || (issue_second && second[0]);
  assign write_entry = head[0] ? second : head;
  assign read_entry  = head[0] ? head : second;

  function automatic logic [15:0] full_tag(logic [61:0] word);
    logic [9:0] location;
    location = {word[7:1], BANK};
    return {word[15:10], location ^ {2'b00, word[15:10], word[9:8]}};
  endfunction

  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic        ren;
  logic [6:0]  raddr;
  logic [60:0] port_info;        // sequence, direction, timestamp, tag and class
  logic        write_clk;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (reset_bank) begin
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      wen <= write_issue;
      ren <= read_issue;
    end
  end

  fdt_clk_gate u_write_gate (
    .clk         (clk),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // Table word: class 1:0, tag 17:2, opcode 21:18, request timestamp 53:22, record index 63:54
  always_ff @(posedge write_clk) begin
    waddr <= write_entry[7:1];
    wdata <= {write_entry[61:52], write_entry[47:16], write_entry[51:48], full_tag(write_entry), write_entry[9:8]};
  end

  fdt_clk_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    raddr     <= read_entry[7:1];
    port_info <= {read_entry[57:48], read_entry[58], read_entry[47:16], full_tag(read_entry), read_entry[9:8]};
  end

  // TABLE
  logic [63:0] rdata;

  fdt_sram_rf128x64 u_table (
    .clk   (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata)
  );

  // T1 REGISTERS
  // The table is read and written at the end of T1, and the lookups move on to their compare.
  logic        write_valid;
  logic [6:0]  write_index;
  logic        read_valid;
  logic [6:0]  read_index;
  logic [60:0] read_info;
  logic        info_clk;

  always_ff @(posedge clk) begin
    if (reset_bank) begin
      write_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      write_valid <= wen;
      read_valid  <= ren;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= waddr;
    read_index  <= raddr;
  end

  fdt_clk_gate u_info_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gclk        (info_clk)
  );

  always_ff @(posedge info_clk) begin
    read_info <= port_info;
  end

  assign read_sequence = read_info[60:51];

  // VALID BITS
  logic       write_found;
  logic       read_found;
  logic [6:0] pair_index;

  fdt_tracker_valid u_valid (
    .clk         (clk),
    .reset       (reset_bank),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_index (write_index),
    .write_found (write_found),
    .read_index  (read_index),
    .read_found  (read_found),
    .clear_valid (pair),
    .clear_index (pair_index)
  );

  // A request that finds its location open displaces the request held there. The flag is
  // registered before it is counted, to keep the count off the valid-bit read path.
  always_ff @(posedge clk) begin
    if (reset_bank) begin
      displaced <= 1'b0;
    end else begin
      displaced <= write_valid & write_found;
    end
  end

  // COMPARE
  logic [39:0] pair_fields;

  fdt_tracker_compare u_compare (
    .clk         (clk),
    .reset       (reset_bank),
    .scan_en     (scan_en),
    .lookup      (read_valid),
    .index       (read_index),
    .entry       (rdata),
    .found       (read_found),
    .cls         (read_info[1:0]),
    .tag         (read_info[17:2]),
    .stamp       (read_info[49:18]),
    .direction   (read_info[50]),
    .threshold   (threshold),
    .pair        (pair),
    .unmatched   (unmatched),
    .pair_index  (pair_index),
    .reached     (reached),
    .pair_stamp  (pair_stamp),
    .pair_fields (pair_fields)
  );

  // RECORD QUEUE
  // Pairs of this bank wait here for the drain. The space is counted after this cycle's take.
  localparam int RPTR = $clog2(RECORD_DEPTH);

  logic [RECORD_DEPTH-1:0][71:0] held_record;
  logic [RPTR-1:0]               record_head;
  logic [RPTR:0]                 record_count;
  logic                          record_room;
  logic                          record_write;
  logic [RPTR-1:0]               record_tail;

  assign record_valid = record_count != '0;
  assign record       = held_record[record_head];
  assign record_room  = (record_count - (RPTR+1)'(record_take)) < (RPTR+1)'(RECORD_DEPTH);
  assign record_write = pair && record_room;
  assign record_tail  = record_head + record_count[RPTR-1:0];

  for (genvar r = 0; r < RECORD_DEPTH; r++) begin : gen_record
    logic        record_clk;
    logic [71:0] record_q;

    fdt_clk_gate u_gate (
      .clk         (clk),
      .enable      (record_write && record_tail == RPTR'(r)),
      .test_enable (scan_en),
      .gclk        (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= {pair_stamp, pair_fields};
    end

    assign held_record[r] = record_q;
  end

  always_ff @(posedge clk) begin
    if (reset_bank) begin
      record_head  <= '0;
      record_count <= '0;
      dropped      <= 1'b0;
    end else begin
      record_head  <= record_head + RPTR'(record_take);
      record_count <= record_count - (RPTR+1)'(record_take) + (RPTR+1)'(record_write);
      dropped      <= pair && !record_room;
    end
  end

endmodule
