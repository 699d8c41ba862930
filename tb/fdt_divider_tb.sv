`timescale 1ps / 1ps
module fdt_divider_tb;

  localparam int HALF_PERIOD = 444;
  localparam int DIVIDERS = 6;

  reg           clk_core = 1'b0;
  reg           pclk = 1'b0;
  reg           core_rst_n = 1'b0;
  reg           presetn = 1'b0;
  reg           div_sync = 1'b0;
  reg  [3:0]    flit_valid = 4'd0;
  reg  [511:0]  flit_data [4];
  reg  [15:0]   flit_sb [4];
  wire [22:0]   scan_out;
  wire [1:0]    trig_out;
  wire          qtr_phase;

  fdt_top dut (
    .clk_core    (clk_core),
    .div_sync    (div_sync),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .flit0_valid (flit_valid[0]),
    .flit0_data  (flit_data[0]),
    .flit0_sb    (flit_sb[0]),
    .flit1_valid (flit_valid[1]),
    .flit1_data  (flit_data[1]),
    .flit1_sb    (flit_sb[1]),
    .flit2_valid (flit_valid[2]),
    .flit2_data  (flit_data[2]),
    .flit2_sb    (flit_sb[2]),
    .flit3_valid (flit_valid[3]),
    .flit3_data  (flit_data[3]),
    .flit3_sb    (flit_sb[3]),
    .rec0_valid  (),
    .rec0_data   (),
    .rec0_ready  (1'b1),
    .rec1_valid  (),
    .rec1_data   (),
    .rec1_ready  (1'b1),
    .trig_out    (trig_out),
    .qtr_phase   (qtr_phase),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (23'd0),
    .scan_out    (scan_out)
  );

  always #HALF_PERIOD clk_core = ~clk_core;
  always #5000 pclk = ~pclk;

  // DIVIDED CLOCKS
  // One probe for each copy of a divider's clock mux, with its divider (0 to 3 the
  // partitions' /2, 4 the top's /2, 5 the top's /4). A netlist run includes the probes that
  // scripts/handoff/dividers.sh finds in it. The RTL is read flattened, as Yosys writes it.
`ifdef FDT_DIVIDER_PROBES
  `include "fdt_divider_probes.svh"
`else
  localparam int PROBES = 6;
  wire [PROBES-1:0] probe = {dut.\u_qtr_div.clk_qtr , dut.\u_half_div.clk_half ,
                             dut.\u_dec3.u_half_div.clk_half , dut.\u_dec2.u_half_div.clk_half ,
                             dut.\u_dec1.u_half_div.clk_half , dut.\u_dec0.u_half_div.clk_half };
  integer probe_divider [PROBES];
  initial begin
    for (int p = 0; p < PROBES; p = p + 1)
      probe_divider[p] = p;
  end
  task automatic probe_name(input integer p);
    case (p)
      0: $write("u_dec0 /2");
      1: $write("u_dec1 /2");
      2: $write("u_dec2 /2");
      3: $write("u_dec3 /2");
      4: $write("top /2");
      default: $write("top /4");
    endcase
  endtask
