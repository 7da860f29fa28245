diff -ruN a/tests/crossing/run_status_check.sh b/tests/crossing/run_status_check.sh
--- a/tests/crossing/run_status_check.sh	2026-12-23 20:52:25.460042256 +0000
+++ b/tests/crossing/run_status_check.sh	2026-12-23 20:52:25.462080982 +0000
@@ -4,26 +4,42 @@
 out="${STATUS_CHECK_OUT:-build/status_check}"
 mkdir -p "$out"
 
-rtl="${STATUS_CHECK_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}"
+# A copy of the sources without design.json (the release 1.1 copy) takes its own rtl/.
+if [ -n "${STATUS_CHECK_RTL:-}" ]; then
+  rtl="$STATUS_CHECK_RTL"
+elif [ -f design.json ]; then
+  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
+else
+  rtl=$(ls rtl/*.sv)
+fi
+bench="${STATUS_CHECK_BENCH:-tb/sablefish_tb.f}"
+checker="${STATUS_CHECK_CHECKER:-tests/crossing/status_copy_check.sv}"
+cases="${STATUS_CHECK_CASES:-tests/cases}"
+if [ "${bench%.f}" != "$bench" ]; then
+  bench="-f $bench"
+fi
+
 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
-  -j 2 --build-jobs 2 --top-module sablefish_tb -Mdir "$out/obj" $rtl -f tb/sablefish_tb.f \
-  tests/crossing/status_copy_check.sv > "$out/build.log" 2>&1 || { echo "status check: build failed, see $out/build.log"; exit 1; }
+  -j 2 --build-jobs 2 --top-module sablefish_tb -Mdir "$out/obj" $rtl $bench \
+  "$checker" > "$out/build.log" 2>&1 || { echo "status check: build failed, see $out/build.log"; exit 1; }
 
 failed=0
 while read -r args; do
   name=$(echo "$args" | tr -d '+' | tr ' ' ',')
-  "$out/obj/Vsablefish_tb" +verilator+seed+1 $args +period_ns=1 > "$out/$name.log" 2>&1
+  "$out/obj/Vsablefish_tb" +verilator+seed+1 $args +case_dir="$cases" +period_ns=1 > "$out/$name.log" 2>&1
   status=$?
   changes=$(sed -n 's/^status copy check: \([0-9]*\) changes.*/\1/p' "$out/$name.log")
+  captured=$(sed -n "s/^status copy check: .*, \([0-9]*\) of the register file's copy$/\1/p" "$out/$name.log")
   if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$out/$name.log" || grep -q 'Error' "$out/$name.log" \
-     || [ -z "$changes" ] || [ "$changes" -eq 0 ]; then
+     || [ -z "$changes" ] || [ "$changes" -eq 0 ] || [ -z "$captured" ] || [ "$captured" -eq 0 ]; then
     echo "$name: FAIL, see $out/$name.log"
     grep -m1 'Error' "$out/$name.log"
     failed=$((failed + 1))
   else
-    echo "$name: pass, $changes changes of the status copy"
+    echo "$name: pass, $(sed -n 's/^status copy check: //p' "$out/$name.log")"
   fi
 done <<'RUNS'
++test=limits
 +test=reset_core
 +test=reset_apb
 +test=reset_both
diff -ruN a/tests/crossing/status_copy_check.sv b/tests/crossing/status_copy_check.sv
--- a/tests/crossing/status_copy_check.sv	2026-12-23 20:52:25.450508529 +0000
+++ b/tests/crossing/status_copy_check.sv	2026-12-23 20:52:25.452924912 +0000
@@ -2,36 +2,79 @@
 // sf_apb's status inputs are the core's holding registers themselves. The copy is written only on
 // clk edges and the bench keeps pclk off the clk grid, so the request stages and the acknowledge
 // read here are those of the clk edge that changed the copy.
+//
+// The register file's own copy (core_ready, token_count, saturated) must also equal a copy that the
+// core sent, that is a value of the holding registers while the core's request was high, or the
+// reset value. A capture that mixed two copies would give a TOKENS and SATURATED pair of no token.
 module sablefish_status_check (
+  input logic        pclk,
+  input logic        rst,
+  input logic        status_req,
   input logic        status_core_ready,
   input logic [15:0] status_tokens,
+  input logic        status_saturated,
   input logic        request_stage1,
   input logic        request_stage2,
-  input logic        status_ack
+  input logic        status_ack,
+  input logic        core_ready,
+  input logic [15:0] token_count,
+  input logic        saturated
 );
 
-  logic [16:0] copy_seen;
+  logic [17:0] copy_seen;
+  logic [17:0] file_seen = '0;
+  bit          sent [logic [17:0]];
+  bit          armed = 1'b0;     // the register file has been in reset once
   int          changes = 0;
+  int          file_changes = 0;
 
   // The simulator wakes this block at time 0 for the initial values, which is no change.
-  always @(status_core_ready or status_tokens) begin
-    if ($realtime > 0 && {status_core_ready, status_tokens} != copy_seen) begin
+  always @(status_core_ready or status_tokens or status_saturated) begin
+    if ($realtime > 0 && {status_saturated, status_core_ready, status_tokens} != copy_seen) begin
       changes++;
       if (request_stage1 || request_stage2 || status_ack)
-        $error("status copy changed to CORE_READY %b TOKENS %0d at %0.3f ns while the register file can capture it (stage1 %b, stage2 %b, status_ack %b)",
-               status_core_ready, status_tokens, $realtime / 1ns, request_stage1, request_stage2, status_ack);
+        $error("status copy changed to CORE_READY %b TOKENS %0d SATURATED %b at %0.3f ns while the register file can capture it (stage1 %b, stage2 %b, status_ack %b)",
+               status_core_ready, status_tokens, status_saturated, $realtime / 1ns, request_stage1, request_stage2,
+               status_ack);
     end
-    copy_seen = {status_core_ready, status_tokens};
+    copy_seen = {status_saturated, status_core_ready, status_tokens};
   end
 
-  final $display("status copy check: %0d changes of the core's status copy", changes);
+  // SENT COPIES
+  always @(status_req or status_core_ready or status_tokens or status_saturated) begin
+    if ($realtime > 0 && status_req === 1'b1) sent[{status_saturated, status_core_ready, status_tokens}] = 1'b1;
+  end
+
+  // The three bits load on one pclk edge, so the copy is read at the falling edge.
+  always @(negedge pclk) begin
+    if (rst === 1'b1) begin
+      armed = 1'b1;
+      file_seen = '0;
+    end else if (armed && {saturated, core_ready, token_count} != file_seen) begin
+      file_seen = {saturated, core_ready, token_count};
+      file_changes++;
+      if (file_seen != 18'd0 && !sent.exists(file_seen))
+        $error("register file holds CORE_READY %b TOKENS %0d SATURATED %b at %0.3f ns, a copy that the core never sent",
+               core_ready, token_count, saturated, $realtime / 1ns);
+    end
+  end
+
+  final $display("status copy check: %0d changes of the core's status copy, %0d of the register file's copy",
+                 changes, file_changes);
 
 endmodule
 
 bind sf_apb sablefish_status_check u_status_check (
+  .pclk              (pclk),
+  .rst               (rst),
+  .status_req        (status_req),
   .status_core_ready (status_core_ready),
   .status_tokens     (status_tokens),
+  .status_saturated  (status_saturated),
   .request_stage1    (u_status_req_sync.stage1),
   .request_stage2    (u_status_req_sync.stage2),
-  .status_ack        (status_ack)
+  .status_ack        (status_ack),
+  .core_ready        (core_ready),
+  .token_count       (token_count),
+  .saturated         (saturated)
 );
