--- a/rtl/ssa_bank.sv
+++ b/rtl/ssa_bank.sv
@@ -173,6 +173,7 @@
   // Memory
   ssa_sram_2p u_sram (
     .clk(clk),
+    .scan_en(scan_en),
     .read_enable(x2_valid),
     .read_addr(x2_addr),
     .read_data(sram_data),
--- a/rtl/ssa_sram_2p.sv
+++ b/rtl/ssa_sram_2p.sv
@@ -1,8 +1,9 @@
-// Two-port 128x64 register file with both ports on clk
+// Two-port 128x64 register file, each port on its own gated clock
 module ssa_sram_2p
   import ssa_pkg::*;
 (
   input  logic clk,
+  input  logic scan_en,
   input  logic read_enable,
   input  logic [6:0] read_addr,
   output logic [63:0] read_data,
@@ -11,12 +12,32 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Port clocks
+  // Each port's clock pin toggles only in the cycles that its enable is high, since the macro draws
+  // its clock pin power on every edge whatever the enables are. The enables stay on the macro too.
+  ssa_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_enable),
+    .scan_en(scan_en),
+    .gclk(read_clk)
+  );
+
+  ssa_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(write_enable),
+    .scan_en(scan_en),
+    .gclk(write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk(clk),
+    .rclk(read_clk),
     .ren_in(read_enable),
     .raddr_in(read_addr),
     .rdata_out(read_data),
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(write_enable),
     .waddr_in(write_addr),
     .wdata_in(write_data),