`endif

  // REFERENCE
  // The strobe passes two registers on its way to every divider and is honoured only while
  // the level's synchronized core reset is asserted, which asserts at once and releases after
  // two core edges.
  reg       sync_first = 1'b1;
  reg       sync_second = 1'b1;
  reg       strobe_top = 1'b0;
  reg       strobe_level = 1'b0;
  reg       ref_half = 1'b0;
  reg [1:0] ref_count = 2'd0;
  reg       ref_qtr = 1'b0;
  reg       ref_qtr_phase = 1'b0;
  reg       ref_known = 1'b0;
  integer   cycle = 0;
  integer   honoured = 0;
  integer   honoured_count = -1;                 // /4 count at the latest honoured strobe
  integer   ignored_shifting = 0;                // ignored strobes that would have moved the phase
  wire      strobe_honoured = strobe_level & sync_second;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sync_first  <= 1'b1;
      sync_second <= 1'b1;
    end else begin
      sync_first  <= 1'b0;
      sync_second <= sync_first;
    end
  end

  always @(posedge clk_core) begin
    cycle        <= cycle + 1;
    strobe_top   <= div_sync;
    strobe_level <= strobe_top;
    ref_qtr_phase <= strobe_honoured | (ref_count == 2'd3);
    if (strobe_level && !sync_second && ref_count != 2'd3)
      ignored_shifting <= ignored_shifting + 1;
    if (strobe_honoured) begin
      ref_half       <= 1'b0;
      ref_count      <= 2'd0;
      ref_qtr        <= 1'b0;
      ref_known      <= 1'b1;
      honoured       <= honoured + 1;
      honoured_count <= ref_count;
    end else begin
      ref_half  <= ~ref_half;
      ref_count <= ref_count + 2'd1;
      ref_qtr   <= ~ref_count[1];
    end
  end

  // PHASE AT EVERY CORE EDGE
  // Each probe is compared with the reference in the middle of every core cycle from the
  // first honoured strobe on, as is qtr_phase once the reference has run a whole /4 period.
  integer errors = 0;
  integer probe_errors [PROBES];
  integer divider_errors [DIVIDERS];
  integer phase_errors = 0;
  integer compared = 0;
  integer known_since = -1;
  reg     expected;

  initial begin
    for (int p = 0; p < PROBES; p = p + 1)
      probe_errors[p] = 0;
    for (int d = 0; d < DIVIDERS; d = d + 1)
      divider_errors[d] = 0;
  end

  always @(negedge clk_core) begin
    if (ref_known && known_since < 0)
      known_since = cycle;
    if (ref_known) begin
      compared = compared + 1;
      for (int p = 0; p < PROBES; p = p + 1) begin
        expected = (probe_divider[p] == 5) ? ref_qtr : ref_half;
        if (probe[p] !== expected) begin
          if (probe_errors[p] < 3) begin
            $write("DIVIDERS ERROR core cycle %0d: ", cycle);
            probe_name(p);
            $display(" is %b, expected %b", probe[p], expected);
          end
          probe_errors[p] = probe_errors[p] + 1;
          divider_errors[probe_divider[p]] = divider_errors[probe_divider[p]] + 1;
          errors = errors + 1;
        end
      end
      if (cycle >= known_since + 4 && qtr_phase !== ref_qtr_phase) begin
        if (phase_errors < 3)
          $display("DIVIDERS ERROR core cycle %0d: qtr_phase is %b, expected %b", cycle, qtr_phase,
                   ref_qtr_phase);
        phase_errors = phase_errors + 1;
        errors = errors + 1;
      end
    end
  end

  // TRAFFIC
  // Random beats on all four flit ports, so that resets and strobes land in traffic.
  reg     traffic = 1'b0;
  integer beats = 0;
  integer beats_in_reset = 0;

  always @(posedge clk_core)
    for (int k = 0; k < 4; k = k + 1)
      if (flit_valid[k] === 1'b1) begin
        beats = beats + 1;
        if (!core_rst_n)
          beats_in_reset = beats_in_reset + 1;
      end

  always @(negedge clk_core) begin
    for (int k = 0; k < 4; k = k + 1) begin
      flit_valid[k] <= traffic & $random;
      flit_data[k]  <= {16{$random}};
      flit_sb[k]    <= {10'd0, 2'd1, 2'd0, 1'b0, 1'b1};
    end
  end

  task automatic divider_name(input integer d);
    case (d)
      0, 1, 2, 3: $write("u_dec%0d /2", d);
      4: $write("top /2");
      default: $write("top /4");
    endcase
  endtask

  // Divider phases as 0, 1 or x, for the log
  task automatic show_phases(input string when_text);
    $write("%s: core cycle %0d, dividers", when_text, cycle);
    for (int p = 0; p < PROBES; p = p + 1) begin
      $write(" ");
      probe_name(p);
      $write("=%b", probe[p]);
    end
    if (ref_known)
      $display(", reference /2=%b /4=%b", ref_half, ref_qtr);
    else
      $display(", no strobe honoured yet");
  endtask

  // One strobe of the given length, driven between edges
  task automatic strobe(input integer cycles);
    @(negedge clk_core);
    div_sync = 1'b1;
    repeat (cycles) @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  integer   window_start;
  integer   window_end;
  integer   errors_before;
  integer   in_phase;
  string    vcd_path;

  initial begin
    for (int k = 0; k < 4; k = k + 1) begin
      flit_data[k] = 512'd0;
      flit_sb[k]   = 16'd0;
    end
    if ($value$plusargs("vcd=%s", vcd_path)) begin
      $dumpfile(vcd_path);
      $dumpvars(0, clk_core, core_rst_n, div_sync, probe, qtr_phase, ref_half, ref_qtr);
    end

`ifndef FDT_DIVIDER_PROBES
    // Different start phases, since the divider registers have no reset. The strobe
    // registers have none either, so they are cleared too, to keep the phases known.
    #1;
    dut.div_sync_q = 1'b0;
    dut.\u_dec0.u_half_div.strobe_q  = 1'b0;
    dut.\u_dec1.u_half_div.strobe_q  = 1'b0;
    dut.\u_dec2.u_half_div.strobe_q  = 1'b0;
    dut.\u_dec3.u_half_div.strobe_q  = 1'b0;
    dut.\u_half_div.strobe_q  = 1'b0;
    dut.\u_qtr_div.strobe_q  = 1'b0;
    dut.\u_dec0.u_half_div.half  = 1'b0;
    dut.\u_dec1.u_half_div.half  = 1'b1;
    dut.\u_dec2.u_half_div.half  = 1'b0;
    dut.\u_dec3.u_half_div.half  = 1'b1;
    dut.\u_half_div.half  = 1'b1;
    dut.\u_qtr_div.count_q  = 2'd1;
    dut.\u_qtr_div.qtr  = 1'b0;
