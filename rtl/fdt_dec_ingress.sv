// Flit port input registers, beat framing and the ingress timestamp.
module fdt_dec_ingress #(
  parameter int FLIT_GAP = 8            // idle core cycles that close an open flit
) (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         strobe_honoured,
  input  logic         scan_en,
  input  logic         flit_valid,
  input  logic [511:0] flit_data,
  input  logic [5:0]   flit_sb,
  input  logic         cfg_enable,
  output logic         beat_valid,
  output logic         beat_first,
  output logic [15:0]  beat_code,       // layout codes of the beat's four slots
  output logic [511:0] beat_data,
  output logic [31:0]  beat_stamp,
  output logic [31:0]  ingress_bound,   // no message still to come from ingress is older
  output logic         event_flit,
  output logic         event_beat,
  output logic         event_framing,
  output logic         event_other
);

  localparam logic [1:0] PROTOCOL_CXL = 2'd1;

  logic         in_valid;
  logic [511:0] in_data;
  logic         in_first;
  logic         in_size;         // 1: 256-byte flit
  logic [1:0]   in_beat;
  logic [1:0]   in_protocol;
  logic         enable_q;
  logic [31:0]  timestamp;
  logic         flit_open;
  logic [1:0]   next_beat;
  logic [$clog2(FLIT_GAP)-1:0] gap_count;
  logic         gap_close;
  logic [31:0]  flit_stamp;
  logic         flit_later;      // later beats of the open flit may carry messages
  logic [47:0]  layout_later;    // codes of generic slots 4 to 15
  logic [15:0]  later_code;
  logic [15:0]  code;
  logic         first_expected;
  logic         next_expected;
  logic         framed;
  logic         is_cxl;
  logic         accept;
  logic         accept_first;
  logic         flit_clk;
  logic         beat_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    in_data     <= flit_data;
    in_first    <= flit_sb[0];
    in_size     <= flit_sb[1];
    in_beat     <= flit_sb[3:2];
    in_protocol <= flit_sb[5:4];
    enable_q    <= cfg_enable;
  end

  // TIMESTAMP
  // No reset: the counter is aligned across levels by the honoured strobe alone.
  always_ff @(posedge clk_core) begin
    if (strobe_honoured) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // FRAMING
  assign first_expected = in_first & ~flit_open & (in_beat == 2'd0);
  assign next_expected  = ~in_first & flit_open & (in_beat == next_beat);
  assign framed         = enable_q & (first_expected | next_expected);
  assign is_cxl         = (in_protocol == PROTOCOL_CXL);
  assign accept         = in_valid & framed & is_cxl;
  assign accept_first   = in_valid & framed & in_first;

  // A beat dropped for framing or while disabled closes the open flit. So do cfg_enable 0
  // and FLIT_GAP cycles without a beat, because an open flit holds the bound at its stamp
  // and so stops the other direction's lookups at the top.
  assign gap_close = ~in_valid & flit_open & enable_q & (gap_count == $bits(gap_count)'(FLIT_GAP - 1));

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      flit_open <= 1'b0;
      next_beat <= 2'd0;
      gap_count <= '0;
    end else if (in_valid) begin
      gap_count <= '0;
      if (!framed) begin
        flit_open <= 1'b0;
      end else if (in_first) begin
        flit_open <= in_size;
        next_beat <= 2'd1;
      end else begin
        flit_open <= (next_beat != 2'd3);
        next_beat <= next_beat + 2'd1;
      end
    end else begin
      gap_count <= flit_open ? gap_count + 1'b1 : '0;
      if (!enable_q || gap_close) begin
        flit_open <= 1'b0;
      end
    end
  end

  // FLIT STAMP AND LAYOUT
  // A first beat of another protocol clears the layout, so the later beats of its flit carry no messages.
  fdt_clk_gate u_flit_gate (
    .clk         (clk_core),
    .enable      (accept_first),
    .test_enable (scan_en),
    .gclk        (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_stamp   <= timestamp;
    layout_later <= is_cxl ? in_data[59:12] : 48'd0;
    flit_later   <= is_cxl & in_size & (|in_data[59:12]);
  end

  // SLOT CODES
  // Generic slot g = 4b + s takes its code from header bits 4g-1:4g-4.
  always_comb begin
    case (in_beat)
      2'd2:    later_code = layout_later[31:16];
      2'd3:    later_code = layout_later[47:32];
      default: later_code = layout_later[15:0];
    endcase
    code = in_first ? {in_data[11:0], 4'd0} : later_code;
  end

  // BEAT TO HEADER DECODE
  fdt_clk_gate u_beat_gate (
    .clk         (clk_core),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first  <= in_first;
    beat_code   <= code;
    beat_data   <= in_data;
    beat_stamp  <= in_first ? timestamp : flit_stamp;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      beat_valid       <= 1'b0;
      event_flit       <= 1'b0;
      event_beat       <= 1'b0;
      event_framing    <= 1'b0;
      event_other      <= 1'b0;
    end else begin
      beat_valid       <= accept;
      event_flit       <= accept & in_first;
      event_beat       <= accept;
      event_framing    <= (in_valid & ~framed) | gap_close;
      event_other      <= in_valid & framed & ~is_cxl;
    end
  end

  // BOUND
  // The beat register, then the open flit, whose later beats take the first beat's
  // timestamp however long they are delayed, then the next beat at the counter.
  always_comb begin
    if (beat_valid) begin
      ingress_bound = beat_stamp;
    end else if (flit_open && flit_later) begin
      ingress_bound = flit_stamp;
    end else begin
      ingress_bound = timestamp;
    end
  end

endmodule
