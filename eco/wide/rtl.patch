--- a/rtl/sf_factor_buffer.sv
+++ b/rtl/sf_factor_buffer.sv
@@ -49,35 +49,36 @@
   end
 
   // PORT REGISTERS
-  // Pair p drives the west macro 2p and the east macro 2p+1. Pairs 0 and 1
-  // are the factor halves, pair 2 is the extra-row store. The address bank
-  // also loads for a read that waits out a stall, which keeps the stall out
-  // of its gate enable. ce stays low in that cycle.
-  logic [2:0]         pair_write;
-  logic [2:0]         pair_want;
-  logic [2:0]         pair_read;
-  logic [5:0]         port_clk;
-  logic [5:0]         port_ce;
-  logic [5:0]         port_we;
-  logic [5:0][7:0]    port_addr;
-  logic [5:0][127:0]  port_wdata;
-  logic [5:0][127:0]  macro_rdata;
-
-  assign pair_write[0] = fill_go & !fill_extra & !fill_half;
-  assign pair_write[1] = fill_go & !fill_extra & fill_half;
-  assign pair_write[2] = fill_go & fill_extra;
-  assign pair_want[0]  = read_want & (read_source == 2'd0);
-  assign pair_want[1]  = read_want & (read_source == 2'd1);
-  assign pair_want[2]  = read_want & (read_source == 2'd2);
-  assign pair_read[0]  = read_go & (read_source == 2'd0);
-  assign pair_read[1]  = read_go & (read_source == 2'd1);
-  assign pair_read[2]  = read_go & (read_source == 2'd2);
+  // Port p drives one wide macro: 0 and 1 are the factor halves, 2 is the
+  // extra-row store. Each wide word holds the 256-bit row of the pair of
+  // 256 x 128 macros that it replaces. The address bank also loads for a
+  // read that waits out a stall, which keeps the stall out of its gate
+  // enable. ce stays low in that cycle.
+  logic [2:0]         port_write;
+  logic [2:0]         port_want;
+  logic [2:0]         port_read;
+  logic [2:0]         port_clk;
+  logic [2:0]         port_ce;
+  logic [2:0]         port_we;
+  logic [2:0][7:0]    port_addr;
+  logic [2:0][255:0]  port_wdata;
+  logic [2:0][255:0]  macro_rdata;
+
+  assign port_write[0] = fill_go & !fill_extra & !fill_half;
+  assign port_write[1] = fill_go & !fill_extra & fill_half;
+  assign port_write[2] = fill_go & fill_extra;
+  assign port_want[0]  = read_want & (read_source == 2'd0);
+  assign port_want[1]  = read_want & (read_source == 2'd1);
+  assign port_want[2]  = read_want & (read_source == 2'd2);
+  assign port_read[0]  = read_go & (read_source == 2'd0);
+  assign port_read[1]  = read_go & (read_source == 2'd1);
+  assign port_read[2]  = read_go & (read_source == 2'd2);
 
-  for (genvar m = 0; m < 6; m++) begin : g_port
+  for (genvar m = 0; m < 3; m++) begin : g_port
     logic         ce_q;
     logic         we_q;
     logic [7:0]   addr_q;
-    logic [127:0] wdata_q;
+    logic [255:0] wdata_q;
     logic         addr_clk;
     logic         wdata_clk;
     logic         macro_clk;
@@ -85,9 +86,9 @@
     logic         want;
     logic         read;
 
-    assign write = pair_write[m / 2];
-    assign want  = pair_want[m / 2];
-    assign read  = pair_read[m / 2];
+    assign write = port_write[m];
+    assign want  = port_want[m];
+    assign read  = port_read[m];
 
     always_ff @(posedge clk) begin
       if (rst) begin
@@ -118,7 +119,7 @@
     );
 
     always_ff @(posedge wdata_clk) begin
-      wdata_q <= fill_data[128*(m % 2) +: 128];
+      wdata_q <= fill_data;
     end
 
     // The macro sees an edge only in the cycles in which ce is high, the
@@ -139,7 +140,7 @@
   end
 
   // MACROS
-  sf_sram u_factor_sram0 (
+  sf_sram_wide u_half0_sram (
     .clk   (port_clk[0]),
     .ce    (port_ce[0]),
     .we    (port_we[0]),
@@ -148,7 +149,7 @@
     .rdata (macro_rdata[0])
   );
 
-  sf_sram u_factor_sram1 (
+  sf_sram_wide u_half1_sram (
     .clk   (port_clk[1]),
     .ce    (port_ce[1]),
     .we    (port_we[1]),
@@ -157,7 +158,7 @@
     .rdata (macro_rdata[1])
   );
 
-  sf_sram u_factor_sram2 (
+  sf_sram_wide u_extra_sram (
     .clk   (port_clk[2]),
     .ce    (port_ce[2]),
     .we    (port_we[2]),
@@ -166,33 +167,6 @@
     .rdata (macro_rdata[2])
   );
 
-  sf_sram u_factor_sram3 (
-    .clk   (port_clk[3]),
-    .ce    (port_ce[3]),
-    .we    (port_we[3]),
-    .addr  (port_addr[3]),
-    .wdata (port_wdata[3]),
-    .rdata (macro_rdata[3])
-  );
-
-  sf_sram u_extra_sram0 (
-    .clk   (port_clk[4]),
-    .ce    (port_ce[4]),
-    .we    (port_we[4]),
-    .addr  (port_addr[4]),
-    .wdata (port_wdata[4]),
-    .rdata (macro_rdata[4])
-  );
-
-  sf_sram u_extra_sram1 (
-    .clk   (port_clk[5]),
-    .ce    (port_ce[5]),
-    .we    (port_we[5]),
-    .addr  (port_addr[5]),
-    .wdata (port_wdata[5]),
-    .rdata (macro_rdata[5])
-  );
-
   // READS IN FLIGHT
   // Stage 1 is the cycle of the port register, stage 2 the cycle in which
   // the macro output is valid. The row scale is looked up between the two,
@@ -252,15 +226,16 @@
   end
 
   // READ DATA
+  // The words of the factor half 1 and the extra rows are selected first,
+  // beside those two macros at the east end, and the factor half 0 word is
+  // taken or not beside each lane pair. The east select is kept as a net of
+  // its own, since synthesis would otherwise merge both levels into one
+  // three-way select and bring every read bit across the band twice.
+  (* keep *) logic [255:0] east_row;
   logic [255:0] read_row;
 
-  always_comb begin
-    case (flight2_source)
-      2'd0:    read_row = {macro_rdata[1], macro_rdata[0]};
-      2'd1:    read_row = {macro_rdata[3], macro_rdata[2]};
-      default: read_row = {macro_rdata[5], macro_rdata[4]};
-    endcase
-  end
+  assign east_row = (flight2_source == 2'd1) ? macro_rdata[1] : macro_rdata[2];
+  assign read_row = (flight2_source == 2'd0) ? macro_rdata[0] : east_row;
 
   // READ SKID
   // Every returned word is written into the entry under write_ptr, whatever
@@ -336,16 +311,16 @@
   assign busy = flight1_valid | flight2_valid | (count != 2'd0);
 
   // CHECKS
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[0] & pair_read[0]));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[1] & pair_read[1]));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[2] & pair_read[2]));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[0] & pair_want[0]));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[1] & pair_want[1]));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[2] & pair_want[2]));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_write[0] |-> !owner[0]);
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_write[1] |-> !owner[1]);
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_read[0] |-> owner[0]);
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_read[1] |-> owner[1]);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(port_write[0] & port_read[0]));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(port_write[1] & port_read[1]));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(port_write[2] & port_read[2]));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(port_write[0] & port_want[0]));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(port_write[1] & port_want[1]));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(port_write[2] & port_want[2]));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) port_write[0] |-> !owner[0]);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) port_write[1] |-> !owner[1]);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) port_read[0] |-> owner[0]);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) port_read[1] |-> owner[1]);
   assert property (@(posedge clk) disable iff (rst !== 1'b0) read_go |-> !stall);
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !(count == 2'd2 && (flight1_valid || flight2_valid)));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !(count == 2'd1 && flight1_valid && flight2_valid));
--- a/rtl/sf_sram_wide.sv
+++ b/rtl/sf_sram_wide.sv
@@ -0,0 +1,21 @@
+// Single-port 256 x 256 SRAM wrapper. Word w holds rows 4w to 4w+3, row 4w+r
+// in bits 64r+63 to 64r, as the pair of 256 x 128 macros that it replaces.
+module sf_sram_wide (
+  input  logic         clk,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  fakeram7_256x256 u_macro (
+    .clk     (clk),
+    .ce_in   (ce),
+    .we_in   (we),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+endmodule
