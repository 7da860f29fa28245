// Shifts a marked pattern through every scan chain of the sablefish netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARKER = 8;
  localparam int PATTERN = 40;
  localparam logic [MARKER-1:0] MARKER_BITS = 8'b1110_0010;

  // CLOCKS
  // Both domains shift at their own rate. The netlist runs without delays, so the periods only order events.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // DEVICE
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  sablefish dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (1'b1),
    .presetn    (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .hvec_valid (1'b0),
    .hvec_data  ('0),
    .hvec_scale ('0),
    .hvec_ready (),
    .logit_valid(1'b0),
    .logit_data ('0),
    .logit_ready(),
    .wr_valid   (1'b0),
    .wr_extra   (1'b0),
    .wr_addr    ('0),
    .wr_data    ('0),
    .wr_scale   ('0),
    .wr_ready   (),
    .tok_ready  (1'b0),
    .tok_valid  (),
    .tok_data   (),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      ('0),
    .pwdata     ('0),
    .prdata     (),
    .pready     (),
    .pslverr    ()
  );

  // CHAIN LIST
  int   length [CHAINS];
  bit   on_pclk [CHAINS];
  bit   inverting [CHAINS];
  bit   listed [CHAINS];
  int   arrival [CHAINS];       // cycle in which the marker first shows at scan_out
  int   mismatches [CHAINS];
  logic [MARKER-1:0] recent [CHAINS];

  // The marker is followed by the chain's number, so that two chains crossed over do not pass,
  // and then by alternating bits.
  function automatic logic stream(int chain, int cycle);
    if (cycle >= 1 && cycle <= MARKER) return MARKER_BITS[MARKER - cycle];
    if (cycle > MARKER && cycle <= MARKER + 4) return chain[MARKER + 4 - cycle];
    if (cycle > MARKER + 4 && cycle <= PATTERN) return cycle[0];
    return 1'b0;
  endfunction

  task automatic read_chains();
    string file;
    int handle, chain, clock_is_pclk, chain_length, chain_inverting;
    if (!$value$plusargs("chains=%s", file)) $fatal(1, "no +chains=FILE given");
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "cannot open %s", file);
    while ($fscanf(handle, "%d %d %d %d", chain, clock_is_pclk, chain_length, chain_inverting) == 4) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d out of range", chain);
      length[chain] = chain_length;
      on_pclk[chain] = clock_is_pclk;
      inverting[chain] = chain_inverting;
      listed[chain] = 1'b1;
    end
    $fclose(handle);
  endtask

  // SHIFT
  // Bit k of the stream is applied before rising edge k. After edge c the last stage shows bit
  // c - length + 1, complemented on an inverting chain.
  task automatic shift(bit use_pclk);
    int cycles = 0;
    foreach (length[chain])
      if (listed[chain] && on_pclk[chain] == use_pclk && length[chain] + PATTERN > cycles) cycles = length[chain] + PATTERN;

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      foreach (length[chain])
        if (listed[chain] && on_pclk[chain] == use_pclk) scan_in[chain] = stream(chain, cycle);

      if (use_pclk) @(negedge pclk); else @(negedge clk);

      foreach (length[chain]) begin
        logic observed, expected;
        int bit_index;
        if (!listed[chain] || on_pclk[chain] != use_pclk) continue;
        observed = scan_out[chain];
        recent[chain] = {recent[chain][MARKER-2:0], observed};
        if (arrival[chain] == 0 && recent[chain] === (MARKER_BITS ^ {MARKER{inverting[chain]}}))
          arrival[chain] = cycle - MARKER + 1;
        bit_index = cycle - length[chain] + 1;
        if (bit_index < 1 || bit_index > PATTERN) continue;
        expected = stream(chain, bit_index) ^ inverting[chain];
        if (observed !== expected) begin
          if (mismatches[chain] == 0)
            $display("chain %0d: cycle %0d shows %b, expected %b", chain, cycle, observed, expected);
          mismatches[chain]++;
        end
      end
    end
  endtask

  // RESULT
  initial begin
    int failed;
    failed = 0;
    read_chains();
    fork
      shift(1'b0);
      shift(1'b1);
    join

    foreach (length[chain]) begin
      if (!listed[chain]) continue;
      if (mismatches[chain] != 0 || arrival[chain] != length[chain]) failed++;
      $display("CHAIN %0d %s length %0d %s arrival %0d mismatches %0d %s", chain, on_pclk[chain] ? "pclk" : "clk",
               length[chain], inverting[chain] ? "inverting" : "non-inverting", arrival[chain], mismatches[chain],
               (mismatches[chain] == 0 && arrival[chain] == length[chain]) ? "ok" : "FAIL");
    end

    if (failed != 0) $error("SCAN SHIFT FAIL: %0d chains", failed);
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
