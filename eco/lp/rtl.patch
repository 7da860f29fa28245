--- a/rtl/sf_factor_buffer.sv
+++ b/rtl/sf_factor_buffer.sv
@@ -56,6 +56,7 @@
   logic [2:0]         pair_write;
   logic [2:0]         pair_want;
   logic [2:0]         pair_read;
+  logic [5:0]         port_clk;
   logic [5:0]         port_ce;
   logic [5:0]         port_we;
   logic [5:0][7:0]    port_addr;
@@ -79,6 +80,7 @@
     logic [127:0] wdata_q;
     logic         addr_clk;
     logic         wdata_clk;
+    logic         macro_clk;
     logic         write;
     logic         want;
     logic         read;
@@ -119,6 +121,17 @@
       wdata_q <= fill_data[128*(m % 2) +: 128];
     end
 
+    // The macro sees an edge only in the cycles in which ce is high, the
+    // same flop that drives its ce pin. Its output after a cycle with ce
+    // low is undefined either way, so a held output changes nothing.
+    sf_clock_gate u_macro_gate (
+      .clk       (clk),
+      .enable    (ce_q),
+      .scan_en   (scan_en),
+      .gated_clk (macro_clk)
+    );
+
+    assign port_clk[m]   = macro_clk;
     assign port_ce[m]    = ce_q;
     assign port_we[m]    = we_q;
     assign port_addr[m]  = addr_q;
@@ -127,7 +140,7 @@
 
   // MACROS
   sf_sram u_factor_sram0 (
-    .clk   (clk),
+    .clk   (port_clk[0]),
     .ce    (port_ce[0]),
     .we    (port_we[0]),
     .addr  (port_addr[0]),
@@ -136,7 +149,7 @@
   );
 
   sf_sram u_factor_sram1 (
-    .clk   (clk),
+    .clk   (port_clk[1]),
     .ce    (port_ce[1]),
     .we    (port_we[1]),
     .addr  (port_addr[1]),
@@ -145,7 +158,7 @@
   );
 
   sf_sram u_factor_sram2 (
-    .clk   (clk),
+    .clk   (port_clk[2]),
     .ce    (port_ce[2]),
     .we    (port_we[2]),
     .addr  (port_addr[2]),
@@ -154,7 +167,7 @@
   );
 
   sf_sram u_factor_sram3 (
-    .clk   (clk),
+    .clk   (port_clk[3]),
     .ce    (port_ce[3]),
     .we    (port_we[3]),
     .addr  (port_addr[3]),
@@ -163,7 +176,7 @@
   );
 
   sf_sram u_extra_sram0 (
-    .clk   (clk),
+    .clk   (port_clk[4]),
     .ce    (port_ce[4]),
     .we    (port_we[4]),
     .addr  (port_addr[4]),
@@ -172,7 +185,7 @@
   );
 
   sf_sram u_extra_sram1 (
-    .clk   (clk),
+    .clk   (port_clk[5]),
     .ce    (port_ce[5]),
     .we    (port_we[5]),
     .addr  (port_addr[5]),
