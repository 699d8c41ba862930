// Lane queue of packed message slots.
module fdt_dec_lane_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 167
) (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             nonempty,
  output logic             full
);

  localparam int SPLIT = WIDTH / 2;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] write_ptr;        // one-hot
  logic [DEPTH-1:0] read_ptr;         // one-hot
  logic [DEPTH-1:0] read_ptr_low;     // copies of read_ptr for the head mux
  logic [DEPTH-1:0] read_ptr_high;
  logic [DEPTH-1:0] read_ptr_next;
  logic [3:0]       level;

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    fdt_clk_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write & write_ptr[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= write_data;
    end

    assign entry[e] = entry_q;
  end

  // HEAD
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data[SPLIT-1:0]     |= entry[e][SPLIT-1:0] & {SPLIT{read_ptr_low[e]}};
      head_data[WIDTH-1:SPLIT] |= entry[e][WIDTH-1:SPLIT] & {(WIDTH-SPLIT){read_ptr_high[e]}};
    end
  end

  // POINTERS AND LEVEL
  assign read_ptr_next = pop ? {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]} : read_ptr;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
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
    if (core_reset) begin
      read_ptr_low <= DEPTH'(1);
    end else begin
      read_ptr_low <= read_ptr_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_ptr_high <= DEPTH'(1);
    end else begin
      read_ptr_high <= read_ptr_next;
    end
  end

endmodule
