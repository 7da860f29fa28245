diff -ruN a/rtl/sablefish.sv b/rtl/sablefish.sv
--- a/rtl/sablefish.sv	2026-12-23 18:31:41.464834832 +0000
+++ b/rtl/sablefish.sv	2026-12-23 18:32:02.423997016 +0000
@@ -89,6 +89,7 @@
   logic        status_req;
   logic        status_core_ready;
   logic [15:0] status_tokens;
+  logic        status_saturated;
   logic        status_ack;
 
   sf_apb #(
@@ -117,6 +118,7 @@
     .status_req        (status_req),
     .status_core_ready (status_core_ready),
     .status_tokens     (status_tokens),
+    .status_saturated  (status_saturated),
     .status_ack        (status_ack)
   );
 
@@ -129,6 +131,7 @@
   logic        staged_seed_load;
   logic        staged_take;
   logic        token_fire;
+  logic        tok_saturated;   // flag of the token on the port (release 1.1)
 
   sf_config u_config (
     .clk                (clk),
@@ -145,6 +148,7 @@
     .status_req         (status_req),
     .status_core_ready  (status_core_ready),
     .status_tokens      (status_tokens),
+    .status_saturated   (status_saturated),
     .status_ack         (status_ack),
     .cfg_ready          (cfg_ready),
     .staged_valid       (staged_valid),
@@ -155,7 +159,8 @@
     .staged_seed        (staged_seed),
     .staged_seed_load   (staged_seed_load),
     .staged_take        (staged_take),
-    .token_fire         (token_fire)
+    .token_fire         (token_fire),
+    .token_saturated    (tok_saturated)
   );
 
   // WRITE PORT AND FACTOR BUFFER
@@ -558,6 +563,7 @@
     .tok_valid        (tok_valid),
     .tok_ready        (tok_ready),
     .tok_data         (tok_data),
+    .tok_saturated    (tok_saturated),
     .token_fire       (token_fire)
   );
 
diff -ruN a/rtl/sf_apb.sv b/rtl/sf_apb.sv
--- a/rtl/sf_apb.sv	2026-12-23 18:31:41.464921525 +0000
+++ b/rtl/sf_apb.sv	2026-12-23 18:32:02.422271653 +0000
@@ -25,11 +25,13 @@
   input  logic        status_req,
   input  logic        status_core_ready,
   input  logic [15:0] status_tokens,
+  input  logic        status_saturated,
   output logic        status_ack
 );
 
   localparam logic [7:0] DEPTH = 8'(SORT_DEPTH);
   localparam logic [6:0] TOP_K_MAX = 7'(SORT_DEPTH);
+  localparam logic [7:0] REVISION = 8'h02;   // 0x01 in release 1.0
 
   // REGISTER MAP
   localparam logic [9:0] ADDR_ID     = 10'h000;
@@ -61,6 +63,7 @@
   logic        reset_transfer; // reset values not yet sent
   logic        core_ready;
   logic [15:0] token_count;
+  logic        saturated;
 
   logic        busy;
   logic        pending;
@@ -112,14 +115,14 @@
     error = 1'b0;
     case (paddr[11:2])
       ADDR_ID: begin
