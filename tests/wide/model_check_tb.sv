module model_check_tb;

  localparam int REPORT_LIMIT = 8;

  // RUN SETTINGS
  int    cycles = 4000;
  string kind = "bench";                     // bench: X after a cycle with ce_in low; scan: output held

  initial begin
    int seed;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("kind=%s", kind));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (kind != "bench" && kind != "scan") $fatal(1, "unknown model kind %s", kind);
  end

  // MACROS
  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wdata = '0;
  wire  [255:0] wide_out;
  wire  [127:0] west_out;
  wire  [127:0] east_out;
  wire  [255:0] pair_out = {east_out, west_out};

  fakeram7_256x256 u_wide (
    .rd_out  (wide_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 u_west (
    .rd_out  (west_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 u_east (
    .rd_out  (east_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[255:128]),
    .clk     (clk),
    .ce_in   (ce)
  );

  // COUNTS
  int cycle = 0;
  int writes = 0;
  int reads = 0;
  int idle = 0;
  int reads_after_idle = 0;
  int known_reads = 0;
  int unknown_outputs = 0;
  int mismatches = 0;
  int idle_errors = 0;
  bit last_ce = 1'b0;
  bit last_we = 1'b0;
  bit idle_before = 1'b0;
  logic [255:0] held = 'x;

  function automatic int first_difference(logic [255:0] a, logic [255:0] b);
    for (int i = 0; i < 256; i++)
      if (a[i] !== b[i]) return i;
    return -1;
  endfunction

  // STIMULUS AND CHECK
  // Outputs are compared half a period after each edge, then the next inputs are driven. Half the
  // addresses fall into eight words so that reads find written data often.
  initial begin
    #1;
    repeat (cycles) begin
      clk = 1'b1;
      #1;
      cycle++;

      if (wide_out !== pair_out) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("MODEL MISMATCH cycle %0d addr %h ce %b we %b: first differing bit %0d, wide %b, pair %b",
                   cycle, addr, last_ce, last_we, first_difference(wide_out, pair_out),
                   wide_out[first_difference(wide_out, pair_out)], pair_out[first_difference(wide_out, pair_out)]);
      end
      if ($isunknown(pair_out)) unknown_outputs++;
      if (last_ce && !last_we && !$isunknown(pair_out)) known_reads++;

      // Idle rule of each kind, on the wide model alone
      if (!last_ce) begin
        if (kind == "bench" && wide_out !== {256{1'bx}}) begin
          idle_errors++;
          if (idle_errors <= REPORT_LIMIT) $display("MODEL IDLE cycle %0d: output not X after ce_in low", cycle);
        end
        if (kind == "scan" && wide_out !== held) begin
          idle_errors++;
          if (idle_errors <= REPORT_LIMIT) $display("MODEL IDLE cycle %0d: output not held with ce_in low", cycle);
        end
      end
      held = wide_out;

      clk = 1'b0;
      ce    = ($urandom_range(9) < 7);
      we    = ce && ($urandom_range(9) < 3);
      addr  = $urandom_range(1) ? 8'($urandom_range(7)) : 8'($urandom);
      wdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (!ce && $urandom_range(3) == 0) begin
        we    = $urandom_range(1);
        addr  = 'x;
        wdata = 'x;
      end
      if (ce && we) writes++;
      if (ce && !we) reads++;
      if (!ce) idle++;
      if (ce && !we && idle_before) reads_after_idle++;
      idle_before = !ce;
      last_ce = ce;
      last_we = we;
      #1;
    end

    // SUMMARY
    $display("MODEL CHECK %s cycles %0d writes %0d reads %0d idle %0d reads_after_idle %0d known_reads %0d unknown_outputs %0d mismatches %0d idle_errors %0d",
             kind, cycle, writes, reads, idle, reads_after_idle, known_reads, unknown_outputs, mismatches, idle_errors);
    if (mismatches == 0 && idle_errors == 0 && writes > 0 && reads_after_idle > 0 && known_reads > 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL");
      $error("wide model %s: %0d mismatches, %0d idle errors", kind, mismatches, idle_errors);
    end
    $finish(0);
  end

endmodule
