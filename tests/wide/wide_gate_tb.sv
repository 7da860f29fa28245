module wide_gate_tb;

  localparam int MACROS = 3;
  localparam int REPORT_LIMIT = 12;

  sablefish_tb bench ();

  // MACRO PINS
  wire [MACROS-1:0] macro_clk;
  wire [MACROS-1:0] macro_ce;

  assign macro_clk[0] = bench.dut.u_buffer.u_half0_sram.u_macro.clk;
  assign macro_clk[1] = bench.dut.u_buffer.u_half1_sram.u_macro.clk;
  assign macro_clk[2] = bench.dut.u_buffer.u_extra_sram.u_macro.clk;

  assign macro_ce[0] = bench.dut.u_buffer.u_half0_sram.u_macro.ce_in;
  assign macro_ce[1] = bench.dut.u_buffer.u_half1_sram.u_macro.ce_in;
  assign macro_ce[2] = bench.dut.u_buffer.u_extra_sram.u_macro.ce_in;

  string macro_name [MACROS] = '{"u_half0_sram", "u_half1_sram", "u_extra_sram"};

  // FACTOR BUFFER PORTS
  wire         clk        = bench.dut.u_buffer.clk;
  wire         stall      = bench.dut.u_buffer.stall;
  wire         read_want  = bench.dut.u_buffer.read_want;
  wire         lane_valid = bench.dut.u_buffer.lane_valid;
  wire [255:0] lane_row   = bench.dut.u_buffer.lane_row;
  wire [63:0]  lane_logit = bench.dut.u_buffer.lane_logit;
  wire [7:0]   lane_scale = bench.dut.u_buffer.lane_scale;
  wire [15:0]  lane_beat  = bench.dut.u_buffer.lane_beat;
  wire         scan_en    = bench.dut.u_buffer.scan_en;

  // RUN SETTINGS
  longint cycle_limit = 0;                   // 0: until the testbench ends
  bit     gate_check = 1'b0;
  string  trace_name = "";
  int     trace_file = 0;

  initial begin
    void'($value$plusargs("gate_cycles=%d", cycle_limit));
    gate_check = $test$plusargs("gate_check");
    if ($value$plusargs("lane_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) $fatal(1, "cannot open the lane trace %s", trace_name);
    end
  end

  // EDGE COUNTS
  int edges [MACROS] = '{default: 0};

  for (genvar m = 0; m < MACROS; m++) begin : g_edges
    always @(posedge macro_clk[m]) edges[m]++;
  end

  // CYCLE CHECK
  // The edges of a cycle are counted up to a quarter period after its rising clk edge, so that an
  // edge in the same time step as clk, or one at the falling edge, lands in a known window.
  longint cycle = 0;
  longint checked = 0;
  longint unknown_start = 0;
  longint unknown_late = 0;
  longint ce_high [MACROS] = '{default: 0};
  longint edges_seen [MACROS] = '{default: 0};
  longint mismatches [MACROS] = '{default: 0};
  longint mismatch_total = 0;
  longint scan_cycles = 0;
  longint stall_cycles = 0;
  longint stall_word_cycles = 0;
  longint stall_read_cycles = 0;
  longint valid_cycles = 0;
  longint taken_cycles = 0;
  bit     ce_known_once = 1'b0;

  always @(posedge clk) begin
    logic [MACROS-1:0] ce_at_edge;
    longint            this_cycle;

    cycle++;
    this_cycle = cycle;
    ce_at_edge = macro_ce;

    // Lane words and macro enables, as the rising edge samples them
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %b %b %h %h %h %h %b", this_cycle, stall, lane_valid, lane_beat, lane_scale,
                lane_logit, lane_row, ce_at_edge);
    if (scan_en !== 1'b0) scan_cycles++;
    if (stall === 1'b1) stall_cycles++;
    if (stall === 1'b1 && lane_valid === 1'b1) stall_word_cycles++;
    if (stall === 1'b1 && read_want === 1'b1) stall_read_cycles++;
    if (lane_valid === 1'b1) valid_cycles++;
    if (lane_valid === 1'b1 && stall === 1'b0) taken_cycles++;

    #(bench.period_ns * 0.25ns);
    if ($isunknown(ce_at_edge)) begin
      if (ce_known_once) begin
        unknown_late++;
        if (unknown_late <= REPORT_LIMIT)
          $display("GATE UNKNOWN cycle %0d: ce %b after the first known cycle", this_cycle, ce_at_edge);
      end else begin
        unknown_start++;
      end
    end else begin
      ce_known_once = 1'b1;
      checked++;
      for (int m = 0; m < MACROS; m++) begin
        if (ce_at_edge[m]) ce_high[m]++;
        edges_seen[m] += edges[m];
        if (edges[m] != int'(ce_at_edge[m])) begin
          mismatches[m]++;
          mismatch_total++;
          if (mismatch_total <= REPORT_LIMIT)
            $display("GATE MISMATCH %s cycle %0d: ce_in %b, %0d clock edges", macro_name[m], this_cycle,
                     ce_at_edge[m], edges[m]);
        end
      end
    end
    for (int m = 0; m < MACROS; m++) edges[m] = 0;

    if (cycle_limit > 0 && this_cycle >= cycle_limit) $finish(0);
  end

  // SUMMARY
  final begin
    for (int m = 0; m < MACROS; m++)
      $display("GATE %s ce_high %0d edges %0d mismatches %0d", macro_name[m], ce_high[m], edges_seen[m],
               mismatches[m]);
    $display("GATE CYCLES run %0d checked %0d unknown_start %0d unknown_late %0d scan %0d", cycle, checked,
             unknown_start, unknown_late, scan_cycles);
    $display("STALL cycles %0d word_waiting %0d read_waiting %0d", stall_cycles, stall_word_cycles,
             stall_read_cycles);
    $display("LANES valid %0d taken %0d", valid_cycles, taken_cycles);
    if (trace_file != 0) $fclose(trace_file);
    if (!gate_check) begin
      $display("GATE CHECK OFF");
    end else if (checked > 0 && mismatch_total == 0 && unknown_late == 0 && scan_cycles == 0) begin
      $display("GATE CHECK PASS");
    end else begin
      $display("GATE CHECK FAIL");
      $error("macro clock gates: %0d mismatches, %0d late unknown cycles", mismatch_total, unknown_late);
    end
  end

endmodule
