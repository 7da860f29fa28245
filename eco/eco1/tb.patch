diff -ruN a/tb/sablefish_tb.sv b/tb/sablefish_tb.sv
--- a/tb/sablefish_tb.sv	2026-12-23 20:52:25.426404659 +0000
+++ b/tb/sablefish_tb.sv	2026-12-23 20:52:25.428643512 +0000
@@ -83,6 +83,8 @@
   localparam int          ERROR_LIMIT = 8;
   localparam int          POLL_LIMIT = 400;       // STATUS reads before a poll gives up
   localparam int          APB_WAIT_LIMIT = 4000;  // pclk cycles an access may wait for pready
+  localparam int          KEY_MAX = 8388607;
+  localparam int          KEY_MIN = -8388608;
 
   // RUN SETTINGS
   string       test_name = "";
@@ -115,6 +117,7 @@
   int unsigned  cycle_limit = 0;
   longint       timeout_cycles = 64'd2_000_000;
   bit           apb_checks = 1'b0;
+  bit           status_reads = 1'b0;             // read STATUS whenever the APB driver is idle
   int           sorter_depth = 0;
 
   // RUN STATE
@@ -248,6 +251,7 @@
     cycle_limit = cfg_word[7];
     if (cfg_word[8] != 0) timeout_cycles = longint'(cfg_word[8]);
     apb_checks = cfg_word[9][0];
+    status_reads = cfg_word[11][0];
     if (cfg_word.size() != 16 + 32 * token_total) begin
       fail($sformatf("%s holds %0d words for %0d records", name, cfg_word.size(), token_total));
       return;
@@ -354,6 +358,7 @@
   // A sweep step ends with a token whose first 64 base entries have logits 1 + m/128 and whose
   // correction is 0 (hidden vector 0), so every key is (128 + m) << 5. Entries after them have
   // logit -1.0. The bench ranks the entries and draws the index itself with the sampler arithmetic.
+  // Some steps replace one of the 64 logits by an infinity, whose key lies on a bound.
   localparam int          PROBE_ENTRIES = 64;
   localparam logic [15:0] PROBE_FILLER = 16'hBF80;
   bit          case_sources_open = 1'b1;   // a sweep keeps the case sources idle until it ends
@@ -366,6 +371,10 @@
   int          probe_extra_left = 0;
   bit          probe_expect_valid = 1'b0;
   int          probe_expect = 0;
+  bit          probe_expect_flag = 1'b0;
+  int          probe_bound = 0;              // 1: entry probe_bound_index is +inf, 2: -inf
+  int          probe_bound_index = 0;
+  bit          probe_saturated = 1'b0;       // a survivor of the probe has a key at a bound
   logic [6:0]  probe_m [PROBE_ENTRIES];
   logic [15:0] probe_temp = 16'h1715;
   logic [31:0] probe_topk = 32'd64;
@@ -376,8 +385,11 @@
 
   function automatic logic [63:0] probe_logits(int beat);
     logic [63:0] value;
-    for (int lane = 0; lane < 4; lane++)
+    for (int lane = 0; lane < 4; lane++) begin
       value[16*lane +: 16] = beat < PROBE_ENTRIES / 4 ? {1'b0, 8'd127, probe_m[4*beat + lane]} : PROBE_FILLER;
+      if (probe_bound != 0 && 4 * beat + lane == probe_bound_index)
+        value[16*lane +: 16] = probe_bound == 1 ? 16'h7F80 : 16'hFF80;
+    end
     return value;
   endfunction
 
@@ -386,6 +398,7 @@
   endfunction
 
   function automatic int probe_key(int index);
