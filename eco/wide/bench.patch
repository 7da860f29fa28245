--- a/tb/sablefish_tb.sv
+++ b/tb/sablefish_tb.sv
@@ -97,6 +97,8 @@
   bit          seed_given = 1'b0;
   int          sweep_kind = 0;                      // 1 core, 2 APB, 3 both
   int          reset_cycles = 0;                    // overrides the records' reset length when set
+  bit          together_run = 1'b0;                 // +together: reset_together ahead of the sweep
+  bit          power_up_run = 1'b0;                 // +power_up: a probe token offered from time 0
 
   // CASE DATA
   logic [31:0]  cfg_word [int];
@@ -848,6 +850,7 @@
   bit     sweep_hold_factor = 1'b0;       // keep the probe's factor beats back after the fire
   bit     tok_held = 1'b0;                // tok_ready stays 0 until tok_release_cycle
   longint tok_release_cycle = 0;
+  bit     fire_with_factor = 1'b0;        // the probe's factor beats are offered from the fire on
 
   function automatic bit resets_pending();
     for (int t = reset_next; t < token_total; t++) if (rec(t, 14) != 0) return 1'b1;
@@ -862,7 +865,7 @@
       kind = sweep_fire_kind;
       sweep_fire_kind = 0;
       probe_mode = 1'b1;
-      probe_factor_ok = kind == 1 && !sweep_hold_factor;
+      probe_factor_ok = (kind == 1 && !sweep_hold_factor) || fire_with_factor;
       probe_refill();
       if (kind[0]) drop_core_pin(sweep_fire_length, 0);
       if (kind[1]) drop_apb_pin(sweep_fire_length);
@@ -1962,6 +1965,136 @@
     $display("reset sweep done at cycle %0d, %0d probe tokens", core_cycle, span + 3 + status_tokens);
   endtask
 
