--- a/tb/sablefish_tb.sv
+++ b/tb/sablefish_tb.sv
@@ -78,6 +78,7 @@
   localparam logic [11:0] ADDR_SEED   = 12'h020;
 
   localparam logic [31:0] CASE_FORMAT = 32'h5346_0001;
+  localparam logic [7:0]  REVISION = 8'h03;       // ID[15:8]; 0x02 in release 1.1 and 2.0
   localparam int          PORT_CLOSE_EDGES = 3;   // ports closed from this edge after the pin falls
   localparam int          PORT_OPEN_EDGES = 5;    // no port open before this edge after the pin rises
   localparam int          ERROR_LIMIT = 8;
@@ -421,7 +422,7 @@
         probe_rank[k] = probe_rank[k - 1];
         probe_rank[k - 1] = swap;
       end
-    top_k = probe_topk[6:0] == 0 ? 1 : (int'(probe_topk[6:0]) > sorter_depth ? sorter_depth : int'(probe_topk[6:0]));
+    top_k = probe_topk[6:0] == 0 || int'(probe_topk[6:0]) > sorter_depth ? sorter_depth : int'(probe_topk[6:0]);
     probe_count = top_k < kept ? top_k : kept;
     probe_saturated = 1'b0;
     for (int i = 0; i < probe_count; i++)
@@ -771,12 +772,24 @@
   bit          tok_prev_taken = 1'b0;
   logic [31:0] tok_prev_data = '0;
   bit          tok_waiting = 1'b0;        // tok_valid is up and not yet taken
+  int          tok_hold_cycles = 0;       // cycles the token on the port has stood untaken
+  int          hold_armed_rec = -1;       // record whose token follows a hold from the transfer before
+  longint      held_flag_cycles [2] = '{0, 0};
   longint      logit_at_tok_rise = 0;
   bit          sink_done = 1'b0;
 
+  // A token held under hold_after must be seen standing, so that its tok_data is compared cycle by cycle.
+  localparam int HOLD_SEEN_MIN = 8;
+
+  task automatic token_word_check(string what, logic [31:0] data, bit flag);
+    if (data[30:18] != 0) fail($sformatf("%s: tok_data[30:18] = %h", what, data[30:18]));
+    if (data[31] !== flag) fail($sformatf("%s: tok_data[31] (SATURATED) = %b, expected %b", what, data[31], flag));
+  endtask
+
   task automatic sink_check(logic [31:0] data);
     logic [31:0] first;
     logic [31:0] second;
+    string       what;
     if (expect_rec >= token_total) begin
       fail($sformatf("extra token %0d emitted after the last expected one", data[17:0]));
       return;
@@ -785,6 +798,7 @@
     second = expect_word[2 * expect_rec + 1];
     // Bit 25 of an expected word is the token's SATURATED.
     flags_now.push_back(first[25]);
+    what = $sformatf("token %0d (record %0d)", tokens_taken, expect_rec);
     if (data[17:0] == first[17:0]) begin
       $display("token %0d (record %0d): %0d at cycle %0d", tokens_taken, expect_rec, data[17:0], core_cycle);
     end else if (second[24] && data[17:0] == second[17:0]) begin
@@ -796,20 +810,30 @@
     end else begin
       fail($sformatf("token %0d (record %0d): expected %0d, got %0d", tokens_taken, expect_rec, first[17:0], data[17:0]));
     end
