// Drain of the bank record queues: four records a cycle, taken in rotation.
module fdt_tracker_drain (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Bank record queue heads
  input  logic [7:0]       record_valid,
  input  logic [7:0][71:0] record,           // completion timestamp, saturation, request time 15:0, tag, opcode, direction, class
  output logic [7:0]       record_take,

  // Record buffer inputs
  output logic [3:0]       in_valid,
  output logic [255:0]     in_record,
  output logic [35:0]      in_time_high
);

  // ROTATION
  // The search starts one bank further on in each cycle, so no queue waits behind the others.
  logic [2:0] start;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 3'd0;
    end else begin
      start <= start + 3'd1;
    end
  end

  // Each queue counts the waiting queues ahead of it in this cycle's search order.
  logic [7:0][3:0] ahead;
  logic [3:0]      total;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] sum;
      sum = 4'd0;
      for (int d = 1; d < 8; d++) begin
        logic [2:0] other;
        logic [2:0] distance;
        other    = 3'(b - d);
        distance = other - start;
        if (distance < 3'(b - start)) begin
          sum = sum + {3'b000, record_valid[other]};
        end
      end
      ahead[b] = sum;
    end
    total = 4'd0;
    for (int b = 0; b < 8; b++) begin
      total = total + {3'b000, record_valid[b]};
    end
  end

  logic [3:0]       valid_next;
  logic [3:0][71:0] out_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      record_take[b] = record_valid[b] && ahead[b] < 4'd4;
    end
    for (int p = 0; p < 4; p++) begin
      logic [71:0] word;
      word = '0;
      for (int b = 0; b < 8; b++) begin
        word = word | ({72{record_valid[b] && ahead[b] == 4'(p)}} & record[b]);
      end
      out_next[p]   = word;
      valid_next[p] = total > 4'(p);
    end
  end

  // OUTPUT REGISTERS
  // The latency of each record is taken from the held fields, to keep the subtraction ahead
  // of the record buffer's input register rather than in front of these registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 4'b0000;
    end else begin
      in_valid <= valid_next;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_out
    logic        out_clk;
    logic [71:0] out_q;
    logic [15:0] latency;

    fdt_clk_gate u_gate (
      .clk         (clk),
      .enable      (valid_next[p]),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_q <= out_next[p];
    end

    assign latency                = out_q[39] ? 16'hFFFF : (out_q[55:40] - out_q[38:23]);
    assign in_record[64*p +: 64]  = {out_q[62:40], latency, out_q[22:0], 2'b00};
    assign in_time_high[9*p +: 9] = out_q[71:63];
  end

endmodule