+  // RESET VALUE PROBE
+  // Token 0 after presetn must use V = 131,072, E = 0, TEMP 0x1715, TOPK = K and the generator at
+  // its zero-seed constant. Entries 0 to 15 rank below the other probe entries, so a token scored
+  // with the 16-entry vocabulary of the copy from before the reset never matches.
+  localparam int RESET_BEATS = 32768;
+  localparam int BEFORE_BEATS = 4;
+
+  task automatic reset_probe();
+    probe_beats = RESET_BEATS;
+    probe_bound = 0;
+    for (int i = 0; i < PROBE_ENTRIES; i++) probe_m[i] = i < 16 ? 7'(15 - i) : 7'(127 - 2 * (i - 16));
+    probe_temp = 16'h1715;
+    probe_topk = 32'(sorter_depth);
+    probe_weigh();
+    probe_expect = probe_sample(xorshift32(32'h9E37_79B9));
+    probe_expect_flag = probe_saturated;
+    if (probe_expect < 4 * BEFORE_BEATS)
+      fail($sformatf("reset probe: expected token %0d lies within the vocabulary before the reset", probe_expect));
+  endtask
+
+  // Nothing is in flight when the pins fall, so no copy may open the core before presetn rises.
+  bit closed_until_presetn = 1'b0;
+
+  always @(negedge clk) begin
+    if (!run_over && closed_until_presetn && rst_n && !presetn && (logit_ready === 1'b1 || hvec_ready === 1'b1 || wr_ready === 1'b1)) begin
+      fail($sformatf("core port open while presetn is low, %0d edges after rst_n rose: ready %b%b%b",
+                     core_edges_high, logit_ready, hvec_ready, wr_ready));
+      closed_until_presetn = 1'b0;
+    end
+  end
+
+  // RESET TOGETHER
+  // Each step scores a token with VOCAB 16, lets the block idle, and drops rst_n and presetn in one
+  // clk cycle at their minimum lengths. The probe is offered from the fall on, without waiting for
+  // PENDING, and must come out with the reset values. The fall moves one clk cycle a step across a
+  // pclk period. A failing step ends the run, because the block may still hold part of a token and
+  // the sweep after it would fail for that alone.
+  localparam int TOGETHER_IDLE = 300;
+
+  task automatic reset_together();
+    bit          completed;
+    int          steps;
+    int          errors_before;
+    logic [31:0] seed;
+    longint      idle_from;
+    real         phase;
+    steps = int'($ceil(10.0 / period_ns));
+    $display("reset together: %0d steps", steps);
+    for (int step = 0; step < steps; step++) begin
+      errors_before = errors;
+
+      // token before the reset
+      reset_probe();
+      probe_beats = BEFORE_BEATS;
+      probe_temp = 16'h0800 + 16'(step) * 16'h0135;
+      probe_topk = 32'(3 + step);
+      seed = 32'h6A09_E667 + 32'(step) * 32'h9E37_79B1;
+      probe_config(completed);
+      apb_write(ADDR_SEED, seed, 1'b0, completed);
+      apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
+      apb_poll(1'b1, completed);
+      if (!completed) fail($sformatf("reset together step %0d: APPLY not completed", step));
+      probe_weigh();
+      probe_expect = probe_sample(xorshift32(seed));
+      probe_expect_flag = probe_saturated;
+      probe_expect_valid = 1'b1;
+      probe_refill();
+      probe_factor_ok = 1'b1;
+      probe_mode = 1'b1;
+      probe_wait(step);
+      probe_mode = 1'b0;
+      idle_from = core_cycle;
+      while (core_cycle - idle_from < TOGETHER_IDLE) @(negedge pclk);
+
+      // both pins
+      reset_probe();
+      probe_expect_valid = 1'b1;
+      fire_with_factor = 1'b1;
+      closed_until_presetn = 1'b1;
+      sweep_fire_length = 8;
+      sweep_fire_cycle = core_cycle + 2 + longint'(step);
+      sweep_fire_kind = 3;
+      while (sweep_fire_kind != 0) @(negedge pclk);
+      fire_with_factor = 1'b0;
+      phase = core_fall_time / 1ns - pclk_phase_ns;
+      phase = phase - 10.0 * $floor(phase / 10.0);
+      $display("reset together step %0d: pins fall at %0.3f ns, %0.3f ns after a pclk rising edge, token %0d expected",
+               step, core_fall_time / 1ns, phase, probe_expect);
+      apb_recover();
+      probe_wait(step);
+      closed_until_presetn = 1'b0;
+      repeat (20) @(negedge pclk);
+      status_expect(step, status_now(2'b10), "20 pclk cycles after token 0");
+      probe_mode = 1'b0;
+      probe_beats = 16;
+      if (errors != errors_before) begin
+        $display("reset together: stopped after step %0d, the block may still hold part of a token", step);
+        finish_run();
+      end
+    end
+  endtask
+
+  // POWER-UP
+  // The probe is offered from time 0 (see main). A beat that a port takes before it closes is lost
+  // with the reset, and the producer counts only beats taken once the core is open, so it offers the
+  // token again from its first beat when the readies rise.
+  int power_up_lost = 0;
+
+  always @(posedge clk) begin
+    if (power_up_run && !rst_n && core_reset_count == 1
+        && ((logit_valid && logit_ready === 1'b1) || (hvec_valid && hvec_ready === 1'b1) || (wr_valid && wr_ready === 1'b1)))
+      power_up_lost++;
+  end
+
+  task automatic power_up();
+    bit completed;
+    $display("power-up: %0d beats taken before the core ports closed, token %0d expected", power_up_lost, probe_expect);
+    apb_read_shadow(ADDR_VOCAB, completed);
+    apb_read_shadow(ADDR_EXTRA, completed);
+    apb_read_shadow(ADDR_TEMP, completed);
+    apb_read_shadow(ADDR_TOPK, completed);
+    apb_read_shadow(ADDR_SEED, completed);
+    probe_wait(0);
+    closed_until_presetn = 1'b0;
+    repeat (20) @(negedge pclk);
+    status_expect(0, status_now(2'b10), "20 pclk cycles after token 0");
+    probe_mode = 1'b0;
+    probe_beats = 16;
+  endtask
+
   // With STATUS reads on, no register sequence starts within STATUS_SETTLE_CYCLES of a token transfer,
   // so that the copy of every token crosses while the bus reads STATUS.
   localparam longint STATUS_SETTLE_CYCLES = 150;
@@ -1995,6 +2128,8 @@
     wait_core_open();
     apb_poll(1'b1, completed);
 
+    if (power_up_run) power_up();
+    if (together_run) reset_together();
     if (sweep_kind != 0) begin
       reset_sweep(sweep_kind);
       timeout_base = core_cycle;
@@ -2063,8 +2198,10 @@
   initial begin : main
     int sweep_arg;
     bit case_ok;
-    rst_n = 1'b0;
-    presetn = 1'b0;
+    // With +power_up both pins start high, so that their fall is an edge after time 0.
+    power_up_run = $test$plusargs("power_up");
+    rst_n = power_up_run;
+    presetn = power_up_run;
     logit_valid = 1'b0;
     logit_data = '0;
     hvec_valid = 1'b0;
@@ -2105,6 +2242,13 @@
     if (test_name == "reset_both") sweep_kind = 3;
     if ($value$plusargs("sweep=%d", sweep_arg)) sweep_kind = sweep_arg;
     case_sources_open = sweep_kind == 0;
+    together_run = $test$plusargs("together");
+    if ((power_up_run || together_run) && sweep_kind == 0) begin
+      $display("ERROR: +power_up and +together go ahead of a reset sweep, and +test=%s has none", test_name);
+      errors++;
+      finish_run();
+      disable main;
+    end
     if ($value$plusargs("reset_cycles=%d", reset_cycles) && reset_cycles < 8) begin
       $display("ERROR: +reset_cycles=%0d is below the minimum of 8", reset_cycles);
       errors++;
@@ -2128,6 +2272,26 @@
     core_reset_count = 1;
     apb_reset_count = 1;
     flags_new_epoch();
+    if (power_up_run) begin
+      reset_probe();
+      probe_expect_valid = 1'b1;
+      probe_refill();
+      probe_factor_ok = 1'b1;
+      probe_mode = 1'b1;
+      closed_until_presetn = 1'b1;
+      // A random start state can break the design's own assertions before the reset reaches them, so
+      // they are off until both pins have risen.
+      $assertoff;
+      fork
+        #(2ps) rst_n = 1'b0;
+        #(5ps) presetn = 1'b0;
+        begin
+          #(10ps);
+          wait (rst_n === 1'b1 && presetn === 1'b1);
+          $asserton;
+        end
+      join_none
+    end
     fork
       apb_planner();
     join_none