-        read_data = {16'h5346, 8'h01, DEPTH};
+        read_data = {16'h5346, REVISION, DEPTH};
         error = pwrite;
       end
       ADDR_CTRL: begin
         write_target[WRITE_CTRL] = 1'b1;
       end
       ADDR_STATUS: begin
-        read_data = {token_count, 14'h0, core_ready, pending};
+        read_data = {token_count, 13'h0, saturated, core_ready, pending};
         error = pwrite;
       end
       ADDR_VOCAB: begin
@@ -275,9 +278,11 @@
     if (rst) begin
       core_ready <= 1'b0;
       token_count <= 16'h0;
+      saturated <= 1'b0;
     end else if (status_capture) begin
       core_ready <= status_core_ready;
       token_count <= status_tokens;
+      saturated <= status_saturated;
     end
   end
 
diff -ruN a/rtl/sf_config.sv b/rtl/sf_config.sv
--- a/rtl/sf_config.sv	2026-12-23 18:31:41.465187898 +0000
+++ b/rtl/sf_config.sv	2026-12-23 18:32:02.420684967 +0000
@@ -14,6 +14,7 @@
   output logic        status_req,
   output logic        status_core_ready,
   output logic [15:0] status_tokens,
+  output logic        status_saturated,
   input  logic        status_ack,
   output logic        cfg_ready,
   output logic        staged_valid,
@@ -24,7 +25,8 @@
   output logic [31:0] staged_seed,
   output logic        staged_seed_load,
   input  logic        staged_take,
-  input  logic        token_fire
+  input  logic        token_fire,
+  input  logic        token_saturated
 );
 
   logic        request_sync;
@@ -34,6 +36,7 @@
   logic        status_send;
   logic [5:0]  status_wait;    // cycles since reset, up to 63
   logic [15:0] token_count;
+  logic        saturated_last; // flag of the last token emitted
 
   // CONFIGURATION CAPTURE
   sf_sync u_request_sync (
@@ -94,6 +97,15 @@
     end
   end
 
+  // The saturation flag of the last token emitted travels with the token count (release 1.1).
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_last <= 1'b0;
+    end else if (token_fire) begin
+      saturated_last <= token_saturated;
+    end
+  end
+
   // STATUS SEND
   // Every capture marks the status for sending, so the register file is refreshed after presetn.
   sf_sync u_status_ack_sync (
@@ -137,10 +149,13 @@
   end
 
   // holding registers, stable while status_req is high
+  // They have no reset: a capture of a request that a reset cut short must still read a pair that
+  // belongs to one copy.
   always_ff @(posedge clk) begin
     if (status_send) begin
       status_core_ready <= cfg_ready;
       status_tokens <= token_count;
+      status_saturated <= saturated_last;
     end
   end
 
diff -ruN a/rtl/sf_sampler.sv b/rtl/sf_sampler.sv
--- a/rtl/sf_sampler.sv	2026-12-23 18:31:41.465674286 +0000
+++ b/rtl/sf_sampler.sv	2026-12-23 18:49:43.095915910 +0000
@@ -18,6 +18,7 @@
   output logic                tok_valid,
   input  logic                tok_ready,
   output logic [31:0]         tok_data,
+  output logic                tok_saturated,
   output logic                token_fire
 );
 
@@ -167,7 +168,9 @@
 
         SIZE: begin
           last_q <= entries_used - 7'd1;
-          issue_q <= '0;
+          // A greedy token has no weight pass; its issue pointer rests on the last survivor, whose
+          // key the saturation flag reads (release 1.1).
+          issue_q <= greedy ? entries_used - 7'd1 : '0;
           done_q <= '0;
           if (greedy) begin
             phase_q <= RESULT;
@@ -415,6 +418,30 @@
     end
   end
 
+  // SATURATION FLAG (release 1.1)
+  // The flag is 1 when a survivor (e0 to e(n-1)) has a key at either bound of the key range.
+  // Entries are in rank order, so a survivor at the upper bound is e0 and one at the lower bound is
+  // e(n-1). A weight pass issues exactly the survivors, and the pass flag collects their keys from
+  // the first pipeline stage; the PICK pass issues the same entries again. A greedy token has no
+  // pass: its issue pointer rests on e(n-1) from the SIZE step on, and e0 is compared directly.
+  localparam logic [23:0] KEY_HIGH = 24'h7FFFFF;
+  localparam logic [23:0] KEY_LOW = 24'h800000;
+
+  logic saturated_pass_q;
+  logic saturated_greedy;
+  logic tok_saturated_q;
+
+  always_ff @(posedge clk) begin
+    if (phase_q == SIZE) begin
+      saturated_pass_q <= 1'b0;
+    end else if (stage_valid_q[1] && (key_1_q == KEY_HIGH || key_1_q == KEY_LOW)) begin
+      saturated_pass_q <= 1'b1;
+    end
+  end
+
+  assign saturated_greedy = buffer_valid_q[0]
+    && (issued_key == KEY_HIGH || issued_key == KEY_LOW || buffer_key_q[0] == KEY_HIGH);
+
   // TOKEN OUTPUT
   // The full flag stays on the free clock, because it clears on tok_ready straight from the port.
   logic [17:0] picked_index;
@@ -447,10 +474,12 @@
 
   always_ff @(posedge tok_clk) begin
     tok_index_q <= picked_index;
+    tok_saturated_q <= greedy ? saturated_greedy : saturated_pass_q;
   end
 
   assign tok_valid = tok_full_q & port_open;
   assign tok_data = {14'd0, tok_index_q};
+  assign tok_saturated = tok_saturated_q;
   assign token_fire = tok_valid & tok_ready;
 
   // ASSERTIONS