-    if (data[31:18] != 0) fail($sformatf("tok_data[31:18] = %h", data[31:18]));
+    token_word_check(what, data, flags_now[flags_now.size() - 1]);
+    if (hold_armed_rec == expect_rec) begin
+      if (tok_hold_cycles < HOLD_SEEN_MIN)
+        fail($sformatf("%s: stood %0d cycles under its hold, at least %0d expected", what, tok_hold_cycles, HOLD_SEEN_MIN));
+      else
+        $display("%s: held %0d cycles with tok_data %h", what, tok_hold_cycles, data);
+    end
     if (tokens_taken < 2) token_cycle[int'(tokens_taken)] = core_cycle;
     tokens_taken++;
     tokens_since_reset++;
     last_token_cycle = core_cycle;
     expect_rec = next_emitted(expect_rec + 1);
-    if (expect_rec < token_total && rec(expect_rec, 19) == 32'd1) hold_left = int'(rec(expect_rec, 18));
+    if (expect_rec < token_total && rec(expect_rec, 19) == 32'd1) begin
+      hold_left = int'(rec(expect_rec, 18));
+      hold_armed_rec = expect_rec;
+    end
   endtask
 
   task automatic probe_check(logic [31:0] data);
     if (!probe_expect_valid) begin
       fail($sformatf("probe token %0d before its configuration was written", data[17:0]));
-    end else if (data !== 32'(probe_expect)) begin
-      fail($sformatf("probe token: expected %0d, got %0d", probe_expect, data));
+    end else begin
+      if (data[17:0] !== 18'(probe_expect)) fail($sformatf("probe token: expected %0d, got %0d", probe_expect, data[17:0]));
+      token_word_check("probe token", data, probe_expect_flag);
     end
     probe_expect_valid = 1'b0;
     flags_now.push_back(probe_expect_flag);
@@ -910,7 +934,11 @@
     if (tok_prev_valid && !tok_prev_taken && !core_restarting()) begin
       if (tok_valid !== 1'b1) fail("tok_valid fell before the transfer");
       else if (tok_data !== tok_prev_data)
-        fail($sformatf("tok_data changed from %0d to %0d before the transfer", tok_prev_data, tok_data));
+        fail($sformatf("tok_data changed from %h to %h before the transfer", tok_prev_data, tok_data));
+      else begin
+        tok_hold_cycles++;
+        held_flag_cycles[tok_data[31]]++;
+      end
     end
     if (tok_valid === 1'b1 && !tok_waiting && !core_restarting()) begin
       tok_waiting = 1'b1;
@@ -935,6 +963,8 @@
     else if (sweep_fire_kind != 0) reset_trigger();
     if (core_restarting()) begin
       hold_left = 0;
+      hold_armed_rec = -1;
+      tok_hold_cycles = 0;
       tok_waiting = 1'b0;
       if (!rst_n) begin
         tokens_since_reset = 0;
@@ -1052,6 +1082,7 @@
       else if (probe_mode) probe_check(tok_data);
       else sink_check(tok_data);
       tok_waiting = 1'b0;
+      tok_hold_cycles = 0;
     end
     tok_prev_valid = tok_valid === 1'b1;
     tok_prev_taken = tok_take;
@@ -1191,7 +1222,7 @@
 
   function automatic logic [31:0] shadow_of(logic [11:0] address);
     case ({address[11:2], 2'b00})
-      ADDR_ID:    return {24'h5346_02, 8'(sorter_depth)};
+      ADDR_ID:    return {16'h5346, REVISION, 8'(sorter_depth)};
       ADDR_VOCAB: return shadow_vocab;
       ADDR_EXTRA: return shadow_extra;
       ADDR_TEMP:  return shadow_temp;
@@ -1750,7 +1781,8 @@
   // to back with a new value each time, so the first refused write shows which value the copy
   // holds. A second core reset falls at a swept distance after the first rises, and in some steps
   // it holds the core while the request is up, so the copy is captured only after it. All keys tie
-  // and the draw is 0xFFFFFFFF, so the probe token is top_k - 1.
+  // and the draw is 0xFFFFFFFF, so the probe token is top_k - 1. Even steps start the written values
+  // at 0, so that some copies carry a TOPK of 0, which the register file applies as K.
   localparam int RACE_STEPS = 33;
   localparam int RACE_FIRST = 4;          // clk cycles from the first rise to the second fall
   localparam int RACE_LENGTH = 40;        // length of the second reset
@@ -1766,16 +1798,20 @@
     int          earlier;
     int          copy;
     int          held;
+    int          unlimited;
+    int          first_value;
     realtime     accepted_at;
     realtime     start_at;
     realtime     leaf_delay;
     leaf_delay = 4 * period_ns * 1ns;
     held = 0;
+    unlimited = 0;
     probe_bound = 0;
     for (int i = 0; i < PROBE_ENTRIES; i++) probe_m[i] = 7'd0;
     probe_temp = 16'h1000;
     for (int step = 0; step < RACE_STEPS; step++) begin
       current = 31;
+      first_value = step % 2 == 0 ? 0 : 1;
       probe_topk = 32'(current);
       probe_config(completed);
       apb_write(ADDR_SEED, seed_for(32'hFFFF_FFFF), 1'b0, completed);
@@ -1797,11 +1833,11 @@
       accepted_at = 0;
       start_at = 0;
       while (!(core_reset_count == resets + 2 && rst_n && core_reopened)) begin
-        apb_transfer(1'b1, ADDR_TOPK, 32'(1 + writes % 30), read_value, error, completed);
+        apb_transfer(1'b1, ADDR_TOPK, 32'((first_value + writes) % 31), read_value, error, completed);
         if (!completed) fail($sformatf("race step %0d: TOPK write not completed", step));
         if (!error) begin
           earlier = current;
-          current = 1 + writes % 30;
+          current = (first_value + writes) % 31;
           accepted_at = bus_free_at - 1ns;
           shadow_write(ADDR_TOPK, 32'(current));
         end else if (!refused) begin
@@ -1817,6 +1853,7 @@
       end
       if (copy < 0) fail($sformatf("race step %0d: no TOPK write was refused, so no transfer was seen", step));
       if (start_at >= core_fall_time + leaf_delay && start_at + 10ns < core_rise_time + leaf_delay) held++;
+      if (copy == 0) unlimited++;
 
       sweep_hold_factor = 1'b0;
       apb_recover();
@@ -1830,7 +1867,9 @@
       probe_mode = 1'b0;
     end
     sweep_fire_length = 8;
-    $display("resend race: %0d steps, %0d with the transfer held across the second reset", RACE_STEPS, held);
+    $display("resend race: %0d steps, %0d with the transfer held across the second reset, %0d with TOPK 0 in the copy",
+             RACE_STEPS, held, unlimited);
+    if (unlimited == 0) fail("resend race: no copy carried a TOPK of 0");
     if (held == 0) fail("resend race: no step held the transfer across the second core reset");
   endtask
 
@@ -1947,7 +1986,8 @@
 
     // The ID read is offered while presetn is still low, so it lands in the first open cycle.
     apb_read(ADDR_ID, value, error, completed);
-    if (error !== 1'b0 || value[31:8] !== 24'h5346_02) fail($sformatf("ID %h pslverr %b", value, error));
+    if (error !== 1'b0 || value[31:8] !== {16'h5346, REVISION})
+      fail($sformatf("ID %h pslverr %b, expected %h", value, error, {16'h5346, REVISION, 8'(sorter_depth)}));
     if (value[7:0] != 8'(sorter_depth)) begin
       fail($sformatf("ID reports K = %0d, case %s was made for K = %0d", value[7:0], test_name, sorter_depth));
       finish_run();
@@ -2014,6 +2054,7 @@
       end
     end
     $display("FIGURE cycles %0d", last_token_cycle - release_cycle);
+    $display("held token cycles: %0d with tok_data[31] 1, %0d with 0", held_flag_cycles[1], held_flag_cycles[0]);
     $display("%0d tokens, %0d APB accesses, %0d cycles", tokens_taken, apb_access_count, core_cycle);
     finish_run();
   endtask
