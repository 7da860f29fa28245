--- a/rtl/sablefish.sv
+++ b/rtl/sablefish.sv
@@ -136,6 +136,7 @@
   sf_config u_config (
     .clk                (clk),
     .rst                (core_rst[LEAF_CONFIG]),
+    .apb_reset_n        (presetn),
     .cfg_req            (cfg_req),
     .cfg_vocab_beats    (cfg_vocab_beats),
     .cfg_extra_words    (cfg_extra_words),
--- a/rtl/sf_config.sv
+++ b/rtl/sf_config.sv
@@ -2,6 +2,7 @@
 module sf_config (
   input  logic        clk,
   input  logic        rst,
+  input  logic        apb_reset_n,    // presetn pin
   input  logic        cfg_req,
   input  logic [15:0] cfg_vocab_beats,
   input  logic [8:0]  cfg_extra_words,
@@ -30,6 +31,9 @@
 );
 
   logic        request_sync;
+  logic [2:0]  request_delay;
+  logic        request_seen;
+  logic        apb_live;       // presetn seen high
   logic        capture;
   logic        status_ack_sync;
   logic        status_dirty;   // send even if unchanged
@@ -45,8 +49,24 @@
     .q   (request_sync)
   );
 
+  // A request raised after presetn fell holds the register file's old contents, or at power-up none
+  // at all. The core takes the pin through a synchronizer of its own and ignores any request that
+  // shows while it is low. The request waits three cycles more than the pin, so one raised after the
+  // pin fell always finds the pin low, whatever the phase of the two and the skew of their wires.
+  sf_sync u_apb_reset_sync (
+    .clk (clk),
+    .d   (apb_reset_n),
+    .q   (apb_live)
+  );
+
+  always_ff @(posedge clk) begin
+    request_delay <= {request_delay[1:0], request_sync};
+  end
+
+  assign request_seen = request_delay[2];
+
   // The acknowledge doubles as the edge detector, so a request still high after a reset is taken again.
-  assign capture = request_sync && !cfg_ack && !rst;
+  assign capture = request_seen && !cfg_ack && !rst && apb_live;
 
   // Wanted is held low in reset and while a request is visible. A request that is still high when
   // the reset ends is captured, and the register file must not answer the same reset with a
@@ -57,8 +77,8 @@
       cfg_wanted <= 1'b0;
       cfg_ready <= 1'b0;
     end else begin
-      cfg_ack <= request_sync;
-      cfg_wanted <= !cfg_ready && !request_sync;
+      cfg_ack <= request_seen;
+      cfg_wanted <= !cfg_ready && !request_seen;
       if (capture) begin
         cfg_ready <= 1'b1;
       end