`endif

    // CORE RESET WITH THE STROBE, THEN RELEASE
    // Traffic runs from the start. The strobe is held three cycles and ends four cycles before
    // the release, the least that the integration notes allow.
    traffic = 1'b1;
    repeat (6) @(negedge clk_core);
    show_phases("before the strobe");
    window_start = $time - 4 * HALF_PERIOD;
    strobe(3);
    repeat (4) @(negedge clk_core);
    #(HALF_PERIOD / 3);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    repeat (24) @(negedge clk_core);
    window_end = $time;
    show_phases("after div_sync and reset release");
    if (honoured == 0) begin
      $display("DIVIDERS ERROR the strobe in core reset was not honoured by the reference");
      errors = errors + 1;
    end

    // SECOND CORE RESET IN TRAFFIC
    // The reset starts between edges. Its strobe reaches the dividers at /4 count 2, where an
    // undisturbed divider would count on to 3, so all six must move to the new phase together.
    #(HALF_PERIOD / 2);
    core_rst_n = 1'b0;
    repeat (3) @(negedge clk_core);
    while (ref_count != 2'd3)
      @(negedge clk_core);
    errors_before = errors;
    strobe(1);
    repeat (5) @(negedge clk_core);
    #(HALF_PERIOD / 5);
    core_rst_n = 1'b1;
    repeat (24) @(negedge clk_core);
    $display("after the second reset: its strobe came at /4 count %0d and moved the phase, %0d mismatches",
             honoured_count, errors - errors_before);
    if (honoured_count == 3) begin
      $display("DIVIDERS ERROR the second strobe did not move the phase, so it shows nothing");
      errors = errors + 1;
    end

    // STROBES OUTSIDE RESET
    // One at each /4 count. Honoured, three of them would move the dividers.
    errors_before = errors;
    for (int phase = 0; phase < 4; phase = phase + 1) begin
      while (ref_count != phase)
        @(negedge clk_core);
      strobe(1);
      repeat (9) @(negedge clk_core);
    end
    show_phases("after strobes outside reset");
    $display("note: %0d of the 4 strobes outside reset would have moved the dividers if honoured",
             ignored_shifting);
    if (errors != errors_before)
      $display("DIVIDERS ERROR %0d mismatches while the strobes came outside reset", errors - errors_before);
    if (ignored_shifting < 3) begin
      $display("DIVIDERS ERROR only %0d strobes outside reset fell where they would move a divider",
               ignored_shifting);
      errors = errors + 1;
    end

    // RESULT
    in_phase = 0;
    for (int d = 0; d < DIVIDERS; d = d + 1)
      if (divider_errors[d] == 0)
        in_phase = in_phase + 1;
      else begin
        $write("DIVIDERS ERROR ");
        divider_name(d);
        $display(" out of phase at %0d core edges", divider_errors[d]);
      end
    $display("note: %0d core edges compared from core cycle %0d, %0d probes, waveform window %0d to %0d ps",
             compared, known_since, PROBES, window_start, window_end);
    $display("note: %0d flit beats driven, %0d of them in core reset", beats, beats_in_reset);
    $display("FIGURE dividers_in_phase %0d", in_phase);
    if (errors == 0 && compared > 0)
      $display("DIVIDERS PASS: all six dividers in phase at every core edge from the first strobe");
    else
      $display("DIVIDERS FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
