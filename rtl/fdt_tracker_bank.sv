// One tracker bank with its lookup queue, issue, table, valid bits, compare and record queue.
module fdt_tracker_bank #(
  parameter logic [2:0] BANK         = 3'd0,
  parameter int         DEPTH        = 8,     // lookup queue entries, a multiple of four
  parameter int         RECORD_DEPTH = 2,
  parameter int         HOLD         = 16,    // hold list entries
  parameter int         DUE_DELAY    = 16,    // core cycles from a passed bound to a retry
  parameter int         PORT_WAIT    = 4      // core cycles a due entry waits for a free port
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [15:0]      threshold,

  // Group stage
  input  logic [3:0][7:0]  write_bank,        // one-hot per member
  input  logic [3:0][3:0]  bank_rank,         // one-hot per member
  input  logic [3:0][61:0] entry,

  // Lane 3 stamp bits 9:0 of the downstream and upstream receive registers
  input  logic [1:0][9:0]  bound,

  // Completions in T2, and their outcome in T3
  output logic [10:0]      read_sequence,
  output logic             pair,
  output logic             reached,
  output logic [31:0]      pair_stamp,
  output logic [2:0]       lost,            // lookups lost on a full queue or hold list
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

  assign head   = slot[head_ptr];
  assign second = slot[head_ptr + PTR'(1)];

  // The fields that the issue decides on (stamp bits 9:0, index and kind) have registers of
  // their own, loaded as the queue moves, so that the decision starts at flip-flops and not
  // behind the queue's read multiplexers. Beyond the count they hold stale fields, which
  // nothing uses.
  localparam int KEY = 18;

  function automatic logic [KEY-1:0] key(input logic [61:0] word);
    return {word[25:16], word[7:0]};
  endfunction

  logic [KEY-1:0] head_key;
  logic [KEY-1:0] second_key;
  logic [KEY-1:0] request_key;      // the two by kind, so the hold compares start at flip-flops
  logic [KEY-1:0] completion_key;
  logic           head_kind;        // copy of the head's kind for the port candidates

  // HOLD LIST STATE
  // A request waits here while an older completion may still close the request open at
  // its location, and a completion while its own request may still arrive. A completion
  // read from the queue reserves an entry, which it keeps only if it does not pair.
  localparam int WAIT_BITS = $clog2(DUE_DELAY + PORT_WAIT);
  localparam int WAIT_LAST = DUE_DELAY + PORT_WAIT - 1;

  logic [HOLD-1:0]                hold_used;
  logic [HOLD-1:0]                hold_reserved;
  logic [HOLD-1:0]                hold_passed;
  logic [HOLD-1:0][WAIT_BITS-1:0] hold_wait;
  logic [HOLD-1:0][61:0]          hold_entry;
  logic [HOLD-1:0]                hold_kind;
  logic [HOLD-1:0][HOLD-1:0]      hold_older;      // [i][j]: entry i was taken before entry j

  // Each bank keeps its own copy of the bounds, since they are compared in every entry. The
  // copies are modules of their own, since synthesis merges equal registers.
  logic [1:0][9:0] bound_q;

  for (genvar d = 0; d < 2; d++) begin : g_bound
    fdt_bound_copy u_copy (
      .clk      (clk),
      .stamp_in (bound[d]),
      .stamp    (bound_q[d])
    );
  end

  // Sign of the difference of the low stamp bits
  function automatic logic stamp_before(input logic [9:0] early, input logic [9:0] late);
    logic [9:0] difference;
    difference = early - late;
    return difference[9];
  endfunction

  // ISSUE CANDIDATES
  // The head leaves the queue in every cycle: to its port, into the hold list, or, when it
  // must wait and no entry is free, it is lost. The entry behind it goes with it only when
  // it is the other kind and another index, so no index is issued twice.
  logic        issue_head;
  logic        other_second;
  logic [61:0]    request_candidate;
  logic [61:0]    completion_candidate;

  always_comb begin
    issue_head           = count != '0;
    other_second         = issue_head && (count > (PTR+1)'(1)) &&
                           (second_key[0] != head_key[0]) && (second_key[7:1] != head_key[7:1]);
    request_candidate    = head_kind ? second : head;
    completion_candidate = head_kind ? head : second;
  end

  // HOLD CONDITIONS
  // Lookups of one index go in one order: by timestamp, a request before a completion on
  // equal stamps, and by age within a kind on equal stamps. A lookup waits behind every held
  // entry of its index that goes first, and a request also while its location is open.
  // Retries keep the same order, so held entries never wait on each other in a cycle.
  logic            request_open;
  logic            request_wait;
  logic            completion_wait;
  logic            hold_free;
  logic [HOLD-1:0] free_slot;          // lowest free entry, one-hot
  logic            wen;
  logic [6:0]      waddr;
  logic            issue_found;

  logic [HOLD-1:0] request_same;       // entry has the request's index
  logic [HOLD-1:0] completion_same;
  logic [HOLD-1:0] request_after;      // entry's stamp before the request's
  logic [HOLD-1:0] request_equal;
  logic [HOLD-1:0] completion_before;  // completion's stamp before the entry's
  logic [HOLD-1:0] request_behind;     // entry goes before the request

  always_comb begin
    for (int i = 0; i < HOLD; i++) begin
      request_same[i]      = hold_entry[i][7:1] == request_key[7:1];
      completion_same[i]   = hold_entry[i][7:1] == completion_key[7:1];
      request_after[i]     = stamp_before(hold_entry[i][25:16], request_key[17:8]);
      request_equal[i]     = hold_entry[i][25:16] == request_key[17:8];
      completion_before[i] = stamp_before(completion_key[17:8], hold_entry[i][25:16]);
      request_behind[i]    = request_after[i] | (request_equal[i] & !hold_entry[i][0]);
    end
    request_wait    = 1'b0;
    completion_wait = 1'b0;
    for (int i = 0; i < HOLD; i++) begin
      request_wait    = request_wait | (hold_used[i] & request_same[i] & request_behind[i]);
      completion_wait = completion_wait | (hold_used[i] & completion_same[i] & !completion_before[i]);
    end
    request_open = issue_found | (wen && waddr == request_key[7:1]);
    request_wait = request_wait | request_open;

    hold_free = |(~hold_used);
    free_slot = '0;
    for (int i = HOLD - 1; i >= 0; i--) begin
      if (!hold_used[i]) begin
        free_slot = HOLD'(1) << i;
      end
    end
  end

  // RETRY
  // The due entries that may go are found in one cycle, the oldest of them is chosen in the
  // next, and it issues in the cycle after, so the issue sees the retry from registers, and
  // neither step spans the whole list. It issues when the head and the entry behind it
  // leave its port free, or in any case once a due entry that may go has waited PORT_WAIT
  // cycles: a head of its kind is then held in its place, and an entry behind the head of
  // its kind stays in the queue, so the head still leaves the queue in every cycle. Entries
  // of one index keep their order: by timestamp, a request first on equal stamps, and by age
  // within a kind on equal stamps. An entry is due DUE_DELAY cycles after the other
  // direction's bound passed it, which covers every older lookup on its way from the receive
  // registers to a decision.
  logic [HOLD-1:0] hold_due;
  logic [HOLD-1:0] hold_late;
  logic [HOLD-1:0] retry_ready;
  logic [HOLD-1:0] ready_q;            // entries found ready in the cycle before
  logic [HOLD-1:0] ready_late_q;
  logic [HOLD-1:0] retry_free;
  logic [HOLD-1:0] retry_oldest;
  logic            retry_chosen;
  logic            retry_late;
  logic            retry_go;
  logic [HOLD-1:0] retry_slot;         // the entry chosen in the cycle before
  logic            retry_kind;
  logic            retry_claimed;
  logic [HOLD-1:0] retry_pick;
  logic            retry_write;
  logic            retry_read;
  logic            swap;               // the retry takes the head's port
  logic [61:0]     retry_entry;

  logic [HOLD-1:0][HOLD-1:0] hold_first;   // [j][i]: entry j must go before entry i

  always_comb begin
    for (int i = 0; i < HOLD; i++) begin
      logic ahead;
      hold_due[i]  = hold_used[i] && !hold_reserved[i] && hold_passed[i] &&
                     hold_wait[i] >= WAIT_BITS'(DUE_DELAY - 1) && !(retry_go && retry_slot[i]);
      hold_late[i] = hold_wait[i] == WAIT_BITS'(WAIT_LAST);
      ahead = 1'b0;
      for (int j = 0; j < HOLD; j++) begin
        if (j != i) begin
          ahead = ahead | (hold_used[j] && hold_first[j][i]);
        end
      end
      retry_ready[i] = hold_due[i] && !ahead;
    end

    // An entry found ready stays ready until it leaves, and only a retry frees a due entry.
    retry_free = ready_q & ~(retry_slot & {HOLD{retry_go}});
    for (int i = 0; i < HOLD; i++) begin
      logic younger;
      younger = 1'b0;
      for (int j = 0; j < HOLD; j++) begin
        if (j != i) begin
          younger = younger | (retry_free[j] && hold_older[j][i]);
        end
      end
      retry_oldest[i] = retry_free[i] && !younger;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_bank) begin
      ready_q      <= '0;
      ready_late_q <= '0;
      retry_chosen <= 1'b0;
      retry_late   <= 1'b0;
      retry_slot   <= '0;
      retry_kind   <= 1'b0;
    end else begin
      ready_q      <= retry_ready;
      ready_late_q <= retry_ready & hold_late;
      retry_chosen <= |retry_oldest;
      retry_late   <= |(retry_free & ready_late_q);
      retry_slot   <= retry_oldest;
      retry_kind   <= |(retry_oldest & hold_kind);
    end
  end

  always_comb begin
    retry_claimed = issue_head && ((retry_kind == head_key[0]) || other_second);
    retry_go      = retry_chosen && (retry_late || !retry_claimed);
    retry_entry   = '0;
    for (int i = 0; i < HOLD; i++) begin
      retry_entry = retry_entry | (hold_entry[i] & {62{retry_slot[i]}});
    end
    retry_pick  = retry_slot & {HOLD{retry_go}};
    retry_write = retry_go && !retry_kind;
    retry_read  = retry_go && retry_kind;
    swap        = retry_go && issue_head && (retry_kind == head_key[0]);
  end

  // QUEUE ISSUE
  // At most one hold entry is taken in a cycle: a head that waits or gives its port to a
  // retry is held, and a completion that reads reserves one. A retry frees its own entry in
  // the same cycle. The entry behind the head is checked against the list as the head is and
  // issues only to a port, a completion only when the head takes no entry.
  logic head_wait;
  logic second_wait;
  logic room;
  logic head_hold;
  logic head_read;
  logic head_write;
  logic head_take;
  logic head_lost;
  logic head_unplaced;              // a completion read without a free entry
  logic second_go;
  logic second_reserve;
  logic queue_write;
  logic queue_read;
  logic queue_reserve;
  logic hold_taken;
  logic [HOLD-1:0] take_slot;
  logic [1:0] issued;

  always_comb begin
    head_wait      = head_key[0] ? completion_wait : request_wait;
    second_wait    = second_key[0] ? completion_wait : request_wait;
    room           = hold_free || retry_go;
    head_hold      = issue_head && (head_wait || swap);
    head_read      = issue_head && head_key[0] && !head_wait && !swap;
    head_write     = issue_head && !head_key[0] && !head_wait && !swap;
    head_take      = (head_hold || head_read) && room;
    head_lost      = head_hold && !room;
    head_unplaced  = head_read && !room;
    second_go      = other_second && !second_wait && !(retry_go && retry_kind != head_key[0]) &&
                     (!second_key[0] || (!head_take && room));
    second_reserve = second_go && second_key[0];
    queue_write    = head_write || (second_go && !second_key[0]);
    queue_read     = head_read || second_reserve;
    queue_reserve  = (head_read && room) || second_reserve;
    hold_taken     = head_take || second_reserve;
    take_slot      = hold_free ? free_slot : retry_pick;
    issued         = {1'b0, issue_head} + {1'b0, second_go};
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
  logic [2:0] lost_queue;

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
      lost_queue <= 3'd0;
    end else begin
      head_ptr <= head_ptr + PTR'(issued);
      count    <= left + (PTR+1)'(taken_count);
      lost_queue <= {2'b00, miss[0]} + {2'b00, miss[1]} + {2'b00, miss[2]} + {2'b00, miss[3]} +
                    {2'b00, head_lost};
    end
  end

  // ISSUE REGISTERS
  // After the issue the head and the entry behind it are the oldest entries left, and the
  // first ones written in this cycle where fewer are left.
  logic [KEY-1:0] third;
  logic [KEY-1:0] fourth;
  logic [KEY-1:0] new_first;
  logic [KEY-1:0] new_second;
  logic [KEY-1:0] head_next;
  logic [KEY-1:0] second_next;
  logic           issue_load;
  logic           issue_clk;

  assign third      = key(slot[head_ptr + PTR'(2)]);
  assign fourth     = key(slot[head_ptr + PTR'(3)]);
  assign new_first  = key(column_data[tail[1:0]]);
  assign new_second = key(column_data[tail[1:0] + 2'd1]);

  always_comb begin
    issue_load = count != '0;
    for (int n = 0; n < 4; n++) begin
      issue_load = issue_load | write_bank[n][BANK];
    end

    case (issued)
      2'd0: begin
        head_next   = new_first;
        second_next = new_second;
      end
      2'd1: begin
        head_next   = count > (PTR+1)'(1) ? second_key : new_first;
        second_next = count > (PTR+1)'(2) ? third : count > (PTR+1)'(1) ? new_first : new_second;
      end
      default: begin
        head_next   = count > (PTR+1)'(2) ? third : new_first;
        second_next = count > (PTR+1)'(3) ? fourth : count > (PTR+1)'(2) ? new_first : new_second;
      end
    endcase
  end

  fdt_clk_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    head_key       <= head_next;
    second_key     <= second_next;
    request_key    <= head_next[0] ? second_next : head_next;
    completion_key <= head_next[0] ? head_next : second_next;
  end

  // The head's kind selects 124 bits of port data, so that select has a register of its own.
  fdt_kind_copy u_kind (
    .clk     (issue_clk),
    .kind_in (head_next[0]),
    .kind    (head_kind)
  );

  // BANK PORTS
  // The issued request goes to the write port and the issued completion to the read port.
  // Tag bits 9:0 are rebuilt from the location for the table and the record.
  logic        write_issue;
  logic        read_issue;
  logic        port_load;
  logic [61:0] write_entry;
  logic [61:0] read_entry;

  assign write_issue = queue_write || retry_write;
  assign read_issue  = queue_read || retry_read;

  // The port registers load whenever the head or a retry may issue, which the issue's
  // decision only narrows. Everything that reads them is qualified by the registered issue
  // (wen, ren and the T1 valid flags), so their value in other cycles is never used, and the
  // clock gates' enables come from registers instead of the decision.
  assign port_load   = issue_head || retry_go;
  assign write_entry = retry_write ? retry_entry : request_candidate;
  assign read_entry  = retry_read ? retry_entry : completion_candidate;

  function automatic logic [15:0] full_tag(logic [61:0] word);
    logic [9:0] location;
    location = {word[7:1], BANK};
    return {word[15:10], location ^ {2'b00, word[15:10], word[9:8]}};
  endfunction

  logic [63:0] wdata;
  logic        ren;
  logic [6:0]  raddr;
  logic [61:0] port_info;        // sequence, direction, timestamp, tag and class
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
    .enable      (port_load),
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
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    raddr     <= read_entry[7:1];
    port_info <= {read_entry[59], read_entry[57:48], read_entry[58], read_entry[47:16], full_tag(read_entry),
                  read_entry[9:8]};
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
  logic [61:0] read_info;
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

  assign read_sequence = read_info[61:51];

  // VALID BITS
  logic       close;            // the pair flag's copy for the valid bits
  logic       write_found;
  logic       read_found;
  logic [6:0] pair_index;

  fdt_tracker_valid u_valid (
    .clk         (clk),
    .reset       (reset_bank),
    .scan_en     (scan_en),
    .write_early (waddr),
    .read_early  (raddr),
    .write_valid (write_valid),
    .write_index (write_index),
    .write_found (write_found),
    .read_index  (read_index),
    .read_found  (read_found),
    .issue_index (request_key[7:1]),
    .issue_found (issue_found),
    .clear_valid (close),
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

  // RESERVED ENTRY OF THE READ
  logic [HOLD-1:0] read_slot;
  logic [HOLD-1:0] compare_slot;
  logic            read_unplaced;
  logic            compare_unplaced;

  always_ff @(posedge clk) begin
    if (reset_bank) begin
      read_slot        <= '0;
      compare_slot     <= '0;
      read_unplaced    <= 1'b0;
      compare_unplaced <= 1'b0;
    end else begin
      read_slot        <= take_slot & {HOLD{queue_reserve}};
      compare_slot     <= read_slot;
      read_unplaced    <= head_unplaced;
      compare_unplaced <= read_unplaced;
    end
  end

  // COMPARE
  logic [39:0] pair_fields;
  logic        settled;
  logic        read_lost;

  fdt_tracker_compare u_compare (
    .clk         (clk),
    .reset       (reset_bank),
    .scan_en     (scan_en),
    .lookup      (read_valid),
    .last_try    (compare_slot == '0),
    .unplaced    (compare_unplaced),
    .index       (read_index),
    .entry       (rdata),
    .found       (read_found),
    .cls         (read_info[1:0]),
    .tag         (read_info[17:2]),
    .stamp       (read_info[49:18]),
    .direction   (read_info[50]),
    .threshold   (threshold),
    .settled     (settled),
    .pair        (pair),
    .close       (close),
    .unmatched   (unmatched),
    .lost        (read_lost),
    .pair_index  (pair_index),
    .reached     (reached),
    .pair_stamp  (pair_stamp),
    .pair_fields (pair_fields)
  );

  assign lost = lost_queue + {2'b00, read_lost};

  // HOLD LIST UPDATE
  // An entry is taken at issue and visible from the next cycle. A reserved entry is given
  // up when its completion settles at the compare and is held otherwise. A retried entry
  // leaves at its issue, and a lookup held in its place in that cycle takes it.
  logic [HOLD-1:0] hold_take;
  logic [HOLD-1:0] hold_load;          // the entry that a take would use
  logic [HOLD-1:0] hold_passes;

  // The entry behind the head takes an entry only as a completion behind a request that
  // is written, so the source is chosen without the list's free flags.
  logic hold_from_head;

  assign hold_from_head = head_key[0] || !second_key[0] || request_wait || swap;

  always_comb begin
    hold_take = take_slot & {HOLD{hold_taken}};
    hold_load = take_slot & {HOLD{issue_head}};
    for (int i = 0; i < HOLD; i++) begin
      logic wait_up;
      logic [9:0] limit;
      wait_up        = hold_entry[i][0] ^ (hold_entry[i][9:8] != 2'd1);
      limit          = bound_q[wait_up];
      hold_passes[i] = hold_entry[i][0] ? stamp_before(hold_entry[i][25:16], limit)
                                        : !stamp_before(limit, hold_entry[i][25:16]);
    end
  end

  // The due count and passed flag of an entry load whenever the head issues into it, as do
  // its order registers below, which the take only narrows, so that the issue's decision
  // drives the used and reserved flags alone. An entry loaded without a take is free after
  // the cycle, and its count and order are read only while it is used and written again
  // when it is taken.
  always_ff @(posedge clk) begin
    if (reset_bank) begin
      hold_used     <= '0;
      hold_reserved <= '0;
      hold_passed   <= '0;
      hold_wait     <= '0;
    end else begin
      for (int i = 0; i < HOLD; i++) begin
        if (hold_take[i]) begin
          hold_used[i]     <= 1'b1;
          hold_reserved[i] <= queue_reserve;
        end else if (retry_pick[i] || (compare_slot[i] && settled)) begin
          hold_used[i]     <= 1'b0;
          hold_reserved[i] <= 1'b0;
        end else if (compare_slot[i]) begin
          hold_reserved[i] <= 1'b0;
        end

        if (hold_load[i]) begin
          hold_passed[i] <= 1'b0;
          hold_wait[i]   <= '0;
        end else if (hold_used[i] && !hold_reserved[i] && !retry_pick[i] && !compare_slot[i]) begin
          hold_passed[i] <= hold_passed[i] || hold_passes[i];
          if (hold_passed[i] && hold_wait[i] != WAIT_BITS'(WAIT_LAST)) begin
            hold_wait[i] <= hold_wait[i] + WAIT_BITS'(1);
          end
        end
      end
    end
  end

  // Entries are taken in the order of the queue, so a new entry is younger than every other.
  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD; i++) begin
      for (int j = 0; j < HOLD; j++) begin
        if (hold_load[i]) begin
          hold_older[i][j] <= 1'b0;
        end else if (hold_load[j]) begin
          hold_older[i][j] <= 1'b1;
        end
      end
    end
  end

  // RETRY ORDER
  // A held entry never changes, so its order against another entry of its index is fixed
  // when the later of the two is taken, from the issue's own compares of the new entry.
  logic            new_kind;
  logic [HOLD-1:0] new_same;
  logic [HOLD-1:0] new_behind;         // the entry goes before the new one

  always_comb begin
    new_kind = hold_from_head ? head_key[0] : second_key[0];
    for (int j = 0; j < HOLD; j++) begin
      new_same[j]   = new_kind ? completion_same[j] : request_same[j];
      new_behind[j] = new_kind ? !completion_before[j] : request_behind[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD; i++) begin
      for (int j = 0; j < HOLD; j++) begin
        if (j != i && hold_load[i]) begin
          hold_first[j][i] <= new_same[j] && new_behind[j];
          hold_first[i][j] <= new_same[j] && !new_behind[j];
        end
      end
    end
  end

  // The entry that a take would use loads whenever the head issues, which the take only
  // narrows: the word of a free or retried entry is read nowhere after this cycle (every use
  // is qualified by hold_used, and an entry's order registers are written again when it is
  // taken), so the gate's enable does not wait for the issue's decision.
  for (genvar i = 0; i < HOLD; i++) begin : gen_hold
    logic        hold_clk;
    logic [61:0] hold_q;

    fdt_clk_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[i]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= hold_from_head ? head : second;
    end

    assign hold_entry[i] = hold_q;
    assign hold_kind[i]  = hold_q[0];
  end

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
