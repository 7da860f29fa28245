module lp_trace_tb;

  sablefish_tb bench ();

  // MACRO ENABLES
  // Each pair of 256 x 128 macros stands for one wide macro. A pair whose two enables differ is
  // written as d, which no wide trace matches.
  wire [5:0] macro_ce = {bench.dut.u_buffer.u_extra_sram1.u_macro.ce_in,
                         bench.dut.u_buffer.u_extra_sram0.u_macro.ce_in,
                         bench.dut.u_buffer.u_factor_sram3.u_macro.ce_in,
                         bench.dut.u_buffer.u_factor_sram2.u_macro.ce_in,
                         bench.dut.u_buffer.u_factor_sram1.u_macro.ce_in,
                         bench.dut.u_buffer.u_factor_sram0.u_macro.ce_in};

  function automatic string pair_enables(logic [5:0] ce);
    string text = "";
    for (int p = 2; p >= 0; p--) begin
      if (ce[2*p] !== ce[2*p+1]) text = {text, "d"};
      else text = {text, $sformatf("%b", ce[2*p])};
    end
    return text;
  endfunction

  // FACTOR BUFFER PORTS
  wire         clk        = bench.dut.u_buffer.clk;
  wire         stall      = bench.dut.u_buffer.stall;
  wire         lane_valid = bench.dut.u_buffer.lane_valid;
  wire [255:0] lane_row   = bench.dut.u_buffer.lane_row;
  wire [63:0]  lane_logit = bench.dut.u_buffer.lane_logit;
  wire [7:0]   lane_scale = bench.dut.u_buffer.lane_scale;
  wire [15:0]  lane_beat  = bench.dut.u_buffer.lane_beat;

  // TRACE
  string  trace_name = "";
  int     trace_file = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("lane_trace=%s", trace_name)) $fatal(1, "no +lane_trace given");
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0) $fatal(1, "cannot open the lane trace %s", trace_name);
  end

  always @(posedge clk) begin
    cycle++;
    $fdisplay(trace_file, "%0d %b %b %h %h %h %h %s", cycle, stall, lane_valid, lane_beat, lane_scale,
              lane_logit, lane_row, pair_enables(macro_ce));
  end

  final begin
    $display("TRACE cycles %0d", cycle);
    $fclose(trace_file);
  end

endmodule
