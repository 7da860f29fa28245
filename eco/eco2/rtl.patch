--- a/rtl/sf_apb.sv
+++ b/rtl/sf_apb.sv
@@ -31,7 +31,7 @@
 
   localparam logic [7:0] DEPTH = 8'(SORT_DEPTH);
   localparam logic [6:0] TOP_K_MAX = 7'(SORT_DEPTH);
-  localparam logic [7:0] REVISION = 8'h02;   // 0x01 in release 1.0
+  localparam logic [7:0] REVISION = 8'h03;   // 0x01 in release 1.0, 0x02 in release 1.1 and 2.0
 
   // REGISTER MAP
   localparam logic [9:0] ADDR_ID     = 10'h000;
@@ -242,10 +242,9 @@
     if (extra > 9'h100) begin
       extra_applied = 9'h100;
     end
+    // A TOPK of 0 means no limit and is applied as K (release 2.1; 1 before).
     top_k_applied = top_k;
-    if (top_k == 7'h0) begin
-      top_k_applied = 7'h1;
-    end else if (top_k > TOP_K_MAX) begin
+    if (top_k == 7'h0 || top_k > TOP_K_MAX) begin
       top_k_applied = TOP_K_MAX;
     end
   end
--- a/rtl/sf_sampler.sv
+++ b/rtl/sf_sampler.sv
@@ -478,7 +478,8 @@
   end
 
   assign tok_valid = tok_full_q & port_open;
-  assign tok_data = {14'd0, tok_index_q};
+  // tok_data[31] is the token's SATURATED flag, held with the token (release 2.1); bits 30:18 stay 0.
+  assign tok_data = {tok_saturated_q, 13'd0, tok_index_q};
   assign tok_saturated = tok_saturated_q;
   assign token_fire = tok_valid & tok_ready;
 
