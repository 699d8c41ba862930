// Lane queue of packed message slots, with the head's slot code and count in a register.
module fdt_dec_lane_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 160,
  parameter int INFO_WIDTH = 7
) (
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  input  logic [INFO_WIDTH-1:0] write_info,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [INFO_WIDTH-1:0] head_info,
  output logic                  nonempty,
  output logic                  full
);

  localparam int SPLIT = WIDTH / 2;

  logic                  local_reset;
  logic [WIDTH-1:0]      entry [DEPTH];
  logic [INFO_WIDTH-1:0] info [DEPTH];
  logic [DEPTH-1:0]      entry_clk;
  logic [DEPTH-1:0]      write_ptr;        // one-hot
  logic [DEPTH-1:0]      read_ptr;         // one-hot
  logic [DEPTH-1:0]      read_ptr_low;     // copies of read_ptr for the head mux
  logic [DEPTH-1:0]      read_ptr_high;
  logic [DEPTH-1:0]      read_ptr_next;
  logic [DEPTH-1:0]      second_ptr;
  logic [INFO_WIDTH-1:0] second_info;
  logic [3:0]            level;

  // Local copy of the core reset, to keep the reset fan-out inside the unit.
  (* keep *)
  always_ff @(posedge clk_core) begin
    local_reset <= core_reset;
  end

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] entry_q;

    fdt_clk_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write & write_ptr[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= write_data;
    end

    assign entry[e] = entry_q;
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write && write_ptr[e]) begin
        info[e] <= write_info;
      end
    end
  end

  // HEAD
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data[SPLIT-1:0]     |= entry[e][SPLIT-1:0] & {SPLIT{read_ptr_low[e]}};
      head_data[WIDTH-1:SPLIT] |= entry[e][WIDTH-1:SPLIT] & {(WIDTH-SPLIT){read_ptr_high[e]}};
    end
  end

  // The head's info is prepared a cycle ahead, since it feeds the choice of messages.
  always_comb begin
    second_ptr  = {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
    second_info = '0;
    for (int e = 0; e < DEPTH; e++) begin
      second_info |= info[e] & {INFO_WIDTH{second_ptr[e]}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop && level > 4'd1) begin
      head_info <= second_info;
    end else if (pop || level == 4'd0) begin
      head_info <= write_info;
    end
  end

  // POINTERS AND LEVEL
  assign read_ptr_next = pop ? second_ptr : read_ptr;

  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      write_ptr <= DEPTH'(1);
      read_ptr  <= DEPTH'(1);
      level     <= '0;
      nonempty  <= 1'b0;
      full      <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      read_ptr <= read_ptr_next;
      case ({write, pop})
        2'b10: begin
          level    <= level + 4'd1;
          nonempty <= 1'b1;
          full     <= (level == 4'(DEPTH - 1));
        end
        2'b01: begin
          level    <= level - 4'd1;
          nonempty <= (level != 4'd1);
          full     <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      read_ptr_low <= DEPTH'(1);
    end else begin
      read_ptr_low <= read_ptr_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      read_ptr_high <= DEPTH'(1);
    end else begin
      read_ptr_high <= read_ptr_next;
    end
  end

endmodule