+    if (probe_bound != 0 && index == probe_bound_index) return probe_bound == 1 ? KEY_MAX : KEY_MIN;
     return index < PROBE_ENTRIES ? (128 + int'(probe_m[index])) << 5 : -4096;
   endfunction
 
@@ -410,6 +423,9 @@
       end
     top_k = probe_topk[6:0] == 0 ? 1 : (int'(probe_topk[6:0]) > sorter_depth ? sorter_depth : int'(probe_topk[6:0]));
     probe_count = top_k < kept ? top_k : kept;
+    probe_saturated = 1'b0;
+    for (int i = 0; i < probe_count; i++)
+      if (probe_key(probe_rank[i]) == KEY_MAX || probe_key(probe_rank[i]) == KEY_MIN) probe_saturated = 1'b1;
     probe_total = 0;
     for (int i = 0; i < probe_count; i++) begin
       x = longint'(probe_key(probe_rank[0]) - probe_key(probe_rank[i])) * longint'(probe_temp);
@@ -518,6 +534,7 @@
     core_reopened = 1'b0;
     port_seen = '0;
     core_reset_count++;
+    flags_new_epoch();
     restart_rec = restart_at;
     restart_sources(restart_at);
   endtask
@@ -714,6 +731,35 @@
     if (probe_mode) probe_refill();
   endtask
 
+  // STATUS COPIES
+  // SATURATED of each token taken since the last core reset, indexed by TOKENS, with entry 0 for the
+  // copy before the first token. The register file keeps the copy from before a core reset until
+  // the core sends again, no later than about 130 cycles after the pin rises, so the flags of the
+  // epoch before stay valid for OLD_COPY_CYCLES after the rise. An epoch without a token has only
+  // entry 0 and does not replace the one before.
+  localparam int OLD_COPY_CYCLES = 200;
+  bit          flags_now [$];
+  bit          flags_before [$];
+  longint      old_copy_until = 0;
+  bit          status_cleared_due = 1'b0;   // the next read across a presetn release reads 00000001
+
+  function automatic bit pair_in(bit earlier, logic [31:0] value);
+    int count;
+    count = int'(value[31:16]);
+    if (earlier) return count < flags_before.size() && flags_before[count] == value[2];
+    return count < flags_now.size() && flags_now[count] == value[2];
+  endfunction
+
+  function automatic logic [31:0] status_now(logic [1:0] ready_pending);
+    return {16'(flags_now.size() - 1), 13'd0, flags_now[flags_now.size() - 1], ready_pending};
+  endfunction
+
+  task automatic flags_new_epoch();
+    if (flags_now.size() > 1) flags_before = flags_now;
+    flags_now.delete();
+    flags_now.push_back(1'b0);
+  endtask
+
   // TOKEN SINK
   int          expect_rec = 0;            // record of the next token due
   longint      tokens_since_reset = 0;
@@ -737,9 +783,12 @@
     end
     first = expect_word[2 * expect_rec];
     second = expect_word[2 * expect_rec + 1];
+    // Bit 25 of an expected word is the token's SATURATED.
+    flags_now.push_back(first[25]);
     if (data[17:0] == first[17:0]) begin
       $display("token %0d (record %0d): %0d at cycle %0d", tokens_taken, expect_rec, data[17:0], core_cycle);
     end else if (second[24] && data[17:0] == second[17:0]) begin
+      flags_now[flags_now.size() - 1] = second[25];
       $display("token %0d (record %0d): %0d (alternative) at cycle %0d", tokens_taken, expect_rec, data[17:0], core_cycle);
     end else if (second[24]) begin
       fail($sformatf("token %0d (record %0d): expected %0d or %0d, got %0d", tokens_taken, expect_rec,
@@ -753,6 +802,7 @@
     tokens_since_reset++;
     last_token_cycle = core_cycle;
     expect_rec = next_emitted(expect_rec + 1);
+    if (expect_rec < token_total && rec(expect_rec, 19) == 32'd1) hold_left = int'(rec(expect_rec, 18));
   endtask
 
   task automatic probe_check(logic [31:0] data);
@@ -762,6 +812,7 @@
       fail($sformatf("probe token: expected %0d, got %0d", probe_expect, data));
     end
     probe_expect_valid = 1'b0;
+    flags_now.push_back(probe_expect_flag);
     tokens_since_reset++;
   endtask
 
@@ -877,6 +928,7 @@
     if (!rst_n && core_edges_low >= core_reset_length) begin
       rst_n = 1'b1;
       core_rise_time = $realtime;
+      old_copy_until = core_cycle + longint'(OLD_COPY_CYCLES);
       core_edges_high = 0;
     end
     if (!run_over && tokens_open) reset_trigger();
@@ -1139,7 +1191,7 @@
 
   function automatic logic [31:0] shadow_of(logic [11:0] address);
     case ({address[11:2], 2'b00})
-      ADDR_ID:    return {24'h5346_01, 8'(sorter_depth)};
+      ADDR_ID:    return {24'h5346_02, 8'(sorter_depth)};
       ADDR_VOCAB: return shadow_vocab;
       ADDR_EXTRA: return shadow_extra;
       ADDR_TEMP:  return shadow_temp;
@@ -1203,7 +1255,12 @@
     last_status = value;
     if ($test$plusargs("trace_status")) $display("TRACE STATUS %h at cycle %0d", value, core_cycle);
     if (error !== 1'b0) fail("read of STATUS: pslverr");
-    if (value[15:2] != 0) fail($sformatf("STATUS reserved bits set: %h", value));
+    if (value[15:3] != 0) fail($sformatf("STATUS reserved bits set: %h", value));
+    if (flags_now.size() != tokens_since_reset + 1)
+      fail($sformatf("%0d flags kept for %0d tokens since the core reset", flags_now.size() - 1, tokens_since_reset));
+    if (!pair_in(1'b0, value) && !((!rst_n || core_cycle <= old_copy_until) && pair_in(1'b1, value)))
+      fail($sformatf("STATUS %h: TOKENS %0d and SATURATED %b are no token's pair, %0d tokens since the core reset",
+                     value, value[31:16], value[2], tokens_since_reset));
   endtask
 
   // Reads STATUS until PENDING is 0, and CORE_READY is 1 when asked.
@@ -1254,6 +1311,9 @@
         apb_status(value, completed);
         if (!completed) continue;
         if (across && value[0] !== 1'b1) fail($sformatf("STATUS %h at the first access after presetn, PENDING expected", value));
+        if (status_cleared_due && value !== 32'h1)
+          fail($sformatf("STATUS %h at the first access after presetn, expected 00000001", value));
+        status_cleared_due = 1'b0;
       end
       if (core_hit) begin
         apb_done_upto = restart_rec > apb_done_upto ? restart_rec : apb_done_upto;
@@ -1402,6 +1462,7 @@
     logic [6:0]  spread;
     state = stim_init(32'(step), 9);
     spread = step % 3 == 0 ? 7'h7F : (step % 3 == 1 ? 7'h1F : 7'h03);
+    probe_bound = 0;
     for (int i = 0; i < PROBE_ENTRIES; i++) begin
       state = stim_next(state);
       probe_m[i] = state[6:0] & spread;
@@ -1475,10 +1536,21 @@
   endtask
 
   // Keys, TEMP, TOPK and seed of a status step, drawn while the token before it is still held.
+  // Every fourth step puts an infinity among the survivors, so the copy that the reset of the step
+  // finds in the register file has SATURATED 1. A -inf survives only with all 64 entries kept.
   task automatic status_draw(int step, output logic [31:0] seed);
     probe_draw(STATUS_DRAW_BASE + step);
     if (step % 4 >= 2) probe_boundary(STATUS_DRAW_BASE + step, seed);
     else seed = 32'h2468_ACE1 + 32'(step) * 32'h9E37_79B1;
+    if (step % 8 == 1) begin
+      probe_bound = 1;
+      probe_bound_index = (7 * step) % PROBE_ENTRIES;
+    end
+    if (step % 8 == 5) begin
+      probe_bound = 2;
+      probe_bound_index = (11 * step) % PROBE_ENTRIES;
+      probe_topk = 32'd127;
+    end
   endtask
 
   task automatic status_expect(int step, logic [31:0] expected, string when);
@@ -1521,12 +1593,13 @@
       status_config(seed, completed);
       probe_weigh();
       probe_expect = probe_sample(xorshift32(seed == 0 ? 32'h9E37_79B9 : seed));
+      probe_expect_flag = probe_saturated;
       probe_expect_valid = 1'b1;
       probe_factor_ok = 1'b1;
       if (step == steps) begin
         probe_wait(step);
         repeat (20) @(negedge pclk);
-        status_expect(step, {16'(tokens_since_reset), 14'd0, 2'b10}, "20 pclk cycles after the last token");
+        status_expect(step, status_now(2'b10), "20 pclk cycles after the last token");
         break;
       end
 
@@ -1541,7 +1614,7 @@
           finish_run();
         end
       end
-      status_expect(step, {16'(tokens_since_reset), 14'd0, 2'b10}, "with the token held");
+      status_expect(step, status_now(2'b10), "with the token held");
 
       // The next step is drawn now, so that its beats are offered from the fire on.
       status_draw(step + 1, next_seed);
@@ -1562,9 +1635,9 @@
       // After presetn alone the core still counts the token, and STATUS must show it once PENDING
       // has fallen. The register file keeps its contents through rst_n alone.
       apb_recover();
-      if (kind == 2 && last_status !== {16'(tokens_since_reset), 14'd0, 2'b10})
-        fail($sformatf("status step %0d: STATUS %h when PENDING fell after presetn, expected TOKENS %0d and CORE_READY",
-                       step, last_status, tokens_since_reset));
+      if (kind == 2 && last_status !== status_now(2'b10))
+        fail($sformatf("status step %0d: STATUS %h when PENDING fell after presetn, expected %h",
+                       step, last_status, status_now(2'b10)));
       if (kind[0] && tokens_since_reset != 0)
         fail($sformatf("status step %0d: %0d tokens counted after rst_n", step, tokens_since_reset));
       if (kind == 1) begin
@@ -1575,7 +1648,7 @@
         apb_read_shadow(ADDR_SEED, completed);
       end
       repeat (20) @(negedge pclk);
-      status_expect(step, {16'(tokens_since_reset), 14'd0, 2'b10}, "20 pclk cycles after the recovery");
+      status_expect(step, status_now(2'b10), "20 pclk cycles after the recovery");
       seed = next_seed;
     end
     sweep_hold_factor = 1'b0;
@@ -1583,6 +1656,94 @@
     tokens = steps + 1;
   endtask
 
+  // STATUS ACROSS A RESET
+  // A probe token with a key at the upper bound sets SATURATED, and STATUS shows it before the
+  // reset. rst_n alone leaves that copy in the register file, during the reset and after it, until
+  // the core sends its first copy, which has TOKENS 0 and SATURATED 0. The core reset is long, so
+  // that several reads fall inside it. presetn clears the pair, and the read across its release
+  // must show exactly PENDING. After presetn alone the core sends its own pair again.
+  localparam int HELD_COPY_RESET = 200;
+
+  task automatic status_reset_check(int kind);
+    logic [31:0] seed;
+    logic [31:0] held;
+    logic [31:0] value;
+    bit          completed;
+    int          reads_low;
+    int          reads_held;
+    probe_draw(STATUS_DRAW_BASE - 1);
+    probe_bound = 1;
+    probe_bound_index = 21;
+    seed = 32'h5A70_0001 + 32'(kind);
+    probe_factor_ok = 1'b0;
+    probe_refill();
+    probe_mode = 1'b1;
+    status_config(seed, completed);
+    probe_weigh();
+    if (!probe_saturated) fail("status reset check: the probe token has no key at a bound");
+    probe_expect = probe_sample(xorshift32(seed));
+    probe_expect_flag = probe_saturated;
+    probe_expect_valid = 1'b1;
+    probe_factor_ok = 1'b1;
+    probe_wait(0);
+    repeat (20) @(negedge pclk);
+    held = status_now(2'b10);
+    apb_status(value, completed);
+    if (value !== held) fail($sformatf("status reset check: STATUS %h before the reset, expected %h", value, held));
+
+    // The closing token has no key at a bound.
+    probe_bound = 0;
+    sweep_hold_factor = 1'b1;
+    sweep_fire_length = kind == 1 ? HELD_COPY_RESET : 8;
+    status_cleared_due = kind[1];
+    sweep_fire_cycle = core_cycle;
+    sweep_fire_kind = kind;
+    while (sweep_fire_kind != 0) @(negedge pclk);
+    sweep_fire_length = 8;
+
+    // PENDING is not compared, since the core asks for the configuration after its reset.
+    if (kind == 1) begin
+      reads_low = 0;
+      reads_held = 0;
+      forever begin
+        apb_status(value, completed);
+        if (!completed || value[31:1] !== held[31:1]) break;
+        reads_held++;
+        if (!rst_n) reads_low++;
+        if (reads_held > POLL_LIMIT) break;
+      end
+      $display("status reset check: %0d reads of the held copy %h, %0d of them during rst_n, then %h",
+               reads_held, held, reads_low, value);
+      if (reads_low == 0) fail("status reset check: no STATUS read completed during rst_n");
+      if (value[31:16] !== 16'd0 || value[2] !== 1'b0)
+        fail($sformatf("status reset check: STATUS %h after the held copy %h, expected TOKENS 0 and SATURATED 0",
+                       value, held));
+    end
+    apb_recover();
+    if (last_status !== status_now(2'b10))
+      fail($sformatf("status reset check: STATUS %h when PENDING fell after the reset, expected %h",
+                     last_status, status_now(2'b10)));
+
+    if (kind != 1) begin
+      probe_config(completed);
+      apb_write(ADDR_SEED, seed, 1'b0, completed);
+      apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
+      apb_poll(1'b1, completed);
+    end
+    probe_weigh();
+    probe_expect = probe_sample(xorshift32(seed));
+    probe_expect_flag = probe_saturated;
+    probe_expect_valid = 1'b1;
+    probe_factor_ok = 1'b1;
+    probe_wait(1);
+    repeat (20) @(negedge pclk);
+    apb_status(value, completed);
+    if (value !== status_now(2'b10))
+      fail($sformatf("status reset check: STATUS %h after the closing token, expected %h", value, status_now(2'b10)));
+    sweep_hold_factor = 1'b0;
+    probe_mode = 1'b0;
+  endtask
+
   // RESEND RACE
   // The automatic transfer after rst_n starts in the access phase of a TOPK write that still
   // completes with pslverr 0, and the copy holds TOPK from before that write. TOPK is written back
@@ -1610,6 +1771,7 @@
     realtime     leaf_delay;
     leaf_delay = 4 * period_ns * 1ns;
     held = 0;
+    probe_bound = 0;
     for (int i = 0; i < PROBE_ENTRIES; i++) probe_m[i] = 7'd0;
     probe_temp = 16'h1000;
     for (int step = 0; step < RACE_STEPS; step++) begin
@@ -1661,6 +1823,7 @@
       probe_topk = 32'(copy);
       probe_weigh();
       probe_expect = probe_sample(32'hFFFF_FFFF);
+      probe_expect_flag = probe_saturated;
       probe_expect_valid = 1'b1;
       probe_factor_ok = 1'b1;
       probe_wait(step);
@@ -1678,6 +1841,7 @@
     int          span;
     int          status_tokens;
     logic [31:0] seed;
+    logic [31:0] expected;
     probe_draw(0);
     probe_config(completed);
     apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
@@ -1702,6 +1866,7 @@
       if (!completed) fail($sformatf("sweep step %0d: APPLY not completed", step));
       if (kind == 1) begin
         probe_expect = probe_sample(xorshift32(seed == 0 ? 32'h9E37_79B9 : seed));
+        probe_expect_flag = probe_saturated;
         probe_expect_valid = 1'b1;
       end
       sweep_fire_cycle = core_cycle + longint'(step);
@@ -1717,6 +1882,7 @@
         apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
         apb_poll(1'b1, completed);
         probe_expect = probe_sample(xorshift32(seed == 0 ? 32'h9E37_79B9 : seed));
+        probe_expect_flag = probe_saturated;
         probe_expect_valid = 1'b1;
       end
       probe_factor_ok = 1'b1;
@@ -1734,12 +1900,14 @@
     probe_refill();
     probe_mode = 1'b1;
     probe_expect = probe_sample(xorshift32(xorshift32(seed == 0 ? 32'h9E37_79B9 : seed)));
+    probe_expect_flag = probe_saturated;
     probe_expect_valid = 1'b1;
     probe_factor_ok = 1'b1;
     probe_wait(span);
     probe_mode = 1'b0;
     probe_beats = 16;
     status_sweep(kind, status_tokens);
+    status_reset_check(kind);
     if (kind == 1) resend_race();
 
     apb_write(ADDR_VOCAB, 32'h0002_0000, 1'b0, completed);
@@ -1749,8 +1917,25 @@
     apb_write(ADDR_SEED, 32'h0, 1'b0, completed);
     apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
     apb_poll(1'b1, completed);
-    if (last_status[15:0] !== 16'h2) fail($sformatf("STATUS %h after the sweep, expected CORE_READY only", last_status));
-    $display("reset sweep done at cycle %0d, %0d probe tokens", core_cycle, span + 1 + status_tokens);
+    expected = status_now(2'b10);
+    if (last_status[15:0] !== expected[15:0])
+      fail($sformatf("STATUS %h after the sweep, expected CORE_READY and SATURATED %b", last_status, expected[2]));
+    $display("reset sweep done at cycle %0d, %0d probe tokens", core_cycle, span + 3 + status_tokens);
+  endtask
+
+  // With STATUS reads on, no register sequence starts within STATUS_SETTLE_CYCLES of a token transfer,
+  // so that the copy of every token crosses while the bus reads STATUS.
+  localparam longint STATUS_SETTLE_CYCLES = 150;
+
+  function automatic bit status_settling();
+    return status_reads && tokens_taken > 0 && core_cycle - last_token_cycle < STATUS_SETTLE_CYCLES;
+  endfunction
+
+  task automatic apb_idle();
+    logic [31:0] value;
+    bit          completed;
+    if (status_reads) apb_status(value, completed);
+    else @(negedge pclk);
   endtask
 
   // APB PLANNER
@@ -1762,7 +1947,7 @@
 
     // The ID read is offered while presetn is still low, so it lands in the first open cycle.
     apb_read(ADDR_ID, value, error, completed);
-    if (error !== 1'b0 || value[31:8] !== 24'h5346_01) fail($sformatf("ID %h pslverr %b", value, error));
+    if (error !== 1'b0 || value[31:8] !== 24'h5346_02) fail($sformatf("ID %h pslverr %b", value, error));
     if (value[7:0] != 8'(sorter_depth)) begin
       fail($sformatf("ID reports K = %0d, case %s was made for K = %0d", value[7:0], test_name, sorter_depth));
       finish_run();
@@ -1788,15 +1973,15 @@
       end
       case (timing_of(t))
         1, 3: begin
-          if (!factor_done_before(t)) begin
-            @(negedge pclk);
+          if (!factor_done_before(t) || status_settling()) begin
+            apb_idle();
             continue;
           end
           run_record(t);
         end
         2: begin
-          if (!first_factor_taken(t)) begin
-            @(negedge pclk);
+          if (!first_factor_taken(t) || status_settling()) begin
+            apb_idle();
             continue;
           end
           run_record(t);
@@ -1806,15 +1991,16 @@
     end
 
     // end of run
-    while (!sink_done) begin
+    while (!sink_done || status_settling()) begin
       apb_recover();
-      @(negedge pclk);
+      apb_idle();
     end
     apb_recover();
     repeat (20) @(negedge pclk);
     apb_status(value, completed);
-    if (value[31:16] != 16'(tokens_since_reset) || value[1:0] != 2'b10)
-      fail($sformatf("STATUS %h at the end, expected TOKENS %0d, CORE_READY 1, PENDING 0", value, tokens_since_reset));
+    if (value !== status_now(2'b10))
+      fail($sformatf("STATUS %h at the end, expected TOKENS %0d, SATURATED %b, CORE_READY 1, PENDING 0",
+                     value, tokens_since_reset, flags_now[flags_now.size() - 1]));
     if (logit_rec < token_total || hvec_rec < token_total || wr_rec < token_total)
       fail($sformatf("sources not drained: logit record %0d, hvec record %0d, write record %0d of %0d",
                      logit_rec, hvec_rec, wr_rec, token_total));
@@ -1900,6 +2086,7 @@
     // power-up: both pins low from time 0 for their minimum lengths
     core_reset_count = 1;
     apb_reset_count = 1;
+    flags_new_epoch();
     fork
       apb_planner();
     join_none
